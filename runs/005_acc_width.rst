005 Accumulator width from the cell counts
==========================================

ACC_WIDTH is the sizing parameter of ``attn_tile``, legal from 28 to 36. The tile was synthesized at
every width from commit 7f73ec4, against the slow corner's LVT, RVT and SLVT libraries, with the func
constraints as committed (setup uncertainty 30 ps) and again with 150 ps of setup uncertainty to see
what a margin for placement costs.

=====  ==============  ==================  =======================
width  cells, 30 ps    cells, 150 ps       area um2, 30 / 150 ps
=====  ==============  ==================  =======================
28     14,791          14,943              2,058 / 2,103
29     15,186          15,331
30     15,058          15,828
31     15,596          15,742
32     15,711          15,795              2,207 / 2,237
33     16,051          16,959
34     16,436          17,351
35     16,762          17,406
36     16,923          17,661              2,386 / 2,451
=====  ==============  ==================  =======================

The count grows by about 150 cells a bit, almost all of it in the sixteen lanes, the snapshot bank and
the normalizer's magnitude path. No width reaches the 26,000 cells that the statement of work plans
for a tile: the widest, 36, gives 16,923, which is the nearest, so ACC_WIDTH is set to 36. Nothing is
added to reach the planned size. The longest row that cannot overflow becomes 2^15 = 32,768 keys.

At 36 bits the loop has one more shifter level (six select bits) and a 36-bit add. Synthesis estimated
the loop at 754 ps with the 150 ps margin at 32 bits and met the margin run's estimate at all nine
widths, so the width is not expected to cost the clock; run 006 onwards are at 36 bits.

The planned total of about 430,000 placed cells (sixteen tiles of 26,000 and a top of 14,000) will not
be reached: at about 17,000 synthesized cells a tile, the sixteen tiles and the top come to about
285,000 synthesized cells before scan, clock trees and repair.
