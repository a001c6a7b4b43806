035 Release 1.2: one make signoff from a clean checkout
======================================================

A fresh clone of commit 5dceb63, with an empty build folder, an empty HOME and no files beside the
checkout, ran ``make signoff SIGNOFF_ARGS=--record`` on 15 cores from 21:58 to 00:49 (2 h 51 min of wall
time). make built both levels from the RTL to GDS and hand-off views, ran the whole sign-off of
``attn_tile`` and ``attn_top``, and then the project's own checks and view checks. The command exited
with status 0. With no lock folder beside the clone, ``lock`` was not applicable. The tile's layout is
run 033's, byte for byte, and the top's final DEF equals that of trial E7 (run 034).

.. code-block:: text

   SIGNOFF PASS attn_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  electrical   13 of 13 items passed, 3170 s
   PASS  slack        36 of 36 items passed, 3172 s
   PASS  clocks       16 of 16 items passed, 5122 s
   PASS  power        4 of 4 items passed, 2926 s
   PASS  ir           2 of 2 items passed, 5725 s
   PASS  routing      6 of 6 items passed, 6067 s
   SIGNOFF PASS attn_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SCAN PASS: 9 chains of attn_top, 52680 flops, shifted end to end
   RESET PASS: every control output and the ring's registers known after both resets at their minimum length in 2 orders, STATUS 0010
   FLAT PASS: 2 modes at 2 corners, 16 block instances (parasitics: top extracted, block extracted; clocks propagated)
   CLOCKS PASS: tile within 30 ps of skew and 300 ps of insertion, flat within 50 ps of skew and 500 ps of insertion
   IR PASS: levels within their shares, 1.151% together
   power: OPEN tile: 8.280 mW over its target of 7.452 mW (0.9 x 8.280 mW), at 1.000 of the baseline
   POWER OPEN: the miss stands as power in signoff/pending
   checks: all 11 passed
   check-views: all 4 passed

``--record`` wrote runs/signoff.csv, which commit 42f39b1 holds. After the run,
``make check-views-same`` compared the build's views with those of release 1.1's clean build (run 030):
both levels' abstracts and the written constraints of both modes are equal (``SAME PASS``; 1,926 and
173 pins, 5,821, 5,819, 520 and 520 commands).

=====================================================  ================  ================  ================
figure (sign-off unless named)                         baseline (031)    run 033           run 035
=====================================================  ================  ================  ================
tile ``power_mw``, workload at TT                      8.280 mW          8.280 mW          8.280 mW
top's own power (``top_own_power_mw``)                 26.185 mW         20.173 mW         21.366 mW
top ``power_mw``                                       221.432 mW        215.438 mW        216.657 mW
tile setup at SS / hold at FF                          +43.7 / +10.6 ps  +41.8 / +10.6 ps  +41.8 / +10.6 ps
top setup at SS / hold at FF                           +42.9 / +19.0 ps  +39.9 / +6.9 ps   +35.5 / +12.9 ps
top port skew (sign-off ``clocks``)                    92.0 ps, fails    passes            35.9 ps
flat clk skew at SS (own check)                        105.6 ps          not run           37.6 ps
flat setup at SS / hold at FF, func (own check)                                            +27.2 / +9.6 ps
accumulator loop, all 16 instances: setup SS, hold FF                                      +32.0 / +26.1 ps
top static drop                                                          1.034%            1.036%
top placed cells / cell area                                             29,916 / 4,478.5  33,637 / 4,788.7
top SLVT share                                                                             0.13% (45 cells)
tile SLVT share / utilization                                                              4.75% / 61.14%
=====================================================  ================  ================  ================

The top's own power is 0.816 of the baseline and meets its target of 23.567 mW; it rose 1.19 mW from
run 033, with 440 port buffers (0.686 mW, 147 cells and 0.108 mW in the baseline) and 13,492 hold
buffers (3.067 mW, against 10,003 and 2.209 mW in run 033, since the stage's hold repair ran after the
SRAM trim). The tile's power is unchanged, and its target stays open in signoff/pending. Power by class
at the top, from ``flow/power_report.py`` on the two sign-off reports:

================  ==============  ==============  =========
class             baseline (031)  run 035         change
================  ==============  ==============  =========
clock network     2.827 mW        3.270 mW        +0.443
sequential        4.319 mW        5.070 mW        +0.751
combinational     19.039 mW       13.026 mW       -6.013
own logic, clock  26.185 mW       21.366 mW       -4.819
================  ==============  ==============  =========

The top's registers are clocked at 409.9 ps at SS on average (386.9 to 428.5 ps) and at 217.1 ps at FF
in the final stage's clock report, 18.9 and 8.2 ps earlier than in release 1.1; the tile's insertion is
164.4 ps at SS, as in release 1.1. The scan chains hold 6,575 to 6,579 flops on chains 0 to 7 and 63 on
chain 8.

The tile's release run then ran in the project's own checkout on commit 42f39b1 (the record), with
run 035's build folder, from 00:50 to 01:16; its lock and record checks passed:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Not run here: the top's release run (``signoff run signoff/attn_top.toml --release``).
