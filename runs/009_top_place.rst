009 Top placement
=================

The top from the netlist of run 008 to detailed placement (``make top-place top-picture``), from the
files of commit b1371ab and against the tile's hand-off views from its final routed stage (69.39 um
square, its clock tree inside the model). Timing is at the slow corner with 5% derates, 30 ps of setup
uncertainty, ideal clocks at the top and wires estimated from the placement.

The floorplan takes its height from the four SRAM pairs stacked (4 x 84 um with 2.7 um gaps and
margins) and its width from the aspect ratio: a 422.172 x 351.810 um die. The 4 x 4 array has channels
of 11.988 um between grid columns and 11.88 um between grid rows and leaves a collector strip of
28.7 um at the east edge. The activation bus pins stand in bit order at a pitch of 0.576 um under and
over the array, its two register stages are rows in the channels between grid rows 0 and 1 and
between rows 2 and 3, and each scan chain's ports sit on the west edge at the height of its grid row.

=======================  ================  ==============  ==================
figure                   global placement  scan stitching  detailed placement
=======================  ================  ==============  ==================
setup WNS                +89.5 ps          +75.6 ps        +122.6 ps
setup TNS                0                 0               0
hold WNS                 -6.3 ps           -6.3 ps         -6.3 ps
=======================  ================  ==============  ==================

After detailed placement the top holds 29,492 cells (4,858 um2, SLVT 2.2%) and 18,312 taps: 9.2% of
the core that the macros leave free, 63.8% with the macros. 16,390 of the cells are buffers on the long
nets of the value distribution, the activation bus, the results and the fill link. A trial global
route has no overflow (M5 to M7 at 6 to 9%), and its tightest spot, at 99%, is in the first activation
row between tiles r2_c0 and r3_c0. Its slack is +126.3 ps.

.. code-block:: text

   res_ready (in, 450 ps) -> u_collector.stored_count_q[3]/D                         slack +122.6
   u_rst_sync.sync -> act_out_valid (out, 400 ps)                                    slack +125.6
   fill_valid (in, 500 ps) -> u_sram_seq.state_q[0][0]/D                             slack +131.4
   fill_last (in, 500 ps) -> u_sram_seq.write_target_q[0]/D                          slack +132.1
   u_rst_sync.sync -> res_valid (out, 450 ps)                                        slack +136.0
   u_value_dist_0.value_q -> u_tile_r3_c0/value_data[16], the farthest tile          slack +150.5
   activation bus, first row to second row                                           slack +323.8
   worst out of a tile (scan_out into its lock-up latch)                             slack +300.7

The paths with least slack are those between a port and the far side of the die: the result
handshake, which reaches the front end and the collector's counts, the fill link's decisions in the SRAM
sequencer, and the synchronized reset, which gates every port's handshake. No register-to-register
path inside one unit is among them.

Five faults were found and fixed on the way, each in a run of the same flow. The clean build is a fresh
clone of the repository, whose tile, rebuilt from the committed files, placed a little differently:

=====================================================  ===================  ===================
fault                                                  before               after
=====================================================  ===================  ===================
scan ports at the top of the west edge: chain 0 ran    -48.2 ps at          ports at their grid
300 um to ``u_tile_r0_c0/scan_in[0]`` through nine     scan stitching       row, met
BUFx2 against a 300 ps budget
activation stages left to timing alone: bit 38's       +64.2 ps (its        rows in the channels,
second stage 250 um from its pin, 13 repeaters         ``act_out_data``)    +122.6 ps
rows in the strips by the south and north edges: a     +98.9 ps, and        rows in the channels,
middle segment of 320 um                               -3.7 ps in a clean   +110.9 ps in a clean
                                                       build                build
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
