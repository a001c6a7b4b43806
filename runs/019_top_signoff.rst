019 Top sign-off, whole run
===========================

The whole sign-off run of ``attn_top`` (``signoff run signoff/attn_top.toml``) on the routed top of run
015, with the configuration of commit d3fc298 and the tile's views and GDS of run 014. It ran for about
95 minutes with ten jobs and gave a verdict. Every check passed except ``record``, which this run was not
asked to write.

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 307 s
   PASS  equiv        6 of 6 items passed, 343 s
   PASS  bench        15 of 15 items passed, 376 s
   PASS  coverage     3 of 3 items passed, 463 s
   PASS  mutants      2 of 2 items passed, 911 s
           note: survivor 95 (control): rtl/attn_tile.sv:58: u_tile_r2_c2.rst_n_q stuck at 1 as the condition of 'if (!rst_n_q) begin', in the logic of u_tile_r2_c2.last_valid
   PASS  slack        36 of 36 items passed, 2076 s
   PASS  clocks       16 of 16 items passed, 3863 s
   PASS  ir           2 of 2 items passed, 4592 s
   PASS  macros       11 of 11 items passed, 4675 s
   PASS  routing      6 of 6 items passed, 5189 s
   PASS  drc          3 of 3 items passed, 5695 s
           note: the deck ran on 310 of the die's 1548 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for attn_top: run once with --record, and commit it
   SIGNOFF FAIL attn_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The routing check, which had not reported in run 016, confirmed the router's markers window by window
and found none that stands. The equivalence and RTL checks pass with the tiles' scan inputs held at the
RTL's 0 (commit b9d76a8).

==========================  ==========  ==========  =================
figure, ``func`` mode       SS          TT          FF
==========================  ==========  ==========  =================
setup slack                 +33.5 ps    +143.8 ps   +178.5 ps
hold slack                  +39.6 ps    +30.0 ps    +15.0 ps
mean register clock         374.0 ps    283.5 ps    233.5 ps
==========================  ==========  ==========  =================

Clock skew at sign-off is 62.2 ps, and port skew 37.7 ps. Static drop is 1.04% against the top's 2.0%,
power 220.7 mW on the workload, of which 195.5 mW is the SRAMs' and the tiles' figures. The worst setup
path runs from ``res_ready`` to the enable of a result entry's clock gate. Shift mode has more than 820 ps
of setup and the same hold as ``func``.

The surviving control mutant leaves ``last_valid`` of one tile without its reset. During reset the
valid pipeline ahead of it is cleared, so ``last_valid`` is 0 by the fourth edge. The units that it
starts, the reciprocal and the normalizer, are in reset over those edges too, and the specification's
minimum reset is 8 cycles. The mutant is judged equivalent under that reset by reasoning, not by proof.
