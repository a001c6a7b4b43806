034 Closure of the release 1.2 top: electrical, pins and the skew across the hierarchy
=====================================================================================

Run 033 left the top failing the electrical check, and the skew across the hierarchy at 51.4 ps against
50 ps. This run mends both and finds a third fault: the rebuilt top had moved its pins. Each trial is a
whole build of both levels from synthesis in a build folder of its own, on the flow named beside it;
the tile is the same in every trial (its final DEF and its SS view are byte for byte those of run 033).
The top was judged with ``signoff run signoff/attn_top.toml --only electrical`` in an output folder of its
own, with ``make check-clocks`` (the skew across the hierarchy at SS, the mean of early and late arrival,
with the SRAMs' clock pins among the registers) and with ``make check-views-same`` against the views of
release 1.1's clean build (run 030). The flow's figures are the final stage's, at SS for setup and at FF
for hold.

========  ========================================================  =====================  ===========  =================
trial     flow                                                      electrical             flat skew    setup / hold
========  ========================================================  =====================  ===========  =================
E1        port buffers and scan-enable repair (commit 4cbd26d)      PASS, 13 of 13         53.5 ps      +5.5 / +15.3 ps
E2        E1, leaf buffers of the latest registers grown at CTS     not run                not run      dropped
E3        E1, the same on the routed tree                           not run                not run      dropped
E4        E1, pins from release 1.1's abstract (commit 697c4de)     PASS, 13 of 13         61.0 ps      +35.6 / +11.7 ps
E5        E4, each SRAM buffer's feed and size chosen together      not run                62.3 ps      not judged
E6        E5, feeds no further than 150 um                          not run                60.1 ps      not judged
E7        E4, SRAM clocks trimmed on the routed tree (5dceb63)      not run                37.6 ps      +35.6 / +15.4 ps
========  ========================================================  =====================  ===========  =================

Electrical
----------

Run 033 failed on the scan-enable tree (40 SE pins at 402 ps against 320 ps) and on three ports without a
buffer (``act_in_valid``, ``res_valid``, ``ring_out_valid``). In trial C11's final layout (run 032) those
ports meet two AND2 cells named by the router's logic remapping and a NOR2: power recovery had folded
the repeaters that stood at the ports into the logic behind them, where the baseline kept them. The flow gave only inputs that reach logic a
buffer of their own, before recovery. The scan-enable nets carry no slew in the timer, because the port
is held by case analysis in both modes, so recovery may shrink their buffers freely; sign-off judges
them all the same.

Commit 4cbd26d keeps, at every switching port other than the clocks, the repeaters that it meets set
dont_touch, and gives any other port a buffer of its own, outputs too (E1: 422 buffers added, 1,500 ports
keep their repeaters). After recovery at the clock tree and global route stages, the scan-enable tree is
repaired with the port free and the constraints read again, and the final stage counts its limits among
its misses. E1's electrical check passed 13 of 13 items in 1,737 s; E4's passed 13 of 13 in 1,556 s.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1556 s
           note: neither Liberty nor the SDC limits fanout

Pins
----

``check-views-same`` (``checks/views.py same``) compares two builds' abstracts pin by pin (direction, use,
layer and shapes) with the macro and its size, and their written constraints of both modes command by
command, with the register that each port budget counts from compared by name only. On E1 the tile's
abstract and all four written constraint files equalled release 1.1's (5,821 and 5,819 commands at the
top, 520 and 520 at the tile), but 876 pins of the top's abstract differed: ``clk`` at y = 166.272 um
against 176.064 um, ``fill_data[0]`` at x = 56.832 um against 37.056 um. The baseline of run 031 differs
the same way. The top's floorplan placed the pins by interface edge with the pin placer, whose choice
within each edge follows the netlist, so a rebuilt netlist moved them; release 1.1 had kept release 1.0's
routed pins through its ECO.

