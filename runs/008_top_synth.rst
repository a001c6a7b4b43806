008 Top synthesis
=================

The synthesis of ``attn_top`` from the files of commit 973216e (``make top-synth``), with the sixteen tiles kept as instances of
``attn_tile`` and timed by the slow view of the placed 36-bit tile, and the SRAMs by the kit's typical-only
view, read after the cell libraries. The slow corner's LVT, RVT and SLVT libraries and the func
constraints are used, as for the tile.

.. code-block:: text

   Note: [FLOW-040] 13093 cells, 6796 of them registers, area 55551.7; the clock of 1000 ps is met
   with 1 ps to spare, by an estimate of the layout

=================  ==============
figure             value
=================  ==============
cells              13,069
cell area          2,526.7 um2
flops              6,796
clock gates        58
LVT / RVT / SLVT   0.1 / 99.8 / 0.1 %
=================  ==============

The area of the note counts the SRAMs and tiles; the top's own cells take 2,527 um2. Two thirds of
the flops are the result collector's (4,384: the 16-beat buffer, the capture register and the output
register), then the activation pass-through (1,026), the SRAM sequencer with the fill input register
(593), the four value registers (520) and the front end (213). The netlist
holds about half of the 28,000 cells planned, so the sizing limit of 42,000 is far off.

The first synthesis, of the RTL of commit 88fae1b, missed its clock at two input ports by ideal
timing: ``res_ready`` (450 ps budget) reached ``u_collector.select_q`` through nine levels, and
``fill_valid`` (500 ps) reached ``u_sram_seq.write_address_q`` through seven. Commit 6c18a83 registers
those decisions a cycle ahead in the RTL.

===========================================  ====================  ====================
worst path at synthesis (ideal clocks)       RTL of 88fae1b        RTL of 6c18a83
===========================================  ====================  ====================
``res_ready`` to ``u_collector.select_q``    -40.9 ps              met
``fill_valid`` to ``u_sram_seq.write_*``     -37.0 ps              met
worst slack                                  -40.9 ps              +35.6 ps
===========================================  ====================  ====================

The slack rests on the tile's view written from its placed database, before its clock tree, and on the
SRAM's typical-only view with a 10% derate, so it is an estimate.
