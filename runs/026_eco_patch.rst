026 Functional patch of release 1.1: which endpoints change
===========================================================

The release 1.1 RTL (eco/rtl.patch) was synthesized with the top's own script and settings, and
``flow/eco/cone_patch.py`` compared every endpoint of the new netlist (register data and clock-gate
enables, macro inputs, output ports) with that of release 1.0's synthesized netlist, to find the cones
that the ECO must copy into the frozen layout. Leaves are matched by name: register outputs, macro
outputs, ports and constants.

The first comparison was structural: the cone's cells with drive strength and threshold voltage taken
off, buffers taken as wires, and the inputs of symmetric gates sorted. It found 276 of 11,209 endpoints
changed, 172 of them in the collector and 59 in the SRAM sequencer, where the change touches only the
sequencer's clear logic. Synthesis had mapped the same logic differently once the netlist around it
changed. A patch of that size is not an ECO, so the comparison was given a second step: an endpoint
whose cone differs in structure is simulated on 4,096 random patterns, with the same random word for
each leaf in both netlists and the cells' functions read from the kit's Liberty. Only an endpoint whose
value differs in some pattern is taken as changed. The frozen layout's own netlist is not compared,
because the flow's repair has restructured some of its cones; it gives only the nets that the patch
joins and the old cones to sweep. Sign-off's equivalence check then proves the patched layout equal to
the new netlist (run 029), so a difference that the patterns missed would fail there.

.. code-block:: text

   synthesis of attn_top, release 1.1: cells 13094 (release 1.0: 13080)
   endpoints: 2 changed, 12 added, 0 removed, 274 restructured by synthesis with the same function
   registers added: 12, removed: 0
   gates copied: 50, old cone gates to sweep: 34
   changed u_ring_node.out_data_q[0]$_DFF_P_/D
   changed u_ring_node.out_data_q[4]$_DFF_P_/D

The two changed endpoints are the ring node's read-data bits 0 and 4 (REVISION and STATUS[4]). The twelve
new registers are the reset-seen flag, its three-bit hold count, the third clear request with its two
synchronizers and its edge register, and the flag's status synchronizer. The comparison of the frozen
layout's netlist with its own synthesized netlist, used as a check of the structural step, found 11
data endpoints restructured by the flow's repair and the 43 scan inputs and outputs that the stitch adds.

=========================================  ==================  ==================
figure                                     structural only     with simulation
=========================================  ==================  ==================
endpoints changed                          276                 2
registers added                            12                  12
gates copied into the layout               1,694               50
=========================================  ==================  ==================
