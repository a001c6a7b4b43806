042 Release 1.3: the top's late clock branches trimmed, and one make signoff with every check passing
=====================================================================================================

Run 041 gave SIGNOFF PASS at both levels, but the own clock check read 53.9 ps of skew across the
hierarchy against its 50 ps (Matterhorn-ATTN specification, section Top clock distribution), and the top's scan
check failed on a depth limit of its own trace. The trace was mended after run 041 (commit 847b705).
This run adds a stage to the top flow that trims the late branches of the top's register tree on the
routed layout (commit 8aaf382), and makes the whole sign-off again from a clean clone.

The cause
---------

The arrivals that the own check reads (the middle of each register's early and late arrival at SS,
flat) put the tiles' earliest registers at 395.1 ps (tile r3 c1), the top's median register at
411.1 ps, and the top's latest registers on two gated branches:

.. code-block:: text

   u_front_end.g_row[3].score_2_q[15]   449.0 ps   ICGx2, then BUFx6f driving 28 fF (slew 65.6 ps), BUFx4f (55.8 ps), BUFx4f
   u_act_pass.g_group[3].data_1_q[47]   438.5 ps   clkbuf_leaf_7_clk, BUFx12f with 43 fF on 6 clock gates (slew 54.5 ps), ICGx8DC, BUFx6f

The top's own registers alone spanned 396.2 to 449.0 ps, so no shift of the whole register tree could
have met 50 ps. The ECO stage's tree rounds had stopped (clk skew 85.6 ps in the top's own view, which
counts the tiles by their pins and views), and the builder balances gated branches only coarsely.

The trim
--------

The new stage ``12_clock_trim`` reads the routed top with the slow corner alone, takes each register's
arrival as the own check does, and marks those more than 24 ps after the median as late. It offers each
cell on a late register's clock path, back to the first fixed or kept cell, one size up or one threshold
voltage lower, keeps the step that most lowers the late registers' summed excess, and refuses any step
that makes a register of the top earlier than the earliest was. The changed cells are legalized with
every other cell locked and their nets routed again; ``13_eco_timing`` then runs the ECO script without
its tree rounds, at both corners. On this run's top:

.. code-block:: text

   clock trim: 6745 registers, 396.2 to 449.0 ps, median 411.1 ps; late after 435.1 ps
   clock trim round 1: clkbuf_leaf_7_clk BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL, excess 205.1 -> 73.8 ps over 62 late registers
   clock trim round 2: clkbuf_0__08178_ BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL, excess 73.8 -> 29.2 ps over 11 late registers
   clock trim round 3: clkbuf_4_3__f_clk BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL, excess 29.2 -> 14.7 ps over 7 late registers
   clock trim round 4: clkbuf_1_0__f__08152_ BUFx4f_ASAP7_75t_L -> BUFx4f_ASAP7_75t_SL, excess 14.7 -> 2.1 ps over 4 late registers
   clock trim round 5: clkbuf_leaf_7__08177_ BUFx4f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_L, excess 2.1 -> 0.5 ps over 2 late registers
   clock trim round 6: clkbuf_leaf_4__08178_ BUFx4f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_L, excess 0.5 -> 0.0 ps over 1 late registers
   clock trim: after routing, registers 396.2 to 434.8 ps, median 410.8 ps, 0 late
   13_eco_timing slow: setup wns 19.9 ps tns 0.0 ps, hold wns 44.3 ps
   13_eco_timing fast: setup wns 114.0 ps tns 0.0 ps, hold wns 13.7 ps

The largest cell moved 1.7 um in legalization, ten nets were routed again with no violation, and the
ECO's timing pass found nothing to repair (its margins are 0 ps of setup and 10 ps of hold).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran on commit 9e0ff2f in a clean clone with an empty build folder,
from 00:51 to 02:24, and built both levels from synthesis on. The tile's final stage and the top's
``11_eco`` stage are those of run 041 (``11_eco.def`` sha256 ``fdf73507...`` in both), and the top's
``13_eco_timing.def`` hashes to ``0114c071...``, as in the build of commit 8aaf382, whose flow is the same, in the
project's checkout before the run.

.. code-block:: text

   SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS attn_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN PASS: 2 chains of attn_tile, 2867 flops, shifted end to end
   SCAN PASS: 9 chains of attn_top, 52680 flops, shifted end to end
   RESET PASS: every control output and the ring's registers known after both resets at their minimum length in 2 orders at the 0.952 ns clk, STATUS 0010
   FLAT PASS: 2 modes at 2 corners, 16 block instances with lanes and row_sum loops (parasitics: top extracted, block extracted; clocks propagated)
   UTILIZATION PASS: tile_start 58.17% of the free core area (58 +- 1%)
   SLVT PASS: every level at most 28% SLVT cells
   CLOCKS PASS: tile within 30 ps of skew and 300 ps of insertion, flat within 50 ps of skew and 500 ps of insertion
   LATENCY PASS: 38 cycles at worst in the 9 of 12 runs that measure it, every run passed, at most 48
   OUTLINE PASS: tile 69.39 x 69.39 um, top 422.17 x 351.81 um, channels 11.97 to 11.99 um
   IR PASS: levels within their shares, 1.217% together
   check-views: all 4 passed
   EXIT 0

=========================================  =====================  =====================
figure (sign-off unless named)             run 041                run 042
=========================================  =====================  =====================
tile setup at SS / hold at FF              +36.5 / +9.9 ps        +36.5 / +9.9 ps
top setup at SS / hold at FF               +46.8 / +20.1 ps       +47.6 / +20.1 ps
top port skew                              35.7 ps                33.3 ps
flat setup at SS / hold at FF              +25.3 / +9.9 ps        +25.3 / +9.9 ps
loop, lanes, setup SS / hold FF            +37.2 / +27.5 ps       +37.2 / +27.5 ps
loop, row sum, setup SS / hold FF          +50.1 / +32.4 ps       +50.1 / +32.4 ps
flat clk skew at SS, own check (<= 50)     53.9 ps, fails         39.7 ps
top registers at SS, own check             396.2 to 449.0 ps      396.2 to 434.8 ps
top register insertion at SS / FF (flow)   442.6 / 238.4 ps       442.0 / 238.3 ps
placed top cells                           46,466                 46,466
SLVT share, tile / top                     5.98% / 2.29%          5.98% / 2.30%
power at TT: tile, top, top's own          8.713, 230.41,         8.713, 230.42,
                                           27.135 mW              27.141 mW
static drop: tile, top, together           0.121%, 1.096%,        0.121%, 1.096%,
                                           1.217%                 1.217%
energy per cycle, per accepted key         219.3, 231.8 pJ        219.4, 231.8 pJ
coverage, mutants (tile; top)              100%; 96.7% / 100%;    100%; 96.7% / 100%;
                                           100% / 95%             100% / 95%
=========================================  =====================  =====================

The energy is the workload's 3,383.4 nJ over its 15,424 cycles and 14,597 accepted keys. The tile's
mutant draw again leaves survivor 19 (the normalizer's ``select_valid`` without its reset), and the
top's control draw survivor 95 (a tile's ``rst_n_q`` stuck at 1 in the logic of ``last_valid``).
After the run, ``make mutant-proofs`` on commit d8d4d42 proved both equal to the design under 8-cycle
resets and found a counterexample for each under a 1-cycle reset (``mutant proofs: every case as
expected``, 1 min 26 s).

Not done: the release runs of both levels.
