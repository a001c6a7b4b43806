004 Tile power grid
===================

A static drop estimate on the placed tile of run 002, fed at the M5 strap pins that the top joins, with
19.5 mW from the slow corner's Liberty and every input toggling 0.2 times a clock (no clock tree yet).
With M5 straps at the stock pitch of 5.4 um the drop is over the tile's share of 1.0%:

.. code-block:: text

   Net VDD  Average IR drop 7.35e-04 V  Worstcase IR drop 7.31e-03 V  Percentage drop 1.16 %
   Net VSS  Average IR drop 7.31e-04 V  Worstcase IR drop 8.88e-03 V  Percentage drop 1.41 %

The worst pins lie at x = 55 to 61 um, y = 46 um, in the reciprocal, whose cells stand densest and
switch most under this activity. The average drop is a tenth of the worst, so the loss is in the M1 and
M2 rails and their via stacks between straps rather than in the straps. Halving the strap pitch to
2.7 um halves the rail length between feeds:

==============  =========  =========  ==================  ==========
strap pitch     VDD drop   VSS drop   WNS at placement    loop slack
==============  =========  =========  ==================  ==========
5.4 um          1.16 %     1.41 %     +48.9 ps            +75.7 ps
2.7 um          0.67 %     0.74 %     +48.9 ps            +75.7 ps
==============  =========  =========  ==================  ==========

The straps take about 13% of the M5 tracks at the new pitch. The detailed placement stage now writes
this estimate into its log and each pin's voltage into ``reports/6_detail_place.ir_VDD.csv`` and
``ir_VSS.csv``. The sign-off figure comes from the workload's activity at the typical corner with
extracted wires and the clock tree, which this estimate does not have, so it is only a guide to the
grid's size.
