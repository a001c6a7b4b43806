Matterhorn-ATTN design review
=============================

The plan was reviewed twice before design work, by reviewers who had no part in it and were given only the requirements and the plan. Both reviews worked concrete cases through the plan by hand. The first found the eight faults in rows 1 to 8 and rechecked as sound the overflow bound, the minimum row sum of 4096, the bit maps, the accumulator loop estimate, the top's register paths, the pin and track counts, the areas, the IR-drop estimate and the sign-off run sizes. The second added the four cases in rows 9 to 12. Every fix below is part of the specification.

The covering runs are the eleven runs of the top-level testbench named by their plusargs in ``designs/attn_top.json``. Every run passes in the sign-off bench of ``signoff/attn_tile.toml`` on the RTL and testbench of commit 05e6762, and again on the synthesized netlist. Checks that the testbench makes in every run (the result beats against the model, the latency limit of 48, admission, reset gating, credit timing and the pairing of each score with its value word) are not repeated in each row.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - 1
     - Short rows miss the 48-cycle limit. With a skid buffer, a one-key row accepted one cycle after another row's end waits for that row's results and leaves about 73 cycles after its score. Any row shorter than about 26 keys after another row fails.
     - high
     - No accepted beat waits inside the block. A row-end beat is accepted only when no row group is in flight, through a combinational term from ``score_row_end`` to ``score_ready``. Other beats are never held back.
     - ``+test=short_rows +seed=7`` (rows of 1 to 64 keys back to back, at least 20 rows of 39 keys or more checked at one key per cycle), ``+test=backpressure +seed=4``. Both pass
   * - 2
     - Beats are accepted before their value word exists. A one-key row accepted at cycle 10 after reset waits for the first load to close near cycle 262 and leaves about 290 cycles after its score.
     - high
     - ``score_ready`` requires a word in a closed buffer.
     - ``+test=fill_timing +seed=9`` (a one-key row waiting before the first load, loads delayed mid-stream), with the check in every run that no beat is accepted without a closed word. Passes
   * - 3
     - The throughput goal depends on the fabric's credit response. A fabric answering in 3 cycles gives 256 keys per 262 cycles (977 per 1,000), below 980.
     - high
     - The integration notes bound the response at two cycles with gap-free loads, and the fill input register drives the SRAMs directly. The round trip is then at most 5 cycles.
     - ``+test=workload`` (two-cycle fabric, 992 keys per 1,000 cycles against at least 980, then a six-cycle fabric checked at 984.6). Passes
   * - 4
     - A reset of ``rst_n`` alone leaves the fill link out of step. Reset at beat 100 of a load, the rest of the load lands as a 150-word load, stale values meet later scores and the fabric ends with three credits for two buffers.
     - high
     - The fabric's end of the fill link is reset by ``rst_n`` with the block, and the testbench's fabric model with it.
     - ``+test=resets +seed=6`` (``rst_n`` alone at beat 100 of a load, on ``fill_last``, on a credit pulse and on a buffer swap, with full and short loads). Passes
   * - 5
     - ``score_ready`` is still high at the edge at which the synchronized reset is first applied, so a beat completes its handshake and is then cleared. Fill capture has the same fault.
     - medium
     - The synchronized reset gates each port's handshake directly, through one gate.
     - ``+test=resets +seed=6`` (resets in each cycle of a clear crossing), with the check in every run that ``score_ready``, ``res_valid``, ``fill_credit`` and ``ring_out_valid`` are low while their domain's synchronized reset is asserted. Passes
   * - 6
     - Clock-gated control registers never see the synchronous reset. Result buffer pointers left at 5 and 2 with ``res_ready`` low survive the reset, three stale beats leave after it, and at power-up the pointers stay unknown.
     - medium
     - A clock gate in front of control state is opened during reset.
     - the four-state reset check (``make check-reset``, passes), ``+test=resets +seed=6`` with a half-full result buffer and ``res_ready`` low (passes)
   * - 7
     - A load longer than 256 beats, or one without ``fill_last``, deadlocks. The buffer never closes, no word becomes available and no credit returns.
     - medium
     - The buffer closes at its 256th word, FILL_OVERLENGTH is set and the rest up to the next ``fill_last`` is dropped. Row 10 settles what this costs.
     - ``+test=fill_errors +seed=8`` (loads of 257 and 300 beats, FILL_OVERLENGTH read and cleared over the ring), ``+test=ring +seed=5 +ring_ps=10013``. Both pass
   * - 8
     - Closing a buffer on the arrival of ``fill_last`` lets the first read overtake the write. A one-beat load closes at edge F, a waiting score reads address 0 at F + 1, and word 0 is written only at F + 2.
     - medium
     - The buffer closes at the edge at which the write of its last beat reaches the SRAMs.
     - ``+test=fill_timing +seed=9`` (one-beat to three-beat loads with scores waiting, each score checked against the word written for it). Passes
   * - 9
     - Initial credits can be lost when the fabric leaves reset after the block. Both ends synchronize ``rst_n`` on their own. A fabric that releases one cycle late misses one of two pulses sent right after release and runs at about 500 keys per 1,000 cycles. Two cycles late it misses both and the block waits forever.
     - high
     - The initial credits are sent in cycles 16 and 17 after the block's release. The integration notes require the fabric's end to be out of reset within 16 cycles of the block's release and to count every pulse after that.
     - ``+test=resets +seed=6`` and ``+test=fill_timing +seed=9`` (fabric model released 0 to 2 cycles after the block, both credits checked at cycles 16 and 17, and in ``fill_timing`` released 3, 8, 15 and 16 cycles late with both initial credits counted and full loads after at 989 to 992 keys per 1,000 cycles), ``+test=workload``. All pass
   * - 10
     - A fabric can read the closure at word 256 as making ``fill_last`` optional on full loads. The drop rule then discards the next load, whose credit never returns. If every full load omits it, the link stops with both buffers empty and no credits.
     - high
     - ``fill_last`` is mandatory on the last beat of every load. Its omission on a 256-beat load is an error that sets FILL_OVERLENGTH and loses one load and its credit, and the link runs on one buffer until ``rst_n``.
     - ``+test=fill_errors +seed=8`` (a 256-beat load without ``fill_last``, the next load dropped, FILL_OVERLENGTH read over the ring, then an ``rst_n``). Passes
   * - 11
     - The tail of a load sent without a credit is taken as a new load. Its first beats are dropped, a buffer frees mid-load, and the remaining beats are written and closed as a short buffer. Every later load is then split across buffers and scores meet the wrong values.
     - high
     - The decision is made at a load's first beat. A load whose first beat is dropped is dropped up to and including its ``fill_last``, even if a buffer becomes free meanwhile.
     - ``+test=fill_errors +seed=8`` (a 256-beat load without a credit while both buffers are closed and being read, FILL_DROPPED read over the ring, later loads checked against the model). Passes
   * - 12
     - After a reset in mid-row, scores and results no longer match their rows. A score engine that only stalls through the reset continues row A after it, and the block takes the next beat as the first key of a new row with a new load. A result receiver that had taken 5 of 16 beats counts the next group's beat 0 as beat 5.
     - high
     - The score engine and the result receiver are reset by ``rst_n`` with the block. After it the score engine starts at a row group's first key, the fabric at a new load and the receiver at beat 0.
     - ``+test=resets +seed=6`` (``rst_n`` mid-row and with 8 of 16 result beats held, every neighbour model reset with it). Passes


