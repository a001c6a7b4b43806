025 Clean sign-off of the whole design
======================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` ran once on commit a273e0f, in a fresh clone with
an empty build folder. It rebuilt both levels from synthesis to GDS and hand-off views (the top on the
H-tree of run 023), ran the whole sign-off of each level with ``--record``, and then ``make checks``. It
took 2 h 57 min of wall time: 25 min for both flows and views, 26 min for the tile's sign-off, 102 min
for the top's and 24 min for the own checks. The layouts came out the same as in the trial of run 023,
and the tile's figures the same as in run 014. This run decides that the design is signed off: both
levels give SIGNOFF PASS and every own check passes.

.. code-block:: text

   SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS attn_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN PASS: 2 chains of attn_tile, 2867 flops, shifted end to end
   SCAN PASS: 9 chains of attn_top, 52668 flops, shifted end to end
   RESET PASS: every control output and the ring's registers known after both resets at their minimum length
   FLAT PASS: 2 modes at 2 corners, 16 block instances (parasitics: top extracted, block extracted; clocks propagated)
   UTILIZATION PASS: tile_start 57.97% of the free core area (58 +- 1%)
   SLVT PASS: every level at most 28% SLVT cells
   CLOCKS PASS: tile within 30 ps of skew and 300 ps of insertion, flat within 50 ps of skew and 500 ps of insertion
   LATENCY PASS: 38 cycles in 8 runs, at most 48
   OUTLINE PASS: tile 69.39 x 69.39 um, top 422.17 x 351.81 um, channels 11.97 to 11.99 um
   IR PASS: levels within their shares, 1.158% together
   checks: all 10 passed

=====================================  ====================  ====================
figure                                 attn_tile             attn_top
=====================================  ====================  ====================
setup WNS, SS, ``func``                +43.7 ps              +47.4 ps
hold WNS, FF (SS, TT)                  +10.6 (+30.5, +19.4)  +16.6 (+42.6, +29.3)
port skew at port registers, SS        3.7 ps                25.4 ps
clock slew, worst                      29.0 ps               48.3 ps
static drop, VDD / VSS                 0.115% / 0.101%       0.962% / 1.042%
power on the workload, TT              8.30 mW               219.9 mW (estimate)
coverage, lines / branches             100% / 100%           100% / 100%
mutants, all / control                 96.7% / 100%          100% / 95%
synthesized cells                      17,237 of 35,000      13,070 of 28,000
=====================================  ====================  ====================

Flat timing on both levels' extracted parasitics: ``func`` setup +30.8 ps at SS and hold +11.0 ps at FF,
``shift`` setup +814.2 ps at SS and hold +11.0 ps at FF. The skew across the hierarchy is 48.5 ps over
52,618 register clock pins, with a mean insertion of 387.6 ps and at most 419.9 ps. The flat netlists
hold 341,259 cells.

Worst paths
-----------

The sign-off reports list the worst path of each group. At the top the setup paths at SS of ``clk`` are
port paths, all within their budgets, and the rest are crossings into synchronizers, bounded by their
maximum delay. The worst hold ends at FF are scan-shift hops between activation registers, whose scan
input is timed in both modes.

.. code-block:: text

   attn_top, setup, SS
       47.4  fill_valid -> u_sram_seq.state_q[1][1]$_DFFE_PP_
       65.0  fill_valid -> u_sram_seq.state_q[1][0]$_DFFE_PP_
       67.0  res_ready -> u_collector.g_entry[10].u_entry_gate.u_icg
       67.5  fill_valid -> u_sram_seq.state_q[0][1]$_DFFE_PP_
       68.7  res_ready -> u_collector.select_q[11]$_DFF_P_
      815.5  u_ring_node.req_q[1]$_DFF_P_ -> u_sram_seq.g_clear[1].u_clear_sync.meta$_DFF_P_
   attn_top, hold, FF
       16.6  u_act_pass.g_group[6].data_2_q[60]$_DFF_P_ -> u_act_pass.g_group[6].data_2_q[55]$_DFF_P_
       18.7  u_act_pass.g_group[7].data_1_q[63]$_DFF_P_ -> u_act_pass.g_group[7].data_1_q[35]$_DFF_P_
       20.1  u_sram_seq.g_fill_data[0].fill_data_q[3]$_DFF_P_ -> u_sram_seq.g_fill_data[0].fill_data_q[12]$_DFF_P_
       24.7  u_ring_node.scratch_q[15]$_DFF_P_ -> u_ring_node.out_data_q[12]$_DFF_P_
   attn_tile, setup, SS
       43.7  u_reciprocal.reciprocal[9]$_DFF_P_ -> u_normalizer.upper_q[23]$_DFF_P_
       44.6  lane[10].u_lane.shift_q[0]$_DFF_P_ -> lane[10].u_lane.accumulator[26]$_DFF_P_
   attn_tile, hold, FF
       10.6  lane[3].u_lane.product_q[3]$_DFF_P_ -> lane[0].u_lane.accumulator[27]$_DFF_P_
       10.7  lane[12].u_lane.accumulator[11]$_DFF_P_ -> lane[12].u_lane.product_q[12]$_DFF_P_

Run 021's worst setup path, ``res_ready`` into a result entry's clock gate, lost 8 ps to the later tree
then. On the H-tree the register tree's arrival is matched to the tiles', and the path has +67.0 ps. No
exception was added. Flat, the worst setup path is the accumulator loop (+30.8 ps), and the worst hold
end lies inside a tile (+11.0 ps), 0.4 ps above the tile's own sign-off figure.

Accumulator loop
----------------

The flat timing of a273e0f gives the loop slack of each instance. The start and end registers were read
by the loop table of ``checks/flat_timing.py`` (commit aa1b6af), run afterwards on the same build with
``make check-flat-timing CHECKS=build/checks-release``. It gave the same slacks in every instance.

================================  ========  ===================================  ========  =========================================
instances                         setup SS  path                                 hold FF   path
================================  ========  ===================================  ========  =========================================
``u_tile_r0_c0`` to ``r3_c3``     +30.8 ps  ``lane[15].u_lane.clear_q`` to       +26.6 ps  ``lane[14].u_lane.product_q[7]`` to
                                            ``lane[15].u_lane.accumulator[26]``            ``lane[14].u_lane.accumulator[7]``
================================  ========  ===================================  ========  =========================================

The full table, one row per instance, is written by ``make check-flat-timing`` as
``build/checks/flat_timing/loop_table.rst``.

All sixteen instances give the same figures, since they are copies of one routed tile and the H-tree
clocks them within 4 ps. The tile has no timing exception. The top has eight in each mode: a maximum
delay of one ``clk`` period and a false hold path into the first stage of each synchronizer, from the
other clock or from a reset port. The timer traced none of them into a loop register.

Release runs
------------

``signoff run --release`` then ran on commit 442f916, which adds the record, with the build of this run.

.. code-block:: text

   SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS attn_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's release run took 26 min and the top's 103 min. Both compared their figures with the record
and found them within its bounds.

``make check-views`` on the same build passed all four checks (43 s).
