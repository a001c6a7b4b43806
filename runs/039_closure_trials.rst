039 Release 1.3: closure of the top at 952 ps with the crosstalk cures on
=========================================================================

Each trial is a build of both levels, or of the top on the tile named, in a build folder of its own. The
flow's figures are the final stage's, at SS for setup and at FF for hold, with the spread of the top's
register clock arrivals at SS. Flat timing and the skew across the hierarchy are the own checks
(``make check-flat-timing``, ``make check-clocks``) on the trial's routed views.

.. list-table::
   :header-rows: 1
   :widths: 8 40 14 8 14 8

   * - trial
     - flow
     - top setup / hold
     - spread
     - flat setup / hold
     - flat skew
   * - b0
     - release 1.2's flow at 952 ps (run 038)
     - +12.6 / +17.6 ps
     - 48.5 ps
     - +13.3 / +9.2 ps
     - 46.1 ps
   * - b1
     - the crosstalk cures on at the top (7cd0926, 81fd890)
     - -1.3 / +20.8 ps
     - 95.0 ps
     - not run
     - not run
   * - b2
     - b1, the tile's pins from release 1.2's table (7d532e1)
     - -1.0 / +18.6 ps
     - 60.2 ps
     - -1.0 / +9.6 ps
     - 57.5 ps
   * - e1
     - b2, the router's tree repair after the tree is built
     - -0.1 / +5.5 ps
     - 64.2 ps
     - not run
     - not run
   * - e2
     - b2, setup repaired again after the scan-enable repair
     - +11.0 / +19.8 ps
     - 61.0 ps
     - not run
     - not run
   * - e2t
     - e2, leaf buffers of the outlying registers resized
     - +6.2 / +17.8 ps
     - 58.2 ps
     - not run
     - not run
   * - h_sram
     - the SRAM branch (edadbe8) on main's flow of 51c82a4
     - +0.2 / +18.7 ps
     - 50.0 ps
     - not run
     - 49.3 ps
   * - c1
     - h_sram, e2 and the tile's scan output buffers (d2669b8)
     - +22.4 / +12.5 ps
     - 35.3 ps
     - +21.7 / -0.2 ps
     - 44.7 ps
   * - c2
     - c1, a delay stage at the register tree's root (b38d9fc)
     - +29.5 / +9.4 ps
     - 36.2 ps
     - +24.6 / +1.9 ps
     - 37.3 ps

Crosstalk cures
---------------

Release 1.2 turned off the router's cures against crosstalk at the top. With them back (b1, b2), the
global-route stage fell from +16.4 ps after routing to -186.5 ps after its repair, on the value wires into
the east tiles and on the collector's select fan-out:

.. code-block:: text

   [INFO RSZ-9972] Found 1204 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 1702 buffers in 1612 nets.
   8_global_route slow: setup wns -176.1 ps tns -2579.1 ps, hold wns 30.7 ps

The buffers came from the scan-enable repair, which runs the design repair with the scan enable free after
power recovery and now also cures the nets into and over the tiles, after setup had been repaired. Setup
is now repaired again after it at the clock-tree and global-route stages (commit a55bc4e). In e2 the
global-route stage reads +22.2 ps and the routed top +37.9 ps. The cures also widened the top's register
spread after the tree from 65 to 75 ps. The router's own tree repair run right after the tree (e1) took
it to 66 ps there, but the routed top ended wider than without it, so it was dropped.

SRAM clocks
-----------

The SRAMs' clock pins hung on register leaves spread over 76.8 ps on b1's routed top, and their hookup
pulled the leaves that fed them. The branch of commit edadbe8 gives them their own placed buffers up the
channel between the two SRAM stacks, behind SLVT delay stages chosen at build time (18 in c1, 19 in c2):

.. code-block:: text

   SRAM branch: 19 delay stages from htree_trunk_1, SRAMs at 448.7 ps, top registers' median 458.2 ps
   11_eco slow: SRAM clock pins 437.8 ps mean, 437.0 to 438.7 ps over 8 SRAMs
   11_eco fast: SRAM clock pins 237.2 ps mean, 236.6 to 237.8 ps over 8 SRAMs

