014 Tile sign-off
=================

The routed tile of run 013 signed off with its own configuration (``signoff run signoff/attn_tile.toml
--record``), on the final DEF, the GDS streamed from it and the synthesized netlist. The tile is tested in
place by the top's bench, as ``u_tile_r0_c0`` and its fifteen copies. Three runs were needed. The last
whole run, on commit 37cc27f, ends:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 49 windows; --seed draws others
           note: 19334 markers lie in 9 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS attn_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Faults found on the way
-----------------------

A first look at timing, layout and the decks, before the committed design description existed, failed one
item: ``electrical: port_buffers: 1 ports meet logic with no buffer or pad between: score_valid``.
``score_valid`` is the one input that reaches logic rather than a register, since it is the enable of the
input registers' clock gate. The clock tree stage now puts a buffer at every such pin and keeps it from
later repair. The enable path had 202 ps of slack before the buffer, and routed setup went from +27.2 ps to +30.8 ps on the
new draw.

The first whole run failed the bench and every check that runs it, because the bench includes the top,
whose value buffers are SRAMs: ``Cannot find file containing module: 'fakeram_256x128' (a macro needs its
[[macro]] entry ...)``. The tile's configuration now names the kit's SRAM as a macro, and the bench passed
its 14 items. The same run failed ``design: files``, because the design description named a flow
configuration file that the project does not have. The description now names ``flow/tile/settings.tcl``.

======================  ===============  ===============
figure                  first whole run  last whole run
======================  ===============  ===============
verdict                 FAIL (7 checks)  PASS
setup slack, SS         +43.7 ps         +43.7 ps
setup slack, TT         +153.1 ps        +153.1 ps
setup slack, FF         +182.3 ps        +182.3 ps
hold slack, SS          +30.5 ps         +30.5 ps
hold slack, TT          +19.4 ps         +19.4 ps
hold slack, FF          +10.6 ps         +10.6 ps
accumulator loop, SS    +44.6 ps         +44.6 ps
accumulator loop, FF    +474.8 ps        +474.8 ps
clock latency at SS     163.3 ps         163.3 ps
clock skew              11.2 ps          11.2 ps
clock slew at typical   29.0 ps          29.0 ps
port skew               4.0 ps           4.0 ps
router violations, DRC  0, 0             0, 0
static drop             not run          0.12% (0.81 mV)
power, workload         not run          8.30 mW
mutants killed          not run          96.7%
======================  ===============  ===============

Sign-off's setup slack is 13 ps better than the router's own reading on extracted wires (+30.8 ps), and its
hold slack at FF is the same (+10.6 against +11.0 ps). The worst setup path at SS is the normalizer's
product register ``upper_q``; the loop's worst is lane 10, from the shift copy ``shift_q[0]`` to
``accumulator[26]``. The figures of the last run stand in ``runs/signoff.csv``, which the sign-off command
writes.

What is not covered
-------------------

The decks were run on 36 of the 49 windows of the die in the whole run, and on another draw of 36 afterwards
(``--only drc --seed 2``), which passed as well. The bench's changes committed after the last whole run started are not in its
figures. Hold at the top's flat timing, which can read a few picoseconds worse than the tile alone, is the
top's to check, with the tile's views from ``make tile-views``.
