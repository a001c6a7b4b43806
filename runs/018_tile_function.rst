018 Tile function sign-off on the current bench
===============================================

The bench gained the resets run after the tile's sign-off (run 014), so the function checks of
``attn_tile`` were run again on commit adfecd6 (``signoff run signoff/attn_tile.toml --only
lock,design,bench,coverage,mutants``). The layout checks were not rerun, since no tile file that they
read has changed.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        14 of 14 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 19 (all): rtl/attn_normalizer.sv:57: u_normalizer.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_normalizer.select_valid
   PASS  coverage     3 of 3 items passed

=========================  =========  =========
figure                     run 014    run 018
=========================  =========  =========
mutants, all               96.7%      96.7% (29 of 30)
mutants, control           100%       100% (20 of 20)
keys per 1,000 cycles      992        992
result latency             38         38
=========================  =========  =========

The resets run was extended (commit 24299d5) for a normalizer that loses its whole reset, but the
surviving mutant removes the reset from ``select_valid`` alone. During reset the lane counter is held at 0, so ``select_valid``
takes ``start``, which is the tile's ``last_valid[10]``. That register is cleared at the first edge of
reset, so ``select_valid`` is 0 from the second edge on, exactly as in the design. A reset of two
cycles or more therefore leaves no trace of the mutant, and the specification's minimum is 8 cycles.
Only a shorter reset, which the specification does not define, could show it. The mutant is judged
equivalent under that reset by this reasoning, not by a proof.
