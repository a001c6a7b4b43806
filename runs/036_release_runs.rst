036 Release 1.2: release runs at both levels
===========================================

Commit dbee7e0 is the release commit of release 1.2. It differs from commit 5dceb63, which run 035 built
and signed off from a clean checkout, in documents, in the record of run 035 (runs/signoff.csv) and in
one make rule: the top's hand-off views now depend on the tile's view of their own corner, so that
``make top-views`` alone builds the tile's TT and FF models first. No flow script, constraint, RTL or
setting changed, so the layouts and views are run 035's.

Both release runs ran in the project's own checkout on commit dbee7e0, with run 035's build folder, one
after the other, each in an output folder of its own. Both passed, with the lock and the record of run
035 (runs/signoff.csv) included.

``signoff run signoff/attn_top.toml --release``, from 02:23 to 04:04 (101 min):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 543 s
   PASS  lvs          7 of 7 items passed, 1069 s
   PASS  drc          3 of 3 items passed, 2223 s
   PASS  power        4 of 4 items passed, 2936 s
   PASS  electrical   13 of 13 items passed, 3156 s
   PASS  slack        36 of 36 items passed, 3157 s
   PASS  clocks       16 of 16 items passed, 4733 s
   PASS  ir           2 of 2 items passed, 5756 s
   PASS  routing      6 of 6 items passed, 6006 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=4788.7 ... power_mw=216.66 period_ns=1 setup_slack_ns=0.0355 hold_slack_ns=0.012857 ... top_own_power_mw=21.366
   SIGNOFF PASS attn_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff run signoff/attn_tile.toml --release``, from 04:04 to 04:28 (24 min):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=2763.5 ... power_mw=8.2798 period_ns=1 setup_slack_ns=0.04183 hold_slack_ns=0.010621 ... tile_power_mw=8.2798
   SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every figure equals run 035's. The tile's power target stays open in signoff/pending under ``power``
(8.280 mW against 7.452 mW); the sign-off records the power as a goal without a bound, so the miss does
not hold back either verdict.

An earlier top release run on commit a176582 was cut off by the end of its session after 30 minutes,
with every check that had finished passed; it decided nothing and is not counted.
