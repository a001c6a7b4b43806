013 Tile clock tree, routing and fill
=====================================

The placed tile of run 012 taken through the clock tree, global route, detailed route, fill and the
ECO stage (``make tile-eco``, then ``make tile-views tile-picture-routed``, commit 75fd1fa). From the
clock tree on, every stage times and repairs setup and hold at SS and FF together, with the SS and FF
libraries, 5% derates and the constraints read again once the tree stands, so that the port budgets
count from the tree's mean arrival. Parasitics are estimated until detailed routing and extracted after it.

Clock tree
----------

The tree is built to this plan:

=========================  ===========================================================================
item                       plan
=========================  ===========================================================================
root                       one BUFx12 (LVT) at the ``clk`` pin
tree cells                 BUFx4f, BUFx6f, BUFx8 and BUFx12, LVT, so that the tree takes no SLVT share
wire estimate              M5 (19.3 ohm/um) in place of the platform's 51.4 ohm/um
clock routing layers       M4 and M5
skew bound                 20 ps over the whole tree, which keeps the builder from spending skew on timing
slew aim                   50 ps at register clock pins at SS
clock gates                the 54 gates are balanced against the free branches, and the bound covers both
scan enable                buffered by the repair with case-analysis ports included
=========================  ===========================================================================

The tree has 153 buffers in six levels. The two gates of each lane cost the loop its slack at first: in
lane 3 the capture gate's branch launches ``shift_q[0]`` at 194.5 ps late, while the update gate's
branch captures ``accumulator[34]`` at 164.9 ps early, so the loop went from +26.8 ps at placement to
-0.6 ps. Repair at both corners sized and swapped Vt on that path and brought it to +30.7 ps. Hold repair
added 591 buffers, most of them behind the input pins, whose minimum delay is 0 from the mean arrival.

Routing
-------

Global routing with a 25% adjustment on M2 to M5 ends with no overflow, and the fullest layer is M4
at 32.5%. ASAP7's technology LEF has no antenna rules, so the antenna check finds nothing and no diode
is placed. Detailed routing ends with no violation after eight iterations. Every row is filled with
fillers of the three Vt flavours around the taps. The ECO stage finds no miss on the extracted layout, so
the filled database is the final one (``build/attn_tile/11_eco.def``). The router's lines are in
``tools/logs/attn_tile_route.txt``.

=============================  =============  =============  =============  ==============
figure                         tree, before   tree,          global route,  detailed route,
                               repair         repaired       repaired       extracted
=============================  =============  =============  =============  ==============
setup WNS, SS                  -7.3 ps        +30.7 ps       +25.3 ps       +30.8 ps
setup WNS, FF                  +162.7 ps      +165.3 ps      +161.8 ps      +167.9 ps
hold WNS, SS                   -47.8 ps       +30.4 ps       +30.6 ps       +30.6 ps
hold WNS, FF                   -28.6 ps       +9.7 ps        +10.6 ps       +11.0 ps
accumulator-loop slack, SS     -0.6 ps        +30.7 ps       +25.3 ps       +30.8 ps
accumulator-loop slack, FF     +445.7 ps      +466.8 ps      +461.8 ps      +466.9 ps
insertion delay, SS / FF       178.3 / 102.6  178.3 / 102.6  176.7 / 102.2  164.3 / 95.7 ps
skew, SS / FF                  41.1 / 26.4    41.2 / 26.5    41.4 / 28.5    39.2 / 26.6 ps
=============================  =============  =============  =============  ==============

Insertion delay is the mean over the 2,867 registers. Skew is between registers with the early and late
derates, and without them the registers' arrivals spread over 11.1 ps at SS. The timer's own skew
report reads 131 ps, because it counts the clock gates, whose clock pins lie near the root. TNS is 0 at
every step after repair.

The routed tile holds 18,475 cells without fill and taps (2,763.5 um2, 62% of the core), of which 2,867
are flops and 54 clock gates. SLVT is 4.8% of the cells, LVT 25.8% and RVT 69.5%. The wire is
65,384 um with 172,347 vias.

.. image:: 013_tile_route.png
