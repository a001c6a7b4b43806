028 ECO layout of release 1.1
=============================

``make eco`` built the release 1.1 layout from release 1.0's final routed top (``build/attn_top/11_eco``,
rebuilt by ``make views`` from an empty build folder at the commit of this record's series), with the
repair of run 027. The stage took about two minutes. The twelve new registers went in beside their
siblings of the same clock and took their clock leaves and scan-enable nets, and each was stitched into
its sibling's chain just ahead of it. The eight dead gates of the old read-data cones were swept. Five new
gates moved up to 6.7 um in legalization, because the rows beside the ring node are full; every start
cell stayed where it was. No new register input needed a hold buffer, and the repair found nothing to do
after routing.

.. code-block:: text

   new register u_ring_node.req_q\[2\]$_DFF_P_: clock, enable and chain of u_ring_node.req_q\[1\]$_DFF_P_
   new register u_sram_seq.reset_seen_q$_DFF_P_: clock, enable and chain of u_sram_seq.read_buffer_q$_DFF_P_
   swept 8 gates and 8 nets
   register inputs on patched nets: 40
   hold buffers inserted: 0, worst hold of the named inputs 18.4 ps
   [WARNING DPL-9537] On the routed layout 5 cell(s) moved over 12 rows, eco__19700_ by 6.7 um ...
   [INFO DRT-0199]   Number of violations = 0.
   changes: added 62 removed 8 resized 0 moved 0 rerouted 111
   eco_repair slow: setup wns 50.9 ps tns 0.0 ps, hold wns 41.3 ps
   eco_repair fast: setup wns 150.9 ps tns 0.0 ps, hold wns 17.4 ps

.. image:: 028_eco_cells.png
   :alt: the 62 added cells, highlighted, in the input column (ring node, lower left) and in the SRAM
         channel beside the sequencer (upper right)

The picture, written by ``make eco-picture``, shows the added cells in the input column beside the ring
node and in the SRAM channel beside the sequencer.

The first sign-off groups on this layout found 34 nets with partial parasitics, among them the clock
leaves that the new registers joined. The new cells had been created under their plain names, while the
database keeps the flattened names of release 1.0's cells with escaped brackets
(``u_ring_node.req_q\[1\]$_DFF_P_``), so the written netlist and the parasitics named the new pins two
ways. The patch now escapes the brackets of every new name, and the parasitics check passes. Before that
fix the same layout passed ``frozen`` (6 of 6, with the twelve new registers and eight swept gates
listed under ``except``), ``equiv`` against the release 1.1 netlist, ``rtl``, ``structure``,
``crossings``, ``placement``, ``lvs``, ``grid``, ``electrical``, ``slack`` and ``corners``.

===================================  ===================
figure                               release 1.1 ECO
===================================  ===================
cells added / removed                62 / 8
cells resized / moved                0 / 0
nets rerouted (stage / sign-off)     111 / 125
setup WNS, SS / FF, router           +50.9 / +150.9 ps
hold WNS, SS / FF, router            +41.3 / +17.4 ps
===================================  ===================

The router's setup figure is not compared with release 1.0's final stage (+42.8 ps). Both are led by
port paths, whose external delays the constraints count from the clock's mean arrival, and that
reference differs by 16 ps between the two sessions (``fill_valid`` arrives at 952.4 ps in release
1.0's report and at 936.2 ps in the ECO's). Sign-off's figures of both releases are compared in run 029.
