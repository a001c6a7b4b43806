037 Release 1.2: make signoff from a clean checkout of the release commit
=======================================================================

A fresh clone of the release commit dbee7e0, with an empty build folder, an empty HOME and no files
beside the checkout, ran ``make signoff SIGNOFF_ARGS=--record`` on 15 cores from 04:32 to 06:52 (2 h 20
min of wall time). make built both levels from the RTL to GDS and hand-off views, ran the whole sign-off
of ``attn_tile`` and ``attn_top``, and then the project's own checks and view checks. The command exited
with status 0. With no lock folder beside the clone, ``lock`` was not applicable.

.. code-block:: text

   SIGNOFF PASS attn_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  clocks       16 of 16 items passed, 4385 s
   PASS  ir           2 of 2 items passed, 4852 s
   PASS  routing      6 of 6 items passed, 5027 s
   SIGNOFF PASS attn_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SCAN PASS: 9 chains of attn_top, 52680 flops, shifted end to end
   RESET PASS: every control output and the ring's registers known after both resets at their minimum length in 2 orders, STATUS 0010
   FLAT PASS: 2 modes at 2 corners, 16 block instances (parasitics: top extracted, block extracted; clocks propagated)
   FIGURE flat_loop_setup_SS_ps 32.0
   FIGURE flat_loop_hold_FF_ps 26.1
   FIGURE flat_clk_skew_ps 37.6
   IR PASS: levels within their shares, 1.151% together
   power: OPEN tile: 8.280 mW over its target of 7.452 mW (0.9 x 8.280 mW), at 1.000 of the baseline
   POWER OPEN: the miss stands as power in signoff/pending
   checks: all 11 passed
   check-views: all 4 passed

The record that the run wrote, runs/signoff.csv, equals the committed one, so every sign-off figure
equals run 035's. The routed DEF files of both levels (``11_eco.def``), both abstracts and the six
Liberty models are byte for byte those of run 035's build, on which the release runs of run 036 ran.
``make check-views-same`` against the views of release 1.1's clean build (run 030) then gave
``SAME PASS: abstracts and constraints equal those of the other build``.

So the clean ``make signoff`` and both release runs now stand on the same commit.
