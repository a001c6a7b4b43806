015 Top clock tree, routing and hand-off
=======================================

The placed top taken through the clock tree, global route, detailed route, fill and the ECO stage,
then streamed to GDS with the tile's layout and written out as hand-off views (``make top-views
top-picture-routed``, commits 07d5485 to cc22327). The top reads the tile's views of run 013 by absolute
path, so no rule of the tile fired. From the clock tree on, every stage times and repairs setup and hold
at SS and FF together, with the tile's SS and FF views, 5% derates and the constraints read again once
the tree stands. Parasitics are estimated until detailed routing and extracted after it.

Clock tree
----------

=========================  ===========================================================================
item                       plan
=========================  ===========================================================================
root                       one BUFx16f (LVT) at each clock port
tree cells                 BUFx4f, BUFx6f, BUFx8, BUFx12f and BUFx16f, LVT
wire estimate              M6 and M7 in place of the platform's 51 ohm/um; nets between tree cells are
                           routed on M6 and M7, nets into register and macro pins on the signal layers
skew bound                 70 ps, of which the builder keeps about 50 ps back for legalization and routing
slew aim                   50 ps at register clock pins at SS
tiles                      sinks whose own insertion delay (164 ps at SS, 96 ps at FF) comes from their view
SRAMs                      clock pins taken off before the tree, then each behind a leaf buffer of its
                           own, fed from the net that feeds the leaf of the nearest register
scan enable                buffered by the repair with case-analysis ports included
port buffers               a BUFx4f at every input that reaches more than buffers
=========================  ===========================================================================

The tree of ``clk`` has 588 buffers in up to 11 levels over 6,786 sinks. The tiles' pins are clocked
237 ps after the root at SS and their registers 164 ps later, so the tiles' registers and the top's
(397 ps on average) stand within 4 ps of each other at SS. At FF the tiles' registers come 15 ps after
the top's (132 + 96 against 213 ps), because the top's tree speeds up more than the tile's from SS to FF.
The SRAMs are clocked at 417 to 448 ps at SS, about 37 ps after the registers around them, which the
hold repair into their pins absorbs. ``ring_clk`` has 6 buffers for its 58 registers.

Routing
-------

Global routing with a 25% adjustment on M2 to M7 clears its first overflow in five extra rounds and
ends with none. The fullest layer is M6 at 15%, and the tightest spot, at 94%, lies over tile r2_c0 by
the channel of the first activation row.
Detailed routing ends with no violation after nine iterations (1,563, 296, 116, 56, 50, then 0), and
``check_wiring`` finds no fault. M8 and M9 carry only the grid. Every row is filled. The ECO stage
finds no end under 10 ps of hold or 0 ps of setup on the extracted layout, so the filled database is the
final one (``build/attn_top/11_eco.def``). The router's lines are in ``tools/logs/attn_top_route.txt``.

Faults found and fixed
----------------------

Each fault below was found in a run of the same flow, and each fix went into the next run.

==========================================================  =======================  ======================
fault                                                       before                   after
==========================================================  =======================  ======================
macros on the 0.27 um row grid in y, where the M4 tracks    DRT-0073: 4,323 pins     macros at multiples of
step 0.048 um: no access to any tile pin and to six SRAMs'  without access, route    0.048 um in y, routed
pins                                                        stopped                  with no violation
SRAM clock pins (25 fF) put straight on register leaves,    SRAMs 395 to 519 ps at   SRAMs 417 to 448 ps
slowing those leaves' registers by up to 60 ps              SS after the tree,       routed, registers 370
                                                            registers to 504         to 434
SRAM leaf chosen by the nearest leaf driver, which put two  two levels behind the    one level, from the
SRAMs behind another SRAM's buffer                          leaf                     nearest register's leaf
skew bound of 25 ps under the builder's own reserve         410 to 504 ps, mean 440  414 to 476 ps, mean 430
(CTS-0911), so the tree came out later and wider            after the tree           after the tree
sign-off read the activation inputs' hold at FF 11 ps       -3.5 ps, 14 endpoints    hold repaired to 25 ps,
worse than the router (-3.5 ps against +7.4 ps)                                      router +16.5 ps
``rst_n`` and ``ring_rst_n`` reach their synchronizers'     sign-off port_buffers    a buffer at every input
first flop with no buffer                                   failed                   beyond buffers
==========================================================  =======================  ======================

The floorplan fix moved the tile rows by a few nanometres, so the top was placed again: detailed
placement now gives +112.9 ps where run 009 had +122.6 ps, with the same hold at the input ports.

