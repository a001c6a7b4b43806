002 Tile placement
==================

The first run of the tile from the synthesized netlist of run 001 to detailed placement
(``make tile-place``), rebuilt from the files of commit 6c18a83. Timing is at the slow corner with
5% derates and 30 ps of setup uncertainty, ideal clocks and wires estimated from the placement.

The floorplan sizes the core from the cell area, with every flop counted at the size of its scan twin
(2,403.6 um2), to 238 rows of 1,190 sites: a 64.26 um square core at 58.2% utilization in a 66.42 um die.
Inputs are on the west edge and outputs on the east edge, all on M4.

=======================  ================  ==============  ==================
figure                   global placement  scan stitching  detailed placement
=======================  ================  ==============  ==================
setup WNS                +64.6 ps          +52.2 ps        +48.9 ps
setup TNS                0                 0               0
accumulator-loop slack   +89.7 ps          +76.6 ps        +75.7 ps
hold WNS                 -6.7 ps           -6.8 ps         -6.7 ps
=======================  ================  ==============  ==================

After detailed placement the tile holds 16,047 cells (2,430 um2, 58.9% of the core, SLVT 5.9%), and
the two chains hold 1,347 flops each. Global placement ended at an overflow of 0.099, and legalization
moved no cell more than 0.9 um. The floorplan check passes, and the equivalence check proves the
stitched netlist equal to the RTL with scan_en at 0.

.. code-block:: text

   lane[11].u_lane.shift_q[0]/QN  (SDFHx1_L)      70.0
   _22856_/Y (INVx3_SL)  fanout 32               107.7
   _22857_/Y (INVx3_SL)  fanout 33               144.4
   three AO32 and an AO222 levels of the shift   385.1
   carry chain (FAx1, AO, AND)                   814.0
   lane[11].u_lane.accumulator[31]/D             854.3   required 930.0   slack 75.7

The worst path of the tile (+48.9 ps) is in the normalizer, from ``magnitude_q`` into the product
register ``lower_q``, and the next ones are the lane products from ``value_weight_q``. The loop's worst
path starts at the shift copy, whose two inverters drive the 32 mux bits of its own lane. Stitching
costs the loop 13 ps, because the shift copy's QN now also drives the next flop's scan input (1.8 fF
before, 2.9 fF after).

Timing-driven placement puts the units in the plan's order from west to east without region guides
(``002_tile_place_units.png``: input and value registers red and orange, exponent unit yellow, lanes in
blue and green, snapshot bank cyan, reciprocal purple, normalizer white). The lanes form an uneven array
rather than a clean 4 x 4, and the row sum sits at the north-east beside the reciprocal, which is its only
reader through the snapshot, rather than in the middle. With 75 ps left on the loop, no guides were added.

The hold misses are input ports under the 0 ps minimum delay before any clock tree; hold repair after
the tree is to close them. The shift mode was not timed in this run. Both pictures are written by
``make tile-picture``.
