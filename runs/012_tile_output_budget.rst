012 Tile output budget of 700 ps
================================

The tile's output delay on ``res_valid``, ``res_data`` and ``scan_out`` went from 300 ps to 700 ps in
both modes and in the sign-off configuration, as the specification splits the path to the collector:
the top takes 700 ps for about 290 um of wire and the collector register's setup, and the tile keeps
300 ps for its register's clock-to-output and pin buffer. The tile was rebuilt through detailed
placement (``make tile-place``, commit eaded10). Timing is at SS with ideal clocks, as in run 006.

Every output comes from a register at the east pins, so the outputs meet the new budget with room.
The worst is the end of scan chain 1, whose last flop lies farther from its pin than the result flops:

.. code-block:: text

   Endpoint          Required  Actual   Slack
   scan_out[1]         270.0    182.8    87.2 (MET)
   scan_out[0]         270.0    173.7    96.3 (MET)
   res_data[14]        270.0    133.6   136.4 (MET)

The constraints also give synthesis its budgets, and synthesis answered the looser outputs with another
netlist: 17,241 cells (2,410.9 um2) where run 006 had 16,923 (2,385.6 um2), its estimate now met by 5 ps
where it had missed by 2. A copy of the constraints without the new driving-cell condition gave the
same netlist, so the budget alone moved it. Placement then drew the loop 34 ps worse. Its worst path
runs in lane 3 from the shift copy ``shift_q[0]``, whose buffer and inverter drive 36 mux bits, and no
output path takes part in it.

=======================  ====================  ====================
figure                   run 006 (300 ps)      700 ps
=======================  ====================  ====================
synthesized cells        16,923                17,241
setup WNS, placed        +20.9 ps              +17.6 ps
accumulator-loop slack   +60.8 ps              +26.8 ps
hold WNS, ideal clocks    -6.6 ps               -6.8 ps
placed cells, area       17,292, 2,626 um2     17,586, 2,649 um2
SLVT share               5.6%                  5.6%
=======================  ====================  ====================

The loop is closed again after the clock tree by repair at both corners (run 013).
