006 Tile at ACC_WIDTH 36, with a trial global route
===================================================

The tile rebuilt from commit 1ce400b, after ACC_WIDTH went from 32 to 36 (run 005), through detailed
placement and then a trial global route (``make tile-place tile-route-trial``). Timing is at the slow
corner with 5% derates, 30 ps of setup uncertainty and ideal clocks. The trial routes M2 to M5 with a 25%
adjustment and is not written back to the database.

Synthesis gives 16,923 cells (2,385.6 um2, 2,867 flops, SLVT 0.8%). The floorplan grows to 248 rows of
1,240 sites, a 66.96 um square core at 57.9%. After detailed placement the tile holds 17,292 cells
(2,626 um2, SLVT 5.6%), the chains 1,434 and 1,433 flops, and the equivalence check passes.

=======================  =========  ==================  ==================  ================
figure                   32 bits    36 bits, global     36 bits, detailed   36 bits, global
                         (run 002)  placement           placement           route trial
=======================  =========  ==================  ==================  ================
setup WNS                +48.9 ps   +33.8 ps            +20.9 ps            +21.8 ps
accumulator-loop slack   +75.7 ps   +78.3 ps            +60.8 ps            +55.4 ps
hold WNS                 -6.7 ps    -6.7 ps             -6.6 ps             -7.1 ps
=======================  =========  ==================  ==================  ================

.. code-block:: text

   Layer         Resource        Demand        Usage (%)
   M2              100744         18388           18.25%
   M3              158841         39755           25.03%
   M4              118592         36901           31.12%
   M5              105166         14327           13.62%
   Total           483343        109371           22.63%
   Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   Total wirelength: 96042 um

The loop loses 15 ps to the wider word: one more mux level for the sixth shift bit and four more carry
bits, so it still has 60 ps at placement and 55 ps on routed wires. The worst path of the tile is now
the normalizer's sticky bit, from ``upper_q[10]`` into ``sticky_q`` (+20.9 ps), followed by the
normalizer's product from ``magnitude_q`` into ``lower_q`` and the reciprocal's ``seed_error_q`` into
``upper_q``. All are inside one pipeline stage of the RTL and none misses.

The tile routes with room on every layer at 58% and the 2.7 um strap pitch. The estimated static drop
is 0.53% on VDD and 0.57% on VSS with the activity of run 004. The units lie as in run 002
(``006_tile_place_units.png``).

An earlier copy of this record called the trial a run at 32 bits; the database that it routed had
already been rebuilt at 36 bits, and the figures above are those of that rebuild.
