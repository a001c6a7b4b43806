038 Release 1.3: release 1.2's flow at 952 ps
=============================================

Release 1.2's flow was run unchanged, with only the clock period of both levels' constraints set to 952
ps, from synthesis to the final stage at both levels, in a build folder of its own on 8 cores: commit
5bd8e46 with the constraints and design files of commit 81fd890, so the top still ran with the router's
crosstalk cures off. The tile's pins were still placed by the pin placer here, which
moved 169 of them against release 1.2's abstract (run 039 places them from a table). The figures are the
flow's own stage reports at SS for setup and at FF for hold, and the own checks on the routed views.
Sign-off was not run on this build.

Synthesis reads the shorter period and maps the tile faster: 17,309 cells and 2,420.1 um2 against 17,241
cells and 2,410.9 um2 at 1.0 GHz (+0.38% of area), with 3.4% SLVT cells against 1.8%. The tile starts at
58.17% of its fixed core (the bound of the review's row S4 is 59.0%), and ends with 6.82% SLVT cells.

Worst paths by class
--------------------

=======================  ============================  ============================  ============================
class                    placed                        after the tree                routed (final stage)
=======================  ============================  ============================  ============================
accumulator loop         +13.3 ps                      +42.1 ps                      +42.2 ps
tile, other              +10.3 ps, reciprocal seed     +30.2 ps, value weight to     +30.9 ps, as after the tree
                         error to ``lower_q``          a lane's product
top, ports               +100.6 ps, ``res_ready`` to   +32.2 ps, ``score_row_end``   +12.6 ps, as after the tree;
                         ``stored_count_q``            to ``score_ready``            ``res_ready`` +33.8 ps
top, long wires          +113.6 ps, collector select   not among the 30 worst        not among the 30 worst
                         to ``out_data_q``
tile boundary            not among the 30 worst        not among the 30 worst        +36.4 ps, a tile's
                                                                                     ``scan_out`` into a lock-up
                                                                                     latch (half cycle)
flat, across tiles       not run                       not run                       +13.3 ps (``score_row_end``
                                                                                     to ``score_ready``)
=======================  ============================  ============================  ============================

At 1.0 GHz release 1.2 read tile +41.8, top +35.5, flat +27.2 and loop +32.0 ps in sign-off. The tile
and the loop need nothing: resynthesis against 952 ps gives the loop +42.2 ps in all sixteen instances
(hold +27.1 ps at FF). The top's worst path is now the combinational one from ``score_row_end`` to
``score_ready``, which has 222 ps inside the block after the uncertainty. Its 12.6 ps carry a hold buffer
at the input (41.5 ps) and the derates on the two reference registers' clock latencies (56.3 ps between
launch and capture). Release 1.2's worst ports, ``fill_valid`` and ``res_ready``, are at more than 33 ps,
so the RTL change that the plan foresaw for ``fill_valid`` is not needed.

.. code-block:: text

   FIGURE flat_func_SS_setup_wns_ps 13.3
   FIGURE flat_func_FF_hold_wns_ps 9.2
   FIGURE flat_loop_setup_SS_ps 42.2
   FIGURE flat_loop_hold_FF_ps 27.1
   FIGURE flat_clk_skew_ps 46.1
   FIGURE tile_clk_insertion_mean_ps 165.5
   UTILIZATION PASS: tile_start 58.17% of the free core area (58 +- 1%)
   FIGURE tile_slvt_pct 6.82
   FIGURE top_slvt_pct 0.35

The skew across the hierarchy is 46.1 ps against 50 ps, with the top's registers spread over 48.5 ps at SS
in the final stage. The top's clock insertion is 421.1 ps at SS, against 409.9 ps in release 1.2.
