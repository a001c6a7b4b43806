023 Top clock distribution as an H-tree
=======================================

Run 020 left the skew across the hierarchy at 61.2 ps. The sixteen tile ``clk`` pins arrived over 42 ps,
because the builder clusters them like any other sinks, the top's registers spread over about 54 ps, and
the SRAM clock pins stood 25 to 50 ps after the registers around them. This run replaces the builder's
handling of the tile pins with a structure of placed buffers, and feeds the builder's register tree from
the trunk of that structure at the point that matches the tiles' register arrival.

The tile pins stand on the tiles' west edges in a regular grid, 81.378 um apart in x and 81.36 um in y.
A branch point between two grid columns falls in the middle of a tile, where no buffer can stand, so the
columns are joined along the middle horizontal channel and the pairs of pins within a column from the
vertical channel west of it. Every pin then sees the same five buffer levels below the trunk and 256 um
of wire. The derivation is in the clocking section of the specification. The stage was judged at the
clock tree, and the flow was then run to the ECO stage, views and the own checks in a trial folder from
the placed top of run 021 (commit 9a7c798).

.. code-block:: text

   H-tree: 17 buffers, root at 196.90 175.89, columns at 74.832 156.210 237.588 318.966,
           rows at 61.692 143.052 224.412 305.772
   tiles' registers at 440.2 ps (pins 266.2 ps), top registers' median 384.2 ps: register tree fed from htree_trunk_2
   7_clock_tree slow: tile clock pins 264.3 ps mean, 263.9 to 264.6 ps over 16 tiles
   11_eco slow: tile clock pins 241.6 ps mean, 239.6 to 243.8 ps over 16 tiles
   FIGURE flat_clk_skew_ps 48.5
   CLOCKS PASS: tile within 30 ps of skew and 300 ps of insertion, flat within 50 ps of skew and 500 ps of insertion

===================================  ================  ==================
figure                               run 020           run 023 (trial)
===================================  ================  ==================
tile clock pins, SS, router          219.4 to 261.3    239.6 to 243.8
register arrivals, SS, router        376.5 to 434.4    396.2 to 450.4
SRAM clock pins, SS, router          414.7 to 442.1    395.8 to 431.5
hold buffers of the ECO stage        2,256             1,899
setup WNS, SS, router                +20.9 ps          +42.8 ps
hold WNS, FF, router                 +17.1 ps          +17.4 ps
flat setup WNS, ``func``, SS         +19.8 ps          +30.8 ps
flat hold WNS, ``func``, FF          +11.0 ps          +11.0 ps
flat skew across the hierarchy       61.2 ps           48.5 ps
===================================  ================  ==================

The flat arrivals (mean of early and late, SS) place all tile registers between 378.7 and 393.9 ps, so
the sixteen tiles together span 15.2 ps, of which 11.1 ps is inside a tile. What is left of the skew is
the top's register tree itself: the collector spans 372.2 to 419.9 ps and the front end 371.5 to 414.0 ps.
The worst setup paths at SS are port paths (``fill_valid`` into the SRAM sequencer's state, +42.8 ps,
and ``score_row_end`` through to ``score_ready``, +43.1 ps). The class of run 021's worst path,
``res_ready`` into a result entry's clock-gate enable, now has +55.6 ps. The worst hold ends at FF are
scan-shift hops between activation registers (+17.4 ps).

The ECO stage's tree repair was also tried with a limit of 25 ps in place of 40. It narrowed the
router's register arrivals from 54 to 43 ps but left the flat skew at 48.9 ps, so the limit stays at
40 ps. The flat timing of the table was read on that variant, whose tree differs only in the repair's
limit. The trial is not the sign-off layout: the clean run of the whole design rebuilds it from the
committed scripts.
