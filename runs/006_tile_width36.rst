005 Tile global route trial
===========================

A trial global route of the placed tile of run 004 (``6_detail_place.odb``, commit d65513e), to see
whether M2 to M5 carry the tile at 58% and how much timing the routes cost. It is not a stage of the
flow: the database was read with the flow's ``read_stage``, routed with ``global_route`` at a 25%
adjustment on M2 to M5 and 30 congestion rounds, and timed with ``estimate_parasitics -global_routing``,
still with ideal clocks.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)
   M2              100744         18388           18.25%
   M3              158841         39755           25.03%
   M4              118592         36901           31.12%
   M5              105166         14327           13.62%
   Total           483343        109371           22.63%
   Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   Total wirelength: 96042 um

=======================  ==================  ================
figure                   detailed placement  global route
=======================  ==================  ================
setup WNS                +48.9 ps            +21.8 ps
accumulator-loop slack   +75.7 ps            +55.4 ps
hold WNS                 -6.7 ps             -7.1 ps
=======================  ==================  ================

The tile routes with room on every layer, so the 58% start and the 2.7 um strap pitch leave enough tracks.
Routed wires cost 27 ps on the worst path, which stays in the normalizer (``upper_q`` into ``sticky_q``,
then ``magnitude_q`` into the product ``lower_q``), and 20 ps on the loop. No clock tree was built, so the
skew and the insertion delay that the tree will add are not in these figures.
