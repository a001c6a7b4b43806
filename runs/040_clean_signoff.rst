040 Release 1.3: one make signoff from a clean checkout
=======================================================

A fresh clone of commit 54bbe0e, with an empty build folder, an empty HOME and no files beside the
checkout, ran ``make signoff SIGNOFF_ARGS=--record`` on 15 cores from 09:40 to 12:29 (2 h 49 min), and exited with status 2. make built
both levels from the RTL to GDS and hand-off views, ran the whole sign-off of ``attn_tile`` and
``attn_top``, and then the project's own checks and view checks. With no lock folder beside the clone,
``lock`` was not applicable. Both levels' final DEFs, the top's abstract and the tile's timing views are
byte for byte those of trial c2 of run 039. The log's first two lines come from a start that was stopped
during the tile's synthesis and begun again.

.. code-block:: text

   SIGNOFF FAIL attn_tile (not signed off): 20 passed; failed: record; open: bench, coverage, mutants, power, ir, goals; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL attn_top (not signed off): 20 passed; failed: gatesim, levels, goals, record; open: bench, coverage, mutants, power, ir; not applicable: lock, frozen, antenna, rebuilt, faults

Every layout check passed at both levels: placement, grid, parasitics, electrical (13 of 13), slack (30
and 36 items), corners, clocks, constraints, exceptions, crossings, drc, lvs, routing and equivalence.
What failed or stands open comes from the locked bench at 952 ps (runs 039 and this run):

- ``bench``, ``coverage``, ``mutants``, ``power`` and ``ir`` at both levels, and the power and throughput
  goals: the workload run misses its slow-fabric rate (982.5 against 984.6 +- 2 keys per 1,000 cycles),
  and the power and drop checks take their activity from that run. They were open under the pending
  rows of commit 54bbe0e.
- ``gatesim`` at the top: the ``reset_seen`` run reads STATUS 0x001b where the bench expects 0x0013,
  with the power-up state of seed 1, on both netlists and on the RTL. A copy of the bench with probes
  (outside the repository) shows ROW_IN_FLIGHT clearing at 10,099.3 ns, the bench's traffic drained at
  10,103.6 ns and the synchronizer's output clearing at 10,118.7 ns, after the read had sampled STATUS.
  The interface allows that flag 2 to 3 ring cycles to reach STATUS, so the read races its synchronizer.
  It passes with seeds 2 and 3, with all ones, and with seed 1 at 1.0 ns. The row was added to
  signoff/pending after this run (commit 84bfa70).
- ``record`` at both levels: the pending row for the record's measured figures had nothing under it in a
  recording run, and left signoff/pending after this run. ``--record`` wrote the figures that were
  measured to the clone's runs/signoff.csv, which is committed with this record.
- ``levels`` at the top, because the tile's report said FAIL on that record row.
- The throughput goal of the top was not measured, and was listed after this run (commit e8ca3f2).

=========================================  =====================  =====================
figure (sign-off unless named)             release 1.2 (035)      release 1.3 (040)
=========================================  =====================  =====================
period                                     1.000 ns               0.952 ns
tile setup at SS / hold at FF              +41.8 / +10.6 ps       +36.5 / +9.9 ps
top setup at SS / hold at FF               +35.5 / +12.9 ps       +33.5 / +11.1 ps
top port skew                              35.9 ps                18.7 ps
tile clock insertion at SS (flow)          164.4 ps               178.6 ps
top register insertion at SS (flow)        409.9 ps               427.8 ps
placed top cells                           33,637                 43,098
top cell area                              4,788.7 um2            5,765.5 um2
cells of all levels                                               289,975
tile synthesized cells / placed cells      17,241 / 18,475        17,309 / 18,581
result latency                             38 cycles              38 cycles
power, static drop                         216.66 mW, 1.151%      not measured
=========================================  =====================  =====================

The own checks then ran on the routed views. Nine of ten passed, and the drop check failed because the
sign-off measured no drop. The view checks passed.

.. code-block:: text

   SCAN PASS: 9 chains of attn_top, 52680 flops, shifted end to end
   RESET PASS: every control output and the ring's registers known after both resets at their minimum length in 2 orders, STATUS 0010
   FLAT PASS: 2 modes at 2 corners, 16 block instances (parasitics: top extracted, block extracted; clocks propagated)
   UTILIZATION PASS: tile_start 58.17% of the free core area (58 +- 1%)
   SLVT PASS: every level at most 28% SLVT cells
   CLOCKS PASS: tile within 30 ps of skew and 300 ps of insertion, flat within 50 ps of skew and 500 ps of insertion
   LATENCY PASS: 38 cycles in 8 runs, at most 48
   OUTLINE PASS: tile 69.39 x 69.39 um, top 422.17 x 351.81 um, channels 11.97 to 11.99 um
   ir: build/signoff/attn_tile/report.json: no ir_drop_pct figure; the ir check has not run at this level
   IR FAIL: input missing or unreadable
   checks failed: check-ir
   check-views: all 4 passed

Flat timing reads +24.6 ps of setup at SS and +1.9 ps of hold at FF in both modes (``res_valid``), the
accumulator loop +37.2 ps of setup at SS and +27.5 ps of hold at FF in every instance, the skew across
the hierarchy 37.3 ps and the tile's own 11.0 ps. The tile starts at 58.17% and ends at 61.24%; the
SLVT shares are 5.98% in the tile and 2.98% at the top. After the run, ``make check-views-same
OTHER_PERIOD_PS=1000=952`` against release 1.2's clean build (run 037) passed: both abstracts (173 and
1,926 pins) and the written constraints of both modes are equal, with ``clk``'s period and the eight
one-period bounds read at 952 ps.

The routed top is that of trial c2, whose picture is in run 039. Not run: the release runs, which need a
signed-off candidate, and a rebuild of release 1.2 from its commit.