Commit 697c4de places every pin from a table, ``flow/top/pins.tcl``, which ``flow/top/pin_table.py``
wrote from release 1.1's routed abstract (the build of commit 103333c, run 030); the floorplan stops on a
pin that the table lacks or names wrongly and on another die size. On E4:

.. code-block:: text

   same: tile abstract attn_tile 69.39 x 69.39 um, 173 pins against 173
   same: top abstract attn_top 422.172 x 351.81 um, 1926 pins against 1926
   same: top_func constraints, 5821 commands against 5821, 3838 with a reference register
   same: top_shift constraints, 5819 commands against 5819, 3838 with a reference register
   SAME PASS: abstracts and constraints equal those of the other build

The check was seen to fail on a copy of the top's abstract with ``act_out_data[0]`` moved (``SAME FAIL: 1
differences``), and on missing inputs.

The skew across the hierarchy
-----------------------------

E1 read 53.5 ps: the top's registers spread from 375.0 ps (activation group 3, first stage) to 428.5 ps
(group 4, second stage), around the tiles' 376.9 to 393.1 ps. Two ways of pulling in the latest
registers failed and were dropped. Growing the leaf buffer of each register within 8 ps of the latest at
the clock tree stage (E2) took the placement estimate of the top's spread from 73.6 to 71.0 ps, and a
second round made it 78.2 ps. Growing them on the routed tree (E3) made the latest arrival later, 460.3
to 468.1 ps in the flow's late figure, and was taken back: those leaves are late from the levels above
them, and a larger leaf buffer loads its parent.

With the pins fixed (E4), the registers spread only 37.6 ps (361.6 to 399.2 ps), but the SRAMs' clock
pins reached from 357.3 to 418.3 ps, and the skew was 61.0 ps. SRAMs 3 and 7 came 30 ps after the
registers: the flow chooses each SRAM buffer's feed at placement, and then the repair of long clock
nets put a buffer on the shared feed of SRAMs 3 and 7 (``wire11788``, 55 ps), which the choice had not
seen. Choosing feed and size together at placement (E5) and keeping the feed within 150 um of its driver
(E6) each moved the whole tree on the next build, to 62.3 and 60.1 ps, and were dropped.

Commit 5dceb63 trims the SRAM clocks on the routed tree instead. In the final stage each SRAM's clock
buffer, and a buffer that feeds only SRAM buffers, take the clock buffer sizes that bring the SRAMs'
late arrival at SS nearest the registers' median, judged on the extracted wires; the changes go into the
router's edit session with the stage's own repair, with every other cell locked. On E4's layout (E7):

.. code-block:: text

   SRAM clock trim: sram_clock_buffer_211782 BUFx16f_ASAP7_75t_L to BUFx4f_ASAP7_75t_L
   SRAM clock trim: sram_clock_buffer_611786 BUFx16f_ASAP7_75t_L to BUFx4f_ASAP7_75t_L
   SRAM clock trim: wire11788 BUFx6f_ASAP7_75t_R to BUFx12f_ASAP7_75t_L
   SRAM clock trim: sram_clock_buffer_311783 BUFx16f_ASAP7_75t_L to BUFx12f_ASAP7_75t_L
   SRAM clock trim: sram_clock_buffer_711787 BUFx16f_ASAP7_75t_L to BUFx12f_ASAP7_75t_L
   CLOCKS PASS: tile within 30 ps of skew and 300 ps of insertion, flat within 50 ps of skew and 500 ps of insertion
   FIGURE flat_clk_skew_ps 37.6

The SRAMs then lie between 375.1 and 393.6 ps, inside the registers' 361.6 to 399.2 ps. The edit session
routed with no violation, and the flow's hold at FF rose from +11.7 to +15.4 ps, because the stage's own
hold repair then ran. E7's electrical check was not run on its own; the whole sign-off of run 035 covers
that layout.

Not run on the trials: a whole sign-off, the power check, and the own checks other than clocks.
