043 Release 1.3: the release runs of both levels
================================================

``make signoff SIGNOFF_ARGS=--release`` ran on commit d8d4d42 in a clean clone with an empty build folder,
from 02:26 to 04:01. It rebuilt both levels from synthesis; the tile's ``11_eco.def`` (sha256
``efd57a00...``) and the top's ``13_eco_timing.def`` (``0114c071...``) equal run 042's, and so does every
sign-off figure that the record holds (run 042 wrote it).

.. code-block:: text

   SIGNOFF PASS attn_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS attn_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       18 of 18 items passed    (attn_tile)
   PASS  record       19 of 19 items passed    (attn_top)
   SCAN PASS: 2 chains of attn_tile, 2867 flops, shifted end to end
   SCAN PASS: 9 chains of attn_top, 52680 flops, shifted end to end
   RESET PASS: every control output and the ring's registers known after both resets at their minimum length in 2 orders at the 0.952 ns clk, STATUS 0010
   FLAT PASS: 2 modes at 2 corners, 16 block instances with lanes and row_sum loops (parasitics: top extracted, block extracted; clocks propagated)
   UTILIZATION PASS: tile_start 58.17% of the free core area (58 +- 1%)
   SLVT PASS: every level at most 28% SLVT cells
   CLOCKS PASS: tile within 30 ps of skew and 300 ps of insertion, flat within 50 ps of skew and 500 ps of insertion
   LATENCY PASS: 38 cycles at worst in the 9 of 12 runs that measure it, every run passed, at most 48
   OUTLINE PASS: tile 69.39 x 69.39 um, top 422.17 x 351.81 um, channels 11.97 to 11.99 um
   IR PASS: levels within their shares, 1.217% together
   check-views: all 4 passed
   EXIT 0

At a release the top's extra bench (``fill_after_reset``) does not count, and the mutant scores are those
of each design's own bench: the top's control draw reads 95% (19 of 20) by its own bench, as in run 042.
The tile runs ``fill_after_reset`` as its twelfth run, and passed it.

Figures: tile setup +36.5 ps at SS and hold +9.9 ps at FF, top +47.6 ps and +20.1 ps, flat skew 39.7 ps,
power 8.713 mW a tile and 230.42 mW the top, as in run 042.

After the run, release 1.2's views were rebuilt with ``make views`` from its release commit, dbee7e0, in
a clean clone (3 min 30 s), and ``make check-views-same OTHER_PERIOD_PS=1000=952`` compared this run's
views with them:

.. code-block:: text

   same: tile abstract attn_tile 69.39 x 69.39 um, 173 pins against 173
   same: top abstract attn_top 422.172 x 351.81 um, 1926 pins against 1926
   same: tile_func constraints, 520 commands against 520, 340 with a reference register, 1 of the old at the new period
   same: top_func constraints, 5787 commands against 5787, 3838 with a reference register, 5 of the old at the new period
   same: tile_shift constraints, 520 commands against 520, 340 with a reference register, 0 of the old at the new period
   same: top_shift constraints, 5785 commands against 5785, 3838 with a reference register, 4 of the old at the new period
   SAME PASS: abstracts and constraints equal those of the other build
