011 Top checks before routing
=============================

The sign-off checks that the placed top of run 009 can already answer, with the committed
configuration and design description: the early run (``make top-early``, which CI now runs) and the
logic and layout checks that read the placed DEF, with ``--only``. Before the design description was
committed, the same checks ran on a stand-in for it in the build folder, and found the faults below.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed   note: only taps were judged ... 29492 of 29492 cells
   PASS  constrained  19 of 19 items passed note: timed by set_max_delay alone, with no port budget:
                                               ring_rst_n, rst_n
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF PARTIAL attn_top

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed   note: cells inside attn_tile are not counted
   PASS  structure    7 of 7 items passed   note: latches that are listed: 32
   PASS  crossings    7 of 7 items passed   note: mode shift only shifts scan chains, and was not searched
   PASS  grid         7 of 7 items passed
   PASS  macros       11 of 11 items passed
   figures: synth_cells=13079 die_area_um2=1.4852e+05 core_area_um2=1.4686e+05 cell_area_um2=4858.4

The first early runs failed sdc twice. The shift mode's port delays had no budget in the limits, which
bind func alone, and the scan ports, stitched after placement, had none in func; the configuration now
gives shift the functional budgets and the scan ports 300 ps in func. The first crossings run failed a
shift-mode entry for the two resets that nothing could take, since a mode that only shifts is not
searched, and the first structure run found the two stitching faults of run 009.

Each crossing that the interface defines has its entry and passed as a synchronizer: the four STATUS
levels and the two clear acknowledges into ring_clk, the two clear requests into clk, and each reset
into its own synchronizer. The 32 lock-up latches are the only latches, and are listed.

``make top-check-floorplan`` passes on the same DEF, and fails on each of its three broken copies on the
target that the copy breaks (``make test-check-floorplan-top``). Slack, clocks, electrical limits,
routing, power, drop and the decks need the clock tree and routing, which the top's flow does not build
yet. The function checks (lock, design, bench) are the testbench's and run in CI apart.
