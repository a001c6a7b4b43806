024 Hand-off views of both levels and their checks
==================================================

``make views`` wrote the views of both levels from the final databases of the routed tile (run 013)
and the routed top with its evened tree (run 020), which were taken as they stood and not rebuilt
(make's ``-o`` on both ``11_eco.odb``). It ran on three CPUs with three threads a session and took
1 min 51 s of wall time, the top's GDS merge included. The tile's abstract, netlist, models and SPEF
came out byte for byte the same as before, and its func SDC is the former single SDC.

=====  =======================  =======  =========================================================
level  view                     size     written by
=====  =======================  =======  =========================================================
tile   ``attn_tile.gds``        26.7 MB  GDS merge, 191 cells
tile   ``attn_tile.lef``        29 kB    layout session
tile   ``attn_tile.v``          2.3 MB   layout session, no fill or tap cells
tile   ``attn_tile_func.sdc``   76 kB    layout session
tile   ``attn_tile_shift.sdc``  76 kB    shift session
tile   Liberty SS, TT, FF       0.45 MB  one session a corner, from func without the driving cell
tile   SPEF SS, TT, FF          12.5 MB  the same sessions
top    ``attn_top.gds``         207 MB   GDS merge, 254 cells, the tile's layout merged in
top    ``attn_top.lef``         19.7 MB  layout session, VDD and VSS with their M8 and M9 straps
top    ``attn_top.v``           4.9 MB   layout session, no fill or tap cells
top    ``attn_top_func.sdc``    0.92 MB  layout session
top    ``attn_top_shift.sdc``   0.87 MB  shift session
top    Liberty SS, TT, FF       5.1 MB   one session a corner, from func without the driving cells
top    SPEF SS, TT, FF          38.2 MB  the same sessions
=====  =======================  =======  =========================================================

Model against layout
--------------------

``make check-views`` reads each level's abstract and model into a fresh session with a wrapper of
one instance, and times every boundary port at zero port delay against the routed level with its
SPEF. The first comparison of the top at SS failed everywhere. With ideal clocks the model took its
clock tree path off the latency (input setup 324.6 ps and hold 410.8 ps apart from the layout), and
once the clocks were propagated the outputs were still 30 to 38 ps more optimistic in both setup
and hold:

.. code-block:: text

   timing: FAIL SS: setup at act_out_data[10] differs by +35.7 ps (routed 207.6, model 243.4)
   timing: FAIL SS: hold at act_out_data[10] differs by +34.8 ps (routed 657.1, model 691.9)

That is the 5% derate of a 600 to 700 ps clock-to-output. The models are written without the derate
on their delay arcs, while their check arcs match with or without it. A session that reads a model
must therefore apply the 5% derate itself, as the specification now says under hand-off views. With
the clocks propagated and the derate on both sides, all ports agree within 1.0 ps (tolerance 10 ps):

=======  ======  =======================  ============================  ==========================
level    corner  input setup, hold        output setup                  output hold
=======  ======  =======================  ============================  ==========================
top      SS      0.0, 0.0 ps              -1.0 ps at ``scan_out[3]``    -0.5 ps at ``act_out_data[270]``
top      FF      0.0, 0.0 ps              -0.5 ps at ``res_data[139]``  -0.2 ps at ``act_out_data[247]``
tile     SS      0.0, 0.0 ps              -0.2 ps at ``scan_out[1]``    -0.4 ps at ``scan_out[0]``
tile     FF      0.0, 0.0 ps              -0.2 ps at ``scan_out[0]``    -0.2 ps at ``scan_out[0]``
=======  ======  =======================  ============================  ==========================

.. code-block:: text

   timing: attn_top SS: 3842 port checks compared
   timing: attn_top SS setup res_data[0]: routed 382.7 ps (u_collector.out_data_q[0]$_DFF_P_/QN to res_data[0]), model 381.8 ps, difference -0.9 ps
   timing: attn_top FF hold score_data[0]: routed -161.9 ps (score_data[0] to u_front_end.score_0_q[0]$_DFF_P_/D), model -161.9 ps, difference +0.0 ps
   TIMING PASS: attn_top model within 10.0 ps of the routed layout at SS, FF
   TIMING PASS: attn_tile model within 10.0 ps of the routed layout at SS, FF
   pins: attn_tile 69.39 x 69.39 um, west 152, south 0, north 0, east 19, 0 misplaced
   pins: attn_top 422.172 x 351.81 um, west 124, south 1028, north 513, east 259, 0 misplaced
   SDC PASS: every constraint file stands alone
   gds: top: fakeram_256x128 is empty, as the kit has no layout of it (8 instances)
   GDS PASS: every cell that the abstracts and DEF files name is in the layout
   check-views: all 4 passed

The slacks are those of a zero port delay and serve only the comparison. The pin counts agree with
the specification's pin table. ``make check-views`` took 66 s on its own (47 s in an earlier run
beside another job on the same CPUs), and ``make test-check-views`` 56 s. The test saw each check fail once: a pin moved to the
wrong edge, the TT model named as the SS one (differences of 20 ps and more), an SDC that sources a
file of the machine, a tile GDS without its ``SDFHx1_ASAP7_75t_R`` cell, and a missing abstract.

Accumulator loop and exceptions
-------------------------------

Flat timing now writes ``loop_table.rst`` under ``build/checks/flat_timing``. Every instance has the
same worst loop: +30.8 ps of setup at SS from ``lane[15].u_lane.clear_q`` to
``lane[15].u_lane.accumulator[26]``, and +26.6 ps of hold at FF from ``lane[14].u_lane.product_q[7]``
to ``lane[14].u_lane.accumulator[7]``. Flat setup at SS is +19.8 ps and hold at FF +11.0 ps, as in
run 020. The top's func and shift constraints hold eight exceptions each, a bound and a hold false path
for each reset synchronizer and for each direction of crossing between clk and ring_clk, and the
tile's constraints hold none. Their
matched end points include no accumulator, so none reaches the loop. A multicycle path onto
``u_tile_r1_c2/lane[3].u_lane.accumulator[7]`` fails the check in ``make test-checks``, with the
path that the timer found:

.. code-block:: text

   flat: FAIL attn_top func: set_multicycle_path -setup 2 reaches an accumulator loop register (u_tile_r1_c2/lane[3].u_lane.product_q[7]$_DFF_P_/QN to u_tile_r1_c2/lane[3].u_lane.accumulator[7]$_DFF_P_/D)

Not checked
-----------

``make test-checks`` passed its scan cases, then stopped at the reset case, because its cell model
(written by ``make check-reset``) was missing from a build folder that had only the routed inputs.
Once the model was written, the reset case and every case after it, the flat timing cases and the
missing-input runs included, failed as they must. Flat timing took 2 min 4 s.

The TT models and the shift mode were not compared with the layout. The GDS check finds every cell
and no empty one but the SRAM, and compares no shapes. The top's abstract gives the whole grid, M1
to M9, as VDD and VSS shapes, which makes it large. The loop is taken from the lane registers to the
lane accumulators, so the row-sum accumulator is not in the table. Sign-off was not run on these
views.
