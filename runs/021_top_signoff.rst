021 Top sign-off on the evened tree
===================================

The whole sign-off run of ``attn_top`` with ``--record``, on the layout of run 020 (commit 247fd71),
with the tile's views and GDS of run 014. It ran for about 105 minutes with ten jobs, part of it beside
``make checks``, and signed the top off.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 95 (control): rtl/attn_tile.sv:58: u_tile_r2_c2.rst_n_q stuck at 1 as the condition of 'if (!rst_n_q) begin', in the logic of u_tile_r2_c2.last_valid
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS attn_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record's rows are in ``runs/signoff.csv``.

==============================  ===============  ===============
figure                          run 019          run 021
==============================  ===============  ===============
setup slack, ``func``, SS       +33.5 ps         +25.4 ps
setup slack, ``func``, TT       +143.8 ps        +143.8 ps
setup slack, ``func``, FF       +178.5 ps        +178.5 ps
hold slack, ``func``, SS        +39.6 ps         +38.3 ps
hold slack, ``func``, TT        +30.0 ps         +30.0 ps
hold slack, ``func``, FF        +15.0 ps         +16.9 ps
setup slack, ``shift``, SS      +820.8 ps        +820.8 ps
clock skew                      62.2 ps          57.1 ps
port skew                       37.7 ps          35.8 ps
static IR drop                  1.04%            1.04%
power on the workload           220.7 mW         221.0 mW
placed cells                    45,999           48,255
cell area                       6,004.5 um2      6,186.8 um2
wire                            723,857 um       726,712 um
==============================  ===============  ===============

The worst setup path is still ``res_ready`` into the enable of a result entry's clock gate, and it lost
8 ps because the tree now clocks that gate later. The 2,256 added cells are the hold buffers that the
ECO stage put in after the tree was evened out. The project's own IR check, which had no top report in
run 020, now reads 0.115% for the tile and 1.044% for the top, 1.159% together (``IR PASS``), and the
latency check reads 38 cycles from this run's bench.
