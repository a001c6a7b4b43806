009 Top placement
=================

The top from the netlist of run 008 to detailed placement (``make top-place top-picture``), from the
files of commit 973216e and against the
tile's hand-off views from its final routed stage (69.39 um square, its clock tree inside the model).
Timing is at the slow corner with 5% derates, 30 ps of setup uncertainty, ideal clocks at the top and
wires estimated from the placement.

The floorplan takes its height from the four SRAM pairs stacked (4 x 84 um with 2.7 um gaps and
margins) and its width from the aspect ratio: a 422.172 x 351.810 um die. The 4 x 4 array has channels
of 11.988 um between grid columns and 11.88 um between grid rows and leaves a collector strip of
28.7 um at the east edge. The activation bus pins stand in bit order at a pitch of 0.576 um under and
over the array, its two register stages are rows in the strips south and north of the array, and each
scan chain's ports sit on the west edge at the height of its grid row.

=======================  ================  ==============  ==================
figure                   global placement  scan stitching  detailed placement
=======================  ================  ==============  ==================
setup WNS                +31.6 ps          +21.0 ps        +98.5 ps
setup TNS                0                 0               0
hold WNS                 -6.1 ps           -6.1 ps         -6.0 ps
=======================  ================  ==============  ==================

After detailed placement the top holds 31,370 cells (4,984 um2, SLVT 2.7%) and 18,312 taps: 9.4% of
the core that the macros leave free, 63.9% with the macros. 18,267 of the cells are buffers on the long
nets of the value distribution, the activation bus, the results and the fill link. A trial global
route has no overflow (M5 to M7 at 7 to 9%), and its tightest spot, at 102%, is the mouth of a channel
between tile columns into the north strip, where the activation bus's repeaters gather. Its slack is
+89.1 ps.

.. code-block:: text

   score_row_end (in, 350 ps) -> score_ready (out, 350 ps)                           slack  +98.5
   u_act_pass.g_group[2].data_1_q[47] -> data_2_q[47], south row to north row        slack  +98.9
   score_row_end (in) -> u_sram_seq.word_available_q/D                               slack +112.2
   u_rst_sync.sync -> act_out_valid (out, 400 ps)                                    slack +123.0
   u_value_dist_2.value_q[105] -> u_tile_r3_c2/value_data[105], the farthest tile    slack +125.3
   worst out of a tile (scan_out into its lock-up latch)                             slack +300.8

Every path within 30 ps of the worst starts or ends at a port or crosses the die: the combinational
``score_row_end`` to ``score_ready`` path that the interface allows, the 320 um of the activation bus
between its rows, and the value words on their way to the far tile column. No register-to-register
path inside one unit is among them.

Four faults were found and fixed on the way, each in a run of the same flow:

=====================================================  ===================  ===================
fault                                                  before               after
=====================================================  ===================  ===================
scan ports at the top of the west edge: chain 0 ran    -48.2 ps at          ports at their grid
300 um to ``u_tile_r0_c0/scan_in[0]`` through nine     scan stitching       row, met
BUFx2 against a 300 ps budget
activation stages left to timing alone: bit 38's       +64.2 ps (its        rows in the strips,
second stage 250 um from its pin, 13 repeaters         ``act_out_data``)    +98.9 ps
no setup repair after global placement: the            -107.1 ps at         repair between two
``score_row_end`` cone into the SRAM sequencer         global placement     legalizations, met
SRAM channel density cap over the channel's taps       DPL-0033             cap lifted before
                                                                            legalization
=====================================================  ===================  ===================

Sign-off's structure check found the buffers that had held each scan output low still driving a net
named after the port, and a lock-up latch whose output net had the latch's own name; the stitch now
removes the ties and their buffers and names the latch nets apart. The stitch stage's repair had not
been given the barred cells and used four HB1xp67; it now is.

The nine chains hold 842 or 843 top flops each on clk, with one chain of each of the four tiles of
their grid row and a lock-up latch behind each tile, and 58 flops on ring_clk; none ends on a
synchronizer's first stage, and ``make top-check-floorplan`` traces them all. Timing-driven placement puts
the result collector in the east strip, the value registers between SRAM c+4 and the array, the SRAM
sequencer in the SRAM channel and the front end and ring node in the input column
(``009_top_place_units.png``: front end red, ring node orange, SRAM sequencer yellow, value registers
green, activation stages cyan and blue, collector magenta, tiles brown, SRAMs grey;
``009_top_place.png`` is the layout as drawn).

In shift mode the placed top meets setup. The hold misses of both modes are input ports under a 0 ps
minimum delay before any clock tree. The top's clock is ideal while the tile's view holds its own tree,
so the slack at the tile pins holds only once the top's tree is balanced to the tiles' insertion delay.