Release 1.1 change
------------------

The change that adds COMPUTE_RESET_SEEN and REVISION (Matterhorn-ATTN specification, section Release 1.1) was reviewed in the same way, twice, before its RTL patch was written. The first review had the requirements, the change as first drafted, the interface, the specification's clock and reset sections, the release 1.0 RTL of the ring node and the SRAM sequencer, and the top's constraints. It found the four faults in rows C1 to C4. They share one cause. FILL_DROPPED and FILL_OVERLENGTH reset to 0, so a clear that lands after a reset does them no harm, while COMPUTE_RESET_SEEN resets to 1 and such a clear erases the only record of the reset. The first review found sound the power-up in the specified order, a ring reset alone, a compute reset starting in any phase of a handshake with no write held, merged writes, the name patterns of the crossing constraints and the port budgets.

The second review worked the corrected change through the release 1.0 RTL, the four-state reset check and the testbench's ring model, every timing by hand, and added rows C5 to C8. It found sound the length of the set hold (exactly enough when the request synchronizer resolves late), the joint reset rule, the window in which bit-2 writes are ignored, a ring reset alone at its minimum, a compute reset alone, the four-state power-up, the status synchronizer, the crossing constraints, the scan chains, shift mode, REVISION, and reads and writes that meet on one address.

