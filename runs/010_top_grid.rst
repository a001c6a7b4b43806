010 Top power grid
==================

A static drop estimate of the top (``make top-ir``), fed at the bump pads and not at every top strap:
each bump is a 16 um source on M9 (``flow/top/bump_sources.py --vsrc``). Each tile draws the 20.4 mW of
the tile's own estimate at its M5 pins, each SRAM the 5 mW of the limits, and the top's cells their
Liberty power at the slow corner with inputs toggling 0.2 times a clock (17 mW, no clock tree yet), so
the block draws about 383 mW, half again the plan's 250 mW (the tile's own figure later rose to
21.5 mW). The limit at the top is 2.0% of the supply.

The first grid had M6 and M7 straps at the same 10.8 um pitch and a bump map anchored at the die's
corner, VSS offset from VDD by 25 um in both directions. That map fits 56 VDD and only 48 VSS bumps
over the die, and leaves the SRAM column at the west edge with no VSS bump within 25 um. The trials
below are on the floorplan's grid with the tiles and SRAMs drawing their power (the top's cells add
about 0.15 to 0.2 points):

===================================================  =========  =========
grid and bump map                                    VDD drop   VSS drop
===================================================  =========  =========
M6, M7 at 10.8 um; VSS at (50, 50) + 50 um steps     1.68 %     2.22 %
the same, VSS at (50, 25) + 50 um steps              1.68 %     2.09 %
M8 and M9 straps 2.0 um wide in place of 1.6         1.58 %     1.88 %
M7 at 5.4 um                                         1.29 %     1.72 %
M6 at 5.4 um                                         0.89 %     1.33 %
M6 and M7 at 5.4 um                                  0.69 %     1.13 %
M6 at 5.4 um, map centred on the die                 0.90 %     1.27 %
===================================================  =========  =========

Most of the drop is in the M6 straps that carry the current from the M7 straps to the tiles' M5 pins,
so doubling the M6 straps gains most, and M6 at 5.4 um leaves 86% of M6's tracks for the value
distribution. M7 stays at 10.8 um, which leaves 86% of its tracks for the activation bus. The bump map
is now centred on the die, 17 columns 25 um apart alternating VDD and VSS in 7 rows 50 um apart (63
VDD and 56 VSS sites, as the integration notes plan), and the sign-off sources were regenerated from it
(1,694 VDD and 1,008 VSS points on the M8 and M9 straps under the pads).

Two later changes moved the figure. With the activation stages in rows by the north and south edges
(an intermediate floorplan of run 009), their repeaters gathered at the mouths of the channels between
tile columns, and the channels' M5 straps, 5.4 um apart, left some channels with one strap of a rail:
the estimate rose to 1.88% on VSS, all of it within 20 um of the north mouth of the channel between
grid columns 0 and 1. The core's M5 straps now stand 2.7 um apart, as in the tile, and the rows have
since moved into the channels between grid rows.

.. code-block:: text

   tile 21.5 mW, SRAM 5.0 mW
   Net VDD  Worstcase IR drop: 6.00e-03 V  Percentage drop  : 0.95 %
   Net VSS  Worstcase IR drop: 8.73e-03 V  Percentage drop  : 1.38 %

=================================================  ==========  =========  =========
placed top                                         tile power  VDD drop   VSS drop
=================================================  ==========  =========  =========
M5 at 5.4 um, activation stages scattered          20.4 mW     1.04 %     1.47 %
M5 at 5.4 um, rows by the edges                    21.5 mW     1.13 %     1.88 %
M5 at 2.7 um, rows by the edges                    21.5 mW     0.96 %     1.38 %
M5 at 2.7 um, rows in the channels (final)         21.5 mW     0.95 %     1.38 %
=================================================  ==========  =========  =========

In the final placement the worst pins are the tiles' again, u_tile_r2_c2 on VDD and u_tile_r0_c1 on
VSS, at the middle of the array, farthest from the bumps' M8 and M9 feeds through M7 and M6.

The estimate is at the slow corner's 0.63 V with guessed activity, and the tiles' grids are not in it
(their own share is 1.0%). The sign-off figure needs the workload's activity at the typical corner,
the clock tree and extracted wires, none of which this flow has yet.
