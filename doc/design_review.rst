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