The covering runs are runs of the release 1.1 testbench, named by their plusargs in ``designs/attn_top.json`` (``designs/attn_top_eco.json`` at release 1.1). The new cases are all in one run, ``+test=reset_seen``, because sign-off takes at most twelve runs. They run in the sign-off of ``attn_top_eco`` on the patched RTL and, by gate-level simulation, on the ECO netlist. The four-state reset check runs on the patched RTL (``make eco-checks`` at release 1.1, ``make check-reset`` since the change was folded into the sources). In the sign-off of run 029 all twelve runs pass on the RTL and on both netlists, and the four-state reset check passes on the patched RTL in both orders, so every row below is covered by a passing run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - C1
     - A held clear erases a reset. The host clears bit 2 at ring edge R0 and again at R4, while the synchronized ack is still high, so the second write is held. An 8-cycle ``rst_n`` between two ring edges just after R4 sets the flag. At R6 the held write raises req[2], and the flag reads 0 from about R7. STATUS[2] never read 1, so the reset leaves no trace.
     - high
     - A bit-2 write while the bit-2 handshake is busy (req[2] high or its synchronized ack high) is ignored, neither merged nor held. The host confirms a clear by reading STATUS[4] = 0.
     - ``+test=reset_seen`` (a second bit-2 write at W + 2 and W + 3 with req[2] high and at W + 4 and W + 5 with the acknowledge still high, each with an 8-cycle reset between two ring edges placed before and after it, after which STATUS[4] must read 1 and a later clear must work)
   * - C2
     - A clear raised in the last cycles of a reset clears the flag after the release. A write sampled by the ring one cycle before the synchronized compute reset ends is synchronized in the first cycle out of reset and clears the flag one cycle later.
     - high
     - The set stays active at the 4 ``clk`` edges after the synchronized reset ends, through a 3-bit hold count. This covers the request synchronizer's 2 to 3 edges and the one-period bound of the crossing, so a clear requested before the reset ended is acknowledged without effect.
     - ``+test=reset_seen`` (req[2] rising in each cycle from 6 before to 3 after the end of the synchronized reset. The last 4 cycles of the 8-cycle reset at the port and the 4 after it must leave STATUS[4] at 1, and cycles 2 and 3 after the synchronized reset must clear it. A later clear must work. The fourth cycle after the port reset is cycle 1 after the synchronized reset, where the interface allows either value. The bench requires 1, which holds in simulation, where the synchronizer never resolves late)
   * - C3
     - Both resets together at their minimum lengths. ``rst_n`` is released before the ring reset has been applied, and a bit-2 request still on the ring side (a write in flight or a random start state) rises after the compute release and clears the flag. STATUS reads 0x0000 after the joint reset, and in a four-state run the flag is unknown.
     - high
     - Every joint reset follows the power-up order. ``ring_rst_n`` has been low for at least 4 ``ring_clk`` cycles when ``rst_n`` is released, and this is the joint reset's minimum in the specification.
     - ``+test=reset_seen`` (power-up from a random start state, then joint resets at that minimum with a bit-2 write in flight at 7 offsets, after which STATUS must read 0x0010), and the four-state reset check on the patched RTL
   * - C4
     - Telling the releases apart by STATUS[4] fails in ordinary use. A driver clears the flag (a release 1.0 driver may write CLEAR = 0xFFFF), later resets only the ring and reads STATUS[4] = 0, as on every release 1.0 block. The flag is never consulted again and the next short reset goes unseen.
     - medium
     - A read-only REVISION register at address 0x4 reads 0x0001. Release 1.0 reads 0 there.
     - ``+test=reset_seen`` (REVISION and ID read after power-up, after each reset alone and after every joint reset)
   * - C5
     - A reset that ends between the STATUS read that the host acts on and req[2] rising is merged into the clear. The flag is 1 from an earlier reset and a read sampled at ring edge D returns 1. An 8-cycle ``rst_n`` from 20 to 28 ns after D ends in that window, and the host's CLEAR data flit is sampled at 60 ns. The flag clears at about 63 ns, the confirming read returns 0, and the second reset and the rows and loads that it lost go unseen. The window lasts at least 3 to 4 ring cycles, and several hundred ns for a distant ring master.
     - medium
     - The interface states the merge rule exactly, counted from the end of the synchronized reset. A reset survives a clear whose req[2] rises before the end of its cycle 0, may survive one that rises in cycle 1, and is merged into one that rises in cycle 2 or later. The host bases its recovery on what was outstanding at its CLEAR write, not at the earlier read. A system that must tell resets apart would need a reset counter, which release 1.1 does not add.
     - ``+test=reset_seen`` (the sweep of row C2 places req[2] from 6 cycles before to 3 cycles after the end of the synchronized reset, across the stated boundary, and checks the confirming read on each side of it)
   * - C6
     - The change placed the rise of req[2] one ring edge after the edge that samples the CLEAR write's data flit. In the RTL it rises at that edge, as for bits 0 and 1. A test derived from the later edge predicts that a reset ending about 5 ns after the write's data flit is erased, while the RTL keeps it.
     - low
     - The interface states that req[2] rises at the edge that samples the CLEAR write's data flit, and the merge rule is derived from that edge.
     - ``+test=reset_seen``, whose ring model raises req[2] at that edge and places every write and reset by the two clocks' edge times
   * - C7
     - The four-state reset check does not follow the power-up order that it is said to run. ``ring_rst_n`` falls at 1 ns and ``rst_n`` is low from 25 to 33 ns, so the ring reset has been low for 3.2 ring cycles at the ``rst_n`` release instead of 4. The check passes but misses the boundary that the specification names, and it expects STATUS 0x0000 where release 1.1 reads 0x0010.
     - low
     - The check keeps ``ring_rst_n`` low for at least 4 ring cycles at the ``rst_n`` release, adds a run in which ``ring_rst_n`` falls just before a ``ring_clk`` edge, and takes the expected STATUS as an argument (0x0000 for release 1.0, 0x0010 for release 1.1).
     - the four-state reset check on the patched RTL in both orders, with a case that breaks the rule (``rst_n`` released 2 ring cycles after ``ring_rst_n`` fell, a bit-2 CLEAR write landing in the ring's second cycle) and must fail
   * - C8
     - Release 1.0's testbench encodes behaviour that the change alters and fails on the release 1.1 RTL. ``+test=ring`` writes CLEAR = 0xFFFC, whose upper bits release 1.0 ignores and which now clears STATUS[4]. The ring model's STATUS has bits 0 to 3 only, so the first STATUS read after reset returns 0x0010 against an expected 0x0000. The loop over addresses 0x4 to 0xF expects 0x4 to read 0.
     - low
     - The release 1.1 testbench extends the ring model with bit 4 (set during the reset and at the 4 edges after it, cleared by req[2] under the merge rule, bit-2 writes ignored while the handshake is busy), REVISION and the reset value 0x0010. Release 1.0's testbench stays as it is.
     - ``+test=ring`` and ``+test=resets`` on the patched RTL, ``+test=reset_seen`` (power-up reads, ring reset alone with the flag at 1 and at 0, bits 0 to 2 cleared together)


Release 1.2 change
------------------

The power recovery of release 1.2 (Matterhorn-ATTN specification, section Release 1.2) was reviewed twice before it was built into the flow, by reviewers who had no part in it. The first review had the requirements, the plan with its release 1.2 section as first drafted (fixed goals 10% below release 1.1's figures on each level's ``power_mw``, a miss kept open while the release goes on, and attempts judged at placement or global route with the flow's own power report), the change request, and the project's documents, scripts and run records. It found the five faults in rows P1 to P5. It found sound that release 1.1's RTL patch touches only the top, that lower power can only lower the drop, that the SLVT share can only fall, that the top's tree matches the tile's insertion from the tile's timing model, and that a setup margin held in the flow protects the accumulator loop, whose flow reading equals the flat one.

The second review had the corrected change, the requirements, the specification, the interface and the integration notes, the layout scripts of both levels, the constraints, the own checks and sign-off configurations, the stage rules of the Makefile, the equivalence job, run 013's record and the sign-off command's documents. It ran no tool and worked every case from the figures in those files, marking its own estimates. It added rows P6 to P13. It found sound the top's target on ``power_mw - macro_power_mw`` (the subtraction removes the tiles and the SRAMs exactly, and the SRAM's internal power is a flat table for each edge, so sizing at the top cannot move power into it), the like-for-like comparison (same locked bench, same workload run, TT corner and extraction, and a cycle-exact function, so the workload has the same length), the fixed tile core with its pitch and channels, the IR-drop split, the SLVT share, the scan chains and the name patterns of the crossing constraints, the latency and throughput, the fixed H-tree buffers, REVISION at 0x0001 with the reset check's STATUS 0x0010, and the own power check.

The covering runs are runs 031 and 032. Run 031 is the baseline, release 1.1's RTL rebuilt with release 1.1's scripts and run through the sign-off on the locked bench. Its tile signs off, and its top fails the electrical check (SRAM clock slew) and the clock check (port skew), so the unchanged scripts no longer close release 1.1 on the rebuilt top. Run 032 holds the power trials, each judged by the sign-off's power check on its routed layout and by the own clock check. Trial F2 of run 032 is the candidate flow as committed. The candidate did not close the top (run 033, rows P14 to P16). Where a row's covering column names run 035 (one ``make signoff`` of the closed flow from a clean checkout) or run 036 (the release runs of both levels), the row rests on the signed-off release.

Rows P14 to P16 were not found by a review: the sign-off of run 033, the own clock check and the comparison of the views with release 1.1's found them while the top was closed (runs 033 and 034), and run 035, one ``make signoff`` from a clean checkout, covers their fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - P1
     - A bounded power goal that is missed after three attempts stands open, which makes the verdict SIGNOFF OPEN and fails the release run. A release that meets every limit could then not be signed off.
     - high
     - The power figures are recorded by the sign-off as goals without a bound. The 10% target is an own check (``make check-power``), and a miss is listed as the row ``power`` of the pending file.
     - ``make test-checks``, in which the power check fails on a figure over its bound and on a missing report; the release runs of both levels on commit dbee7e0 (run 036), which pass with the tile's power miss listed in the pending file
   * - P2
     - The tile's core is sized from the cell area. A cut of 9 um2 (0.35%) at synthesis drops one row, so the die shrinks from 69.39 to 69.12 um and the top's pitch follows. With the outline held instead, a cut of more than 1.7% fails the own utilization check (58% within 1 point) while the floorplan check in CI (3 points) passes.
     - high
     - The tile's core is taken from release 1.1 (249 rows of 1,245 sites). Recovery at synthesis stays within the utilization check, and the rest comes after placement.
     - the floorplan check in CI, which holds the core setting at 249 rows of 1,245 sites, and the start utilization of 57.97% in the baseline (run 031), which the fixed core keeps for the same netlist; ``make check-utilization`` and ``make check-outline`` on the candidate wait for its whole sign-off
   * - P3
     - The top's 219.9 mW holds 132.8 mW of tile figures and 40 mW of SRAMs fixed by the limits. A 10% cut at each level gives 201.9 mW and misses a goal of 197.9 mW, and a miss at the tile is counted twice.
     - medium
     - The top's target is on ``power_mw - macro_power_mw``, its own logic and clock, at 0.9 times its baseline.
     - the own power check at the top, on the baseline's breakdown (26.185 mW, run 031)
   * - P4
     - The flow's power report is taken at detailed placement, at SS and with a default activity, before the hold buffers and the clock trees exist, so it cannot judge an attempt against a goal measured on the workload at TT.
     - medium
     - Power is judged by the sign-off's power check on the routed layout, in its own output folder, against the baseline measured the same way.
     - runs 031 and 032, every figure from the power check on a routed layout
   * - P5
     - Targets fixed from release 1.1's figures (8.30 mW, 219.9 mW) mix release 1.0's bench (15,424 cycles) and release 1.1's ECO layout, while release 1.2 is measured on the locked release 1.1 bench (15,524 cycles) after a rebuild, which alone moves the average by up to 0.65%.
     - medium
     - The targets are 0.9 times a baseline made of release 1.1's RTL rebuilt with its scripts and signed off on the locked bench.
     - run 031 (tile 8.280 mW, the top's own 26.185 mW), with release 1.1's figures beside it
   * - P6
     - The accumulator loop cannot be judged at placement, and the ECO stage undoes the setup margin. The loop's slack depends on the skew between each lane's capture-gate and update-gate branches, which exists only once the tree stands. In run 013 it read +26.8 ps at placement, -0.6 ps after the tree, +30.7 ps after repair, +25.3 ps at global route and +30.8 ps routed. A recovery that leaves it at 10 ps at placement can land near -17 ps after the tree. The final stage then repairs setup with margin 0, so a measured saving mixes recovery with upsizing again.
     - high
     - Every attempt is judged after the clock tree and on the routed layout. Recovery runs only in the repair of the clock-tree and global-route stages, down to a 25 ps setup margin at SS. The final stage repairs only where a path misses, with margin 0, as the specification states.
     - check-flat-timing's loop table of all sixteen instances in run 035: +32.0 ps of setup at SS and +26.1 ps of hold at FF in every instance, against +30.8 ps of setup in the baseline's tile flow (run 032)
   * - P7
     - The neighbours' clock timing changes, and the plan's interface proof cannot see it. The integration notes ask the chip to clock the neighbours' port registers at about the block's register insertion. Recovery in a clock tree moves that insertion, while the block's sign-off cannot notice, because every port budget counts from the mean arrival. The source SDC files are unchanged by construction, and the written SDC names a different reference register after any rebuild, so neither comparison measures the latency. A mean arrival 20 ps earlier takes 20 ps from the score input budget while the block still signs off.
     - high
     - The tile keeps its tree (mean insertion 164.4 ps at SS against 164.3 ps) and the top keeps its H-tree. The top's register insertion does move, through the SRAM feed and the buffered long clock nets, and no tolerance is held on it. The integration notes give the new range instead, and the view checks compare the timing models with the layouts.
     - the final stage's clock report of run 035 (top registers 386.9 to 428.5 ps at SS, mean 409.9 ps, against 396.4 to 450.6 ps and 428.8 ps in release 1.1, run 030), and the view checks of run 035, all four passed
   * - P8
     - Flat skew has 1.5 ps of headroom (48.5 ps against 50 ps), and recovery in the tile's tree moves the tiles against the top's registers. The root of the top's register tree can be fed at only three points on the trunk, so the step is too coarse to take back a shift of a few ps. Clock changes show only on the routed flat arrivals, and the plan does not say what follows if the baseline is itself over 50 ps.
     - medium to high
     - Trials that move the tile's insertion are not taken (A2 +16.3 ps, T3 +34.5 ps). The baseline itself reads 105.6 ps, because release 1.1's SRAM hookup no longer closes on the rebuilt top. The candidate reads 63.9 ps, 51.4 ps with the final stage's clock repair of eight rounds (C7), and stands as a pending row of the clock check.
     - ``make check-clocks`` on the routed flat arrivals of every trial: 63.9 ps on F2, 51.4 ps with the final stage's clock repair of eight rounds (C7), and 37.6 ps in run 035 with the SRAM clocks trimmed on the routed tree (row P16)
   * - P9
     - Hold has no margin in the plan, and shift-mode and SRAM hold go unjudged. Hold buffers are named as a recovery class, yet the tile's routed hold at FF is +11.0 ps against its 10 ps repair margin. Every layout stage times and repairs with the func constraints only, so the scan hops, the top's worst hold ends (+16.6 ps at FF), are seen only at sign-off. The hold buffers on the SRAM inputs rest on the typical-only model.
     - medium to high
     - The hold margins are unchanged (tile 10 ps, top 25 ps, the top's final stage 10 ps), and hold buffers are not a recovery target. Shift mode is judged by the sign-off in both modes and by the flat timing check.
     - the sign-off's hold in func and shift mode, and check-flat-timing in shift mode at FF. Run 033's sign-off of the flow of commit 98bda04 passed hold at +6.9 ps at FF. Run 035 passes it at +12.9 ps at FF in both modes, and check-flat-timing reads +9.6 ps of hold at FF in both modes across the hierarchy
   * - P10
     - The power check's activity comes from a gate simulation without delays, so it leaves glitches out. Area mapping, downsizing or a higher Vt on the lanes' products (3,915 cells) or the normalizer's product (2,206 cells) can lower the counted figure while raising glitch power, and the tile could meet 0.9 times its baseline on paper only.
     - high
     - No arithmetic cone was remapped or resized for power. The saving is at the top and comes from repeaters removed from long nets. In the tile the recovery found nothing to take, and its cells by role, drive and Vt are the baseline's. The figures leave glitches out, as the sign-off's report notes, and a timed gate simulation was not run.
     - none. The tile reads 8.280 mW in the baseline and in the candidate (runs 031 and 032)
   * - P11
     - The equivalence proof cannot fail on a power change made through a clock gate. A narrower gate enable leaves every register's D function unchanged. Closing a lane's accumulator gate when p = 0 while the row still rescales, or a new gate not opened during reset, would both be proved equal.
     - medium to high
     - No RTL change was made in release 1.2, so no proof of one was needed.
     - none
   * - P12
     - The fixed core leaves area-oriented mapping about 1.7% of the tile's cell area (one point of utilization, 45.2 um2) before the utilization check fails, so this class is worth well under 1% of power and cannot count as a well-founded attempt.
     - low to medium
     - No synthesis change was made. The start utilization is 57.97%, as before.
     - ``make check-utilization`` in run 035: the tile starts at 57.97% and ends at 61.14%; the tile's synthesis is unchanged
   * - P13
     - Power at the tile's input pins is counted at neither level, or at the top alone. The 152 port-driven nets of the tile belong to no instance in the tile's figure. A change to the first cell behind an input pin, or input registers pulled away from their pins, lowers the tile's figure while the cost moves to the top or out of both.
     - low
     - The recovery changed nothing in the tile's power by cell role, drive or Vt (every row within 0.001 mW of the baseline's), so no power moves between the levels.
     - runs 031 and 032, tile power 8.280 mW in both
   * - P14
     - Power recovery and the crosstalk setting undo what the sign-off judges and the flow's timer cannot see. Recovery folded the repeaters at three ports into the logic behind them, and the scan-enable nets, held by case analysis in both modes, carry no slew in the flow, so their buffers were shrunk to 402 ps of slew against 320 ps. Found by run 033's sign-off (electrical).
     - high
     - Every switching port keeps its repeaters as dont_touch or gets a buffer of its own, outputs too, and the scan-enable tree is repaired with the port free after each recovery; the final stage counts its limits among its misses (commit 4cbd26d).
     - the sign-off's electrical check: 13 of 13 on trials E1 and E4 (run 034) and in run 035
   * - P15
     - The rebuilt top moved 876 of its pins, because the pin placer chooses positions within each edge from the netlist, while the release holds every pin of release 1.1. No check compared the views with release 1.1's. Found by the comparison that the change asks for (run 034).
     - high
     - The top's floorplan places every pin from a table written from release 1.1's routed abstract, and stops on a pin that the table lacks or names wrongly (commit 697c4de). ``make check-views-same`` compares both levels' abstracts and written constraints with another build's.
     - ``make check-views-same`` against release 1.1's clean build: fails on E1 (876 pins) and on a copy with one pin moved, passes on E4 and on run 035's build
   * - P16
     - The SRAMs' clock feed is chosen at placement, before the repair of long clock nets; a buffer that the repair put on the shared feed of two SRAMs made them 30 ps late on the routed tree, and the skew across the hierarchy 61.0 ps. Found by check-clocks on trial E4 (run 034).
     - medium
     - The final stage sizes each SRAM's clock buffer, and a buffer that feeds only SRAM buffers, toward the registers' median on the extracted wires, inside the router's edit session (commit 5dceb63). Choosing feed and size together at placement, and bounding the feed's distance, were tried and dropped (E5, E6).
     - ``make check-clocks``: 61.0 ps on E4, 37.6 ps on E7 and in run 035

Release 1.3 change
------------------

The 1.05 GHz speed grade (Matterhorn-ATTN specification, section Release 1.3) was reviewed before its layouts were built, by a reviewer who had no part in it and had the requirements, the plan's release 1.3 section as first drafted (a 952 ps period at both levels, port paths closed where needed by a register stage at the port, the result latency's limit of 48 cycles taken as 10 cycles of margin, synthesis growth "under 2%", energy per key as power times period), the limits with the new period and release 1.2's figures. It found the five faults in rows S1 to S5. It found sound release 1.2's slacks less 48 ps as the starting point (tile -6.2, top -12.5, flat -20.8 and loop -16.0 ps), hold and both 100 MHz modes being independent of the period, the combinational row-end path into ``score_ready`` with 222 ps left, the activation bus's segments, the SLVT shares and a drop of about 1.21% with 5% more power.

A second reviewer with no part in the change had the requirements, the plan, the specification, the interface and the integration notes and the change as committed before the closure started (the period in the constraints, the view check's period mapping, the tile's pin table), and ran no tool. It added rows S6 to S11 and S14. It found sound the port budgets kept in picoseconds (602, 452, 502 and 552 ps inside the block for scores, fill, results and bus), the lock-up latches' half cycle of 476 ps, the crossings, the reset lengths against the ring period, the latency of 38 cycles (36.2 ns), the throughput of 992 keys per 1,000 cycles, the SLVT shares, the insertion and skew limits in picoseconds, the drop estimate and the unchanged pins.

Rows S12 and S13 were not found by a review: the sign-off runs of the closure found them (runs 039 and 040). Row S17 was found by the own clock check of run 041. The covering runs are run 038, release 1.2's flow at 952 ps, run 039, the closure and its trials, and run 040, one ``make signoff`` from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - S1
     - A register stage on the fill link moves a buffer's closure from F+1 to F+2 after the edge that samples ``fill_last``, so the locked bench fails a score held back while a closed word is available. A stage on ``fill_credit`` fails the credit monitor, which expects each credit 2 cycles after a buffer's last read. The sustained rate would also fall below the locked 980 keys per 1,000 cycles.
     - high
     - No cycle is added at any port, and the RTL is release 1.2's. The fill path did not need the planned change, because resynthesis at 952 ps left ``fill_valid`` more than 33 ps of slack (run 038).
     - the locked bench's ``fill_timing`` and ``fill_errors`` runs and its credit monitor on the RTL at 952 ps, passed in the tile's sign-off of run 039 (13 of the 14 runs pass, and the workload run fails on row S12)
   * - S2
     - The 10 cycles between the latency of 38 and its limit of 48 are no margin. The bench's back-to-back rows of 39 keys fail when a row end is held one cycle, so any stage from score acceptance to ``res_data``, or a skid behind a registered ``res_ready``, fails the locked bench.
     - high
     - The cycle behaviour at every port is release 1.2's, and no register stage is added. ``res_ready`` kept more than 33 ps at 952 ps without a change (run 038).
     - the bench's latency figure of 38 cycles and its ``short_rows`` run at 952 ps, passed in the tile's sign-off of run 039
   * - S3
     - The lock now holds 0.952 ns, so a rebuild of release 1.2 from its commit with the lock beside it fails the lock check at both levels.
     - medium
     - Release 1.2 is rebuilt in a clone with no lock beside it, where the lock check does not apply, as in runs 030, 035 and 037. Its commit holds its own copies of the 1.0 GHz limits.
     - none yet. No rebuild of release 1.2 was made after the lock changed
   * - S4
     - The fixed core of 4,519.9 um2 holds 2,620.2 um2 of cells at 57.97%, and the utilization check's ceiling of 59.0% is 2,666.7 um2, so synthesis may add 1.78% of area. A growth of 1.9%, inside the drafted "under 2%", fails the check.
     - low
     - The bound is 1.7% (46 um2). Synthesis at 952 ps adds 0.38% of cell area (2,420.1 against 2,410.9 um2), and the loop needs no change of its cone.
     - ``make check-utilization``: the tile starts at 58.17% (runs 038 and 039)
   * - S5
     - The workload accepts fewer keys than cycles, so power times period is the energy per cycle, which understates the energy per key by the rate's shortfall.
     - low
     - The energy per key is power times period times the bench's cycles per accepted key.
     - run 041
   * - S6
     - The SRAMs cannot reach the registers' median from a tap on the trunk alone. The trunk's taps span about 70 ps, and a branch of three buffer levels brings the SRAM pins to about 230 ps at SS, far ahead of the registers at about 410 ps.
     - high
     - The branch takes SLVT delay stages between its tap and its middle buffer, their count chosen at build time from the estimated arrivals, with SLVT so that their delay scales from SS to FF as the register tree's does.
     - run 039, trial c2: the SRAMs' clock pins within 1.8 ps of each other at every corner and 10 ps after the top registers' mean at SS, and ``make check-clocks`` across the hierarchy at 37.3 ps
   * - S7
     - Taking the sequencer's next state from the input register's fill bits, as the plan proposed for ``fill_valid``, would judge a load against the buffer state one edge later and can accept a load that release 1.2 drops, which changes a specified outcome.
     - medium
     - The change was not made, because the path met timing without it (row S1).
     - run 038
   * - S8
     - The utilization check's point is 58%, so the headroom from 57.97% is 1.3 um2 and not 46 um2.
     - not upheld
     - The own check passes within one point of 58% (58 +- 1%), so its ceiling is 59.0% and row S4's bound stands.
     - ``make check-utilization``: 58.17% passes (run 039)
   * - S9
     - The documents give figures that follow from a 1 ns period: the clock frequency, 300 ps inside the block for ``score_row_end`` to ``score_ready``, ``act_out`` within 600 ps, reset bounds of 1.0 ns, the tile's share of 400 and 300 ps, a ring cycle of ten ``clk`` cycles, and REVISION, which cannot tell the two grades apart.
     - medium
     - The specification, the interface and the integration notes give the 952 ps figures (252 ps, 552 ps, 0.952 ns, 352 and 252 ps, 10.5 cycles), and the integration notes say that REVISION stays 0x0001 in both grades.
     - the documents of commit 51c82a4
   * - S10
     - The crosstalk cures put buffers on the tile inputs and on the wires over the tiles, in the channels that also hold the H-tree and the activation registers. They can add skew and speed up hold paths, and they cost about 3 mW.
     - medium
     - Hold is repaired after the cures at every stage, and the skew across the hierarchy is judged on every candidate. The cures also undid the setup repair where the scan-enable repair ran after it, so setup is now repaired again after that repair.
     - run 039: the global-route stage at -186.5 ps before the reorder and +22.2 ps after it, and the skew across the hierarchy of each trial. Their power was not measured (row S12)
   * - S11
     - Known misses at 952 ps need pending rows with their figures.
     - low
     - Every miss that stands is in signoff/pending with its figure and cause.
     - run 039
   * - S12
     - Not found by a review. The locked bench's workload run checks the rate with a 6-cycle fabric against 984.6 +- 2 keys per 1,000 cycles, and its random stimulus shares one generator with the ring's idle data, which is drawn on every ``ring_clk`` edge. At 952 ps there are 10.5 ``clk`` cycles to a ring cycle instead of 10, the stimulus differs, and the rate reads 982.5. The RTL is release 1.2's, and at 1.0 ns with a 10.504 ns ring clock, the same ratio, it reads 982.5 as well. Every check that needs the workload (bench, coverage, mutants, power, drop) then fails at both levels.
     - high
     - The ring's idle data draws from a random generator of its own, and the stimulus generator restarts from the seed when the test begins, so the stimulus no longer depends on the ratio of the clocks. The rate window is unchanged, and the run reads 983.9 at 952 ps and at 1.0 ns.
     - the workload run in run 041's sign-off of both levels
   * - S13
     - Not found by a review. The locked bench's ``reset_seen`` run reads STATUS 4 ``clk`` cycles after its traffic drains and expects ROW_IN_FLIGHT at 0, while the flag reaches ``ring_clk`` 2 to 3 ring cycles late, as the interface specifies. At 952 ps, with the power-up state of the gate-level simulation's seed 1, the read samples the flag before its synchronizer clears it (STATUS 0x001b against 0x0013), on the RTL and on both netlists. The run passes with the other power-up states, and with seed 1 at 1.0 ns.
     - medium
     - The read waits until 3 ring cycles and one ``clk`` cycle have passed since the last change of a STATUS flag, and expects the same value.
     - run 041's sign-off of the top (gate-level simulation, 24 of 24 runs pass, seed 1 included)
   * - S14
     - The plan's figure for the rate with a fill stage, 977 keys per 1,000 cycles, does not follow from the fill timing: with one more cycle in each buffer's round trip the bench's two-cycle fabric gives about 990. The plan's conclusion rests on the cycle-exact checks of the locked bench, not on this figure.
     - low
     - No stage is added (row S1), so the figure is not used.
     - none
   * - S15
     - Not found by a review. A fill beat in cycle 0 after a compute reset is neither written nor dropped, because the sequencer's registered drop decision comes out of reset at 0 while buffer 0 is UNCREDITED. FILL_DROPPED stays 0, the load's next beat is taken as a new load once buffer 0 is FREE, and a key can be paired with a value of a load that the interface drops. It is row 11's case at the reset boundary.
     - high
     - The drop decision comes out of reset at 1, the decision of the reset state. The other registers that hold a decision for the next cycle (the sequencer's write target, the collector's select) already reset to the reset state's decision.
     - ``+test=fill_after_reset`` (beats in cycles 0, 20 and 21, and a one-beat load in cycle 0), the tile's twelfth run and the top's extra bench, in run 041. It fails on the previous sequencer
   * - S16
     - Not found by a review. Three own checks claimed more than they checked: the latency check skipped a bench log that had aborted, the four-state reset check ran ``clk`` at 1.0 ns, and flat timing left the row sum out of the accumulator loop.
     - medium
     - The latency check fails on any log that does not end in BENCH PASS and when the logs are not one for each run, the reset check takes the period of ``clk`` from the design file, and flat timing times the row sum's loop beside the lanes'.
     - ``make test-checks``, whose new bad inputs fail, and the own checks of run 041
   * - S17
     - Not found by a review. The top rebuilt on the fill sequencer's mend clocked a few gated branches late: the front end's row-3 stage 2 up to 449.0 ps and the activation bus's group 3 up to 438.5 ps at SS (the middle of early and late arrival), against the tiles' earliest registers at 395.1 ps, so the skew across the hierarchy read 53.9 ps against the own check's 50 ps (run 041). The ECO's tree rounds judge the skew of the top's own view, which counts the tiles by their pins and views, and had stopped.
     - medium
     - A stage after the ECO trims the top's registers clocked more than 24 ps after their median, as the own check reads them, by stepping cells on their clock paths one size up or one threshold voltage lower on the routed layout, then legalizes and routes the changed cells; the ECO's timing pass follows at both corners.
     - the own clock check in run 042 (39.7 ps), with every sign-off and own check passing in the same run