Their pins stand within 1.8 ps of each other at every corner. The top's register spread, 60.2 ps in b2,
was 50.0 ps with the branch alone (h_sram) and 35.3 ps with the branch and the repeated setup repair (c1). The router warns (CTS-0935) that an SRAM's clock
path and a register's differ in 24 cells; the sign-off applies flat 5% derates and has no such rule.

Register tree's root
--------------------

In c1 the flat hold at FF missed by 0.2 ps at ``res_valid``, whose register was clocked at 215.5 ps against
the reference register's 267.0 ps. The top's registers stood 13 ps ahead of the tiles' at SS and 20 ps at
FF, because the trunk offers the register tree's feed only in steps of about 35 ps. An SLVT delay stage
at the tree's root, kept only while it brings the top's median nearer the tiles', closed the gap to 4.5 ps
in the tree stage's estimate:

.. code-block:: text

   tiles' registers at 456.3 ps (pins 267.7 ps), top registers' median 377.4 ps: register tree fed from htree_trunk_2
   register tree: 1 delay stages at its root, top registers' median 451.8 ps, 4.5 ps from the tiles' registers

Worst paths by class in c2
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - class
     - placed
     - after the tree
     - routed (final stage)
   * - accumulator loop
     - +33.4 ps
     - +37.7 ps
     - +39.3 ps; flat +37.2 ps in all 16 instances
   * - tile, other
     - +26.5 ps
     - +30.1 ps
     - +31.4 ps, reciprocal into the normalizer
   * - top, ports
     - +66.9 ps, ``fill_data``
     - +11.9 ps, ``score_row_end`` to ``score_ready``
     - +29.5 ps, ``score_row_end`` to ``score_ready``; ``res_ready`` to an entry's clock gate +28.8 ps
   * - top, internal
     - +110.1 ps, reset synchronizer to the collector's select
     - not among the 30 worst
     - +68.5 ps, collector select to the output register
   * - flat, across tiles
     - not run
     - not run
     - +24.6 ps (``res_ready``), hold +1.9 ps (``res_valid``)

The own checks on c2's routed views: flat timing passes in both modes at both corners (setup +24.6 ps at
SS, hold +1.9 ps at FF), the accumulator loop reads +37.2 ps of setup at SS and +27.5 ps of hold at FF in
every instance, the skew across the hierarchy is 37.3 ps, the tile starts at 58.17% and ends at 61.24%,
the SLVT shares are 5.98% in the tile and 2.98% at the top, and the outlines and channels pass. The
tile's scan outputs each have a buffer (commit d2669b8), which b2's tile sign-off had found missing at
``scan_out[1]``.

The sign-off of c1's tile, which c2 uses byte for byte, passed every layout check and failed those that
need the bench's workload run:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 142 s
   PASS  slack        30 of 30 items passed, 148 s
   FAIL  bench        13 of 14 items passed, 910 s
           fail run/test=workload: %Error: attn_top_tb.sv:145: Assertion failed in attn_top_tb.fail: cycle 15057: rate 982.5 with a 6-cycle fabric, expected 984.6

Locked bench at 952 ps
----------------------

The workload run of the locked bench fails at 952 ps on the unchanged RTL. Its second phase measures the
rate with a 6-cycle fabric and expects 984.6 +- 2 keys per 1,000 cycles. The bench draws its stimulus
and the ring's idle data, one value on every ``ring_clk`` edge, from one random generator, so the
stimulus depends on how many ring edges fall between the compute side's draws. The bench's binary, run
by hand on both clock ratios, gives:

=================================  ===========================
``clk`` / ``ring_clk`` periods     rate with a 6-cycle fabric
=================================  ===========================
1.0 ns / 10.0 ns                   983.9, passes
0.952 ns / 10.0 ns                 982.5, fails
0.952 ns / 9.52 ns                 983.9, passes
1.0 ns / 10.504 ns                 982.5, fails
=================================  ===========================

The miss follows the ratio of the clocks, not the design, and every check that needs the run fails with
it: bench, coverage, mutants, and the power and drop checks, whose activity comes from it. The bench is
locked, so the miss stands in signoff/pending and release 1.3 cannot give SIGNOFF PASS. Power and drop
were therefore not measured in any trial.