Figures
-------

===============================  =============  =============  =============  ==============
figure                           tree, before   tree,          global route,  detailed route,
                                 repair         repaired       repaired       extracted
===============================  =============  =============  =============  ==============
setup WNS, SS                    -15.1 ps       +38.0 ps       +11.5 ps       +21.3 ps
setup WNS, FF                    +157.2 ps      +152.7 ps      +136.1 ps      +143.1 ps
hold WNS, SS                     -54.0 ps       +41.0 ps       +46.6 ps       +41.4 ps
hold WNS, FF                     -38.5 ps       +23.5 ps       +25.0 ps       +16.5 ps
insertion, SS / FF               422.5 / 225.7  422.5 / 225.8  430.4 / 233.4  397.0 / 212.8 ps
register spread, SS / FF         64.9 / 54.1    72.3 / 60.3    91.5 / 77.9    63.6 / 52.6 ps
tile pins, SS / FF               255.9 / 142.1  256.1 / 142.2  259.5 / 146.0  236.8 / 131.8 ps
===============================  =============  =============  =============  ==============

Insertion delay is the mean late arrival over the top's 6,738 edge-triggered registers at SS and the
mean early arrival at FF, derates included, without the clock gates and macros. The spread is the
distance between the earliest and the latest of them. TNS is 0 at every step after repair. The worst
setup path is the combinational ``score_row_end`` to ``score_ready`` through the port buffer, which the
hold repair of that port pair lengthened by two buffers.

The routed top holds 45,408 cells without fill and taps (5,937.5 um2), of which 6,796 are flops and
58 clock gates, and 18,328 taps. SLVT is 5.1% of the cells, LVT 7.6% and RVT 87.3%. Of the cells
added after placement, 11,738 are hold buffers and 6,110 are buffers that the repair on global routes
put on nets into and over the tiles, whose view asks for sharper edges. The wire is 723,857 um, of
which 171,957 um on M6 and 109,556 um on M7.

Hand-off views are ``build/attn_top/attn_top.gds`` (the tile's layout merged as the cell
``attn_tile``, the kit's SRAM an empty cell), ``views/attn_top.v``, ``views/attn_top.sdc`` and the
extracted SPEF under the names of SS and FF, which the kit's single set of extraction rules makes equal.

.. image:: 015_top_route.png

Sign-off
--------

A whole run (``signoff run signoff/attn_top.toml --record``) started on the routed layout of commit
cc22327, with the configuration of commit 430f7a2. Its lines up to the time of this record:

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed      note: latches that are listed: 32
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  equiv        5 of 6 items passed
           fail macros: 32 of 3544 macro inputs differ from the synthesised netlist: u_tile_r0_c3/scan_in[0], ...
   FAIL  rtl          5 of 6 items passed
           fail macros: 32 of 3544 macro inputs differ from the RTL: u_tile_r0_c3/scan_in[0], ...
   PASS  crossings    7 of 7 items passed
   PASS  lvs          7 of 7 items passed      note: traced to their pins, and not checked inside: attn_tile
   PASS  gatesim      22 of 22 items passed
   PASS  placement    4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  drc          3 of 3 items passed      note: the deck ran on 310 of the die's 1548 windows
   PASS  ir           2 of 2 items passed      (0.96% on VDD, 1.04% on VSS, against 2.0%)
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed

Routing, macros, levels, goals and record had not reported when
this record was written; the routing check was still confirming markers of its window 17.

The stitched chains run through the tiles' scan inputs, which the RTL ties low, so the comparison saw
32 tile inputs differ. A tile reads its scan inputs only while ``scan_en`` is high, so the configuration
now holds them at the RTL's 0 for the comparison, beside ``scan_en``. ``--only equiv`` and ``--only rtl``
then passed 6 of 6 items each, in runs of their own.

Timing at sign-off, on its own extraction and one corner a session, gives +33.5 ps of setup and
+39.6 ps of hold at SS and +178.5 ps of setup and +15.0 ps of hold at FF in the functional mode, against
+21.3, +41.4, +143.1 and +16.5 ps in the router's last report.

An earlier partial run (``--only timing,routing,placement,macros,grid,antenna``) on the layout before
the hold margin and the port buffers had found the two faults that the table above lists for sign-off:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: ring_rst_n, rst_n
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.003505 ns (at least 0), act_in_data[19] to u_act_pass.g_group[0].data_1_q[19]$_DFF_P_/D; 14 of 17176 endpoints miss
