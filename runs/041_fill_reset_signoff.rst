041 Release 1.3: the fill beat in cycle 0, the mended bench and checks, and a new run of the top
================================================================================================

The SRAM sequencer registers a cycle ahead whether the next fill beat is written or dropped. Its drop
decision came out of reset at 0, while the reset state (no load open, buffer 0 UNCREDITED) calls for a
drop. A fill beat in cycle 0 after a compute reset was therefore neither written nor dropped, set no
FILL_DROPPED, and the load's later beats were taken as a new load once buffer 0 was FREE, so a key
could meet a value of a load that the interface drops. The decision now resets to 1 (commit b193221).
The sequencer's write target and the collector's output select, the other registers that hold a
decision for the next cycle, already reset to the reset state's decision.

The bench gained ``+test=fill_after_reset`` (beats in cycles 0, 20 and 21 after an 8-cycle reset, a
one-key row from cycle 24, a STATUS read, then a one-beat load in cycle 0 after a second reset). On the
previous sequencer it stops at its first check:

.. code-block:: text

   %Error: ... cycle 108: score beat 0 accepted without a closed word (buffer 0 state 2 word 0)
   cycle 172: STATUS 0018 after a load dropped from cycle 0, expected 0011        (error limit raised)
   cycle 9384: one-beat load in cycle 0: STATUS 0010, expected flags 0001

On the mended sequencer it passes and prints ``load from cycle 0 dropped: STATUS 0011``. It is the
tile's twelfth run; the top's design file already holds twelve runs, the most a bench may have (a
thirteenth fails the design check), so the top runs it as an extra bench, which counts for coverage and
mutants but not for the bench and gate-level checks of the top.

The bench's stimulus no longer follows the ratio of the two clocks: the ring's idle data draws from a
generator of its own, and the stimulus generator restarts from the seed when the test begins, since the
power-up's four ring edges took a ratio-dependent number of draws. The workload's slow-fabric rate, with
its window of 984.6 +- 2 unchanged, reads 983.9 at 952 ps and at 1.0 ns (982.5 and 983.9 before). The
``reset_seen`` run's read of 0x0013 now waits 3 ring cycles and one ``clk`` cycle after the last change
of a STATUS flag, and passes with every power-up state at both netlists.

Three own checks were mended: the latency check fails on a log that does not end in BENCH PASS and when
the logs are not one for each run (it read ``8 runs`` in run 040 while the top's bench has 12), the
four-state reset check runs ``clk`` at the design file's 952 ps, and flat timing times the row sum's
accumulator loop beside the lanes'. Each new bad input fails in ``make test-checks``.

Sign-off
--------

Both levels were built from an empty build folder in the project's checkout, the tile at 19:27 and the
top at 19:29 on the sequencer's fix (the tile's RTL and every flow script are those of run 040). After
the bench and check commits, ``make signoff SIGNOFF_ARGS=--record`` ran on commit 29cc6b6 from 22:22 to
23:48 and rebuilt nothing. The top's final DEF hashes to the same value in the sign-off's inputs and
after a later picture target redid the ECO stage with one thread (``fdf73507...``).

.. code-block:: text

   SIGNOFF PASS attn_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS attn_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   checks failed: check-scan-top check-clocks
   check-views: all 4 passed

The tile's layout is run 040's: its timing, utilization and insertion are unchanged. The top was
resynthesized with one flop's reset value changed, and its layout moved:

