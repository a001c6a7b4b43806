007 Tile logic and layout checks before routing
===============================================

The sign-off checks that a placed layout can already answer, run on the placed DEF of run 006
(commit 1ce400b, ACC_WIDTH 36) with ``signoff run ... --only`` and the tile's configuration:

.. code-block:: text

   PASS  size         2 of 2 items passed     note: the design has 16919 of the 52000 cells planned
   PASS  structure    6 of 6 items passed
   PASS  equiv        5 of 5 items passed     note: compared only with scan_en = 0
   PASS  rtl          6 of 6 items passed     note: not a full proof: 411 of 8618 compare points
                                              rest on 20000 random cycles (lane[0].u_lane.product_q[10] ...)
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    2 of 2 items passed
   N/A   macros       the layout holds no macro
   figures: die_area_um2=4777.6 core_area_um2=4483.6 cell_area_um2=2626.1

The stitched netlist has no unread input and no constant output, so the configuration needs no
``[[allow]]``: the scan inputs are read by the chains and the scan outputs are driven by their last flops.
The compare points that rest on random cycles are the lanes' products, which the placement rebuilt.
The rst_n input is timed against clk and so counts as synchronous, as the tile's interface states.

As in run 003, the design description was a stand-in in the build folder, because the committed one
was not yet there. Slack, clocks, electrical limits, routing and the decks need the clock tree and
routing, which this flow does not build yet.
