001 Tile synthesis
==================

The first synthesis of ``attn_tile`` at ACC_WIDTH 32, from commit 6c18a83, against the slow corner's
LVT, RVT and SLVT libraries with the func constraints (``make tile-synth``).

.. code-block:: text

   Note: [FLOW-040] 15711 cells, 2694 of them registers, area 2207.2; the clock of 1000 ps is met
   with 0 ps to spare, by an estimate of the layout

=================  ==============
figure             value
=================  ==============
cells              15,711
area               2,207.2 um2
flops              2,694
clock gates        54
LVT / RVT / SLVT   18.6 / 80.3 / 1.1 %
=================  ==============

SLVT stays far under its cap of 28% because the leakiest twin of each cell is priced 30% larger than
its area, so that it is chosen only where a path needs it. Placement repair raises the share to 5.9%
(run 002).

The per-lane copies of the rescale shift and the clear flag survive: the netlist holds 16 x 5
``lane[*].u_lane.shift_q`` and 16 ``clear_q`` flops, and the row sum has its own five and one. Every
register keeps its name, so the equivalence check pairs them with the RTL.

The cell count is about 60% of the 26,000 cells that the statement of work plans for a tile, and the
area is 20% under the plan's 2,800 um2, so the core comes out smaller than the planned 70 um.