=========================================  =====================  =====================
figure (sign-off unless named)             run 040                run 041
=========================================  =====================  =====================
tile setup at SS / hold at FF              +36.5 / +9.9 ps        +36.5 / +9.9 ps
top setup at SS / hold at FF               +33.5 / +11.1 ps       +46.8 / +20.1 ps
top port skew                              18.7 ps                35.7 ps
flat setup at SS / hold at FF              +24.6 / +1.9 ps        +25.3 / +9.9 ps
loop, lanes, setup SS / hold FF            +37.2 / +27.5 ps       +37.2 / +27.5 ps
loop, row sum, setup SS / hold FF          not timed              +50.1 / +32.4 ps
flat clk skew at SS, own check (<= 50)     37.3 ps                53.9 ps, fails
top register insertion at SS / FF (flow)   427.8 / 228.0 ps       442.6 / 238.4 ps
placed top cells                           43,098                 46,466
SLVT share, tile / top                     5.98% / 2.98%          5.98% / 2.29%
bench cycles, keys per 1,000 cycles        17,507, not measured   15,424, 991
power at TT: tile, top, top's own          not measured           8.713, 230.41, 27.135 mW
static drop: tile, top, together           not measured           0.121%, 1.096%, 1.217%
coverage, mutants (tile; top)              open                   100%; 96.7% / 100%; 100% / 95%
=========================================  =====================  =====================

Power and energy
----------------

The power check takes the workload's activity (14,683.7 ns, 15,424 cycles, 14,597 keys accepted). The
top's 230.41 mW are 203.28 mW in the macros (sixteen tiles at 8.713 mW and eight SRAMs at their Liberty
power and 5 mW each) and 27.135 mW of its own. The energy is 219.3 pJ per cycle and 231.8 pJ per
accepted key (power times period times 1.0567 cycles per key). Release 1.2 read 216.66 mW at 1.0 ns,
216.7 pJ per cycle, on the locked bench's stimulus, whose key count its record does not give.

Against release 1.2 (run 035) the top's own power rose from 21.366 to 27.135 mW, by class from
``flow/power_report.py`` on this run's report and run 035's record:

================  =================  =================  =========
class             release 1.2 (035)  release 1.3 (041)  change
================  =================  =================  =========
clock network     3.270 mW           3.226 mW           -0.044
sequential        5.070 mW           4.526 mW           -0.544
combinational     13.026 mW          19.383 mW          +6.357
own logic, clock  21.366 mW          27.135 mW          +5.769
================  =================  =================  =========

The combinational rise is the crosstalk cures and the repair that follows them: 19,072 repair buffers
draw 15.780 mW. The tile rose from 8.280 to 8.713 mW (+5.2%), about the ratio of the clock rates.

Own checks
----------

.. code-block:: text

   SCAN PASS: 2 chains of attn_tile, 2867 flops, shifted end to end
   SCAN FAIL: 1 faults in 9 chains of attn_top
   RESET PASS: every control output and the ring's registers known after both resets at their minimum length in 2 orders at the 0.952 ns clk, STATUS 0010
   FLAT PASS: 2 modes at 2 corners, 16 block instances with lanes and row_sum loops (parasitics: top extracted, block extracted; clocks propagated)
   UTILIZATION PASS: tile_start 58.17% of the free core area (58 +- 1%)
   SLVT PASS: every level at most 28% SLVT cells
   CLOCKS FAIL: flat clk: skew 53.9 ps over 50 ps
   LATENCY PASS: 38 cycles at worst in the 9 of 12 runs that measure it, every run passed, at most 48
   OUTLINE PASS: tile 69.39 x 69.39 um, top 422.17 x 351.81 um, channels 11.97 to 11.99 um
   IR PASS: levels within their shares, 1.217% together

The top's scan chains shifted end to end, and the one fault was ``scan_flops_without_scan_en 103``: the
check traced each SE pin back to ``scan_en`` through at most 64 buffers, and the repair steps put 70 in
series before some activation-bus flops. The trace now follows buffers until it meets a net twice
(commit 847b705), and the same check on the same netlist then passed (``SCAN PASS: 9 chains of
attn_top, 52680 flops``, ``scan_flops_without_scan_en 0``); a flop with SE tied low still fails it.

The flat skew misses its 50 ps by 3.9 ps. The earliest registers are the tiles' at 365.5 ps (tile r3 c1)
and the latest the top's on a few gated leaves: the front end's row-3 stage-2 register at 409 to
419.5 ps and the activation bus's group 3 at up to 412 ps, while the top's other registers lie below
409 ps. These leaves came out later in this placement; no trim was tried in this run.

Not done: a layout change for the skew, the release runs, and a run from a clean clone (this run used
the project's checkout, with the build folder started empty this session).
