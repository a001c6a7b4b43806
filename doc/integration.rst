Matterhorn-ATTN integration notes
=================================

Each block sits beside one tensor cluster, between the score engine on its west side, the fabric's fill port on its south side and the result receiver on its east side. The matrix engine's activation bus crosses it from south to north, and the register ring enters and leaves on the west. This note gives what these neighbours must do for the block to meet its specification. The port tables and the handshakes are in ``doc/interface.rst``.


Edges and neighbours
--------------------

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - edge
     - ports
     - neighbour
   * - west
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``score_*``, ``ring_*``, ``scan_*``
     - score engine, ring, clock and reset distribution, test access
   * - south
     - ``fill_*``, under the SRAM strip at the west end
     - fabric fill port
   * - south
     - ``act_in_*``, under the tile array
     - matrix engine, activation bus input
   * - north
     - ``act_out_*``, above the tile array
     - matrix engine, activation bus output
   * - east
     - ``res_*``
     - result receiver

The pin positions and layers are given in the floorplan section of the specification. The abstract (LEF) carries them exactly.


Score engine
------------

The score engine sends four scores per key, in log2 units, with ``score_row_end`` on the last key of each row group. It must hold a beat stable from the cycle in which it raises ``score_valid`` until the beat is accepted, because ``score_ready`` depends on ``score_row_end``.

The keys must arrive in the order in which the fabric has loaded their values, again for every row group. The block pairs each accepted beat with the next value word and checks nothing about that pairing.

A row of fewer than 39 keys that follows another row waits at the port on its row-end beat, so short rows run below one key per cycle. Rows of 39 keys or more run at one key per cycle.


Fill link
---------

The fabric keeps a count of credits. Each cycle with ``fill_credit`` high adds one, and each load that it sends takes one. Loads are 1 to 256 beats long, and ``fill_last`` is mandatory on the last beat of every load, including a 256-beat load. A load sent without a credit, or a 256-beat load without ``fill_last``, is dropped or truncated and flagged as the interface specification describes, and the second error costs a credit until ``rst_n``.

The fabric must answer a credit within two cycles. If ``fill_credit`` is high in cycle n, the fabric samples it at edge n + 1 and the block must sample the first beat of the load at edge n + 3 at the latest (driven in cycle n + 2 at the latest). If the fabric is still sending an earlier load then, the first beat of the new load must follow that load's last beat in the next cycle. Each load must be sent without gaps.

These two rules bound the round trip between the last read of a buffer and the first read of its next load. The two buffers share one round trip of the fabric's response R plus two cycles for every 512 keys, so the block accepts about 512 keys in 514 + R cycles. With full 256-beat loads and a two-cycle response the testbench's workload run measures 992 keys per 1,000 cycles against the goal of 980 (sign-off bench of ``signoff/attn_tile.toml``, commit 05e6762). The same run checks a six-cycle response at 984.6. A slower fabric or gaps inside a load are functionally harmless and only lower the throughput.

The values of column j of a key go in ``fill_data[8j+7:8j]``.


Result receiver
---------------

The receiver takes beats with ``res_ready``. Beat k of a row group carries column 16c + k of query row r in ``res_data[16(4r+c)+15:16(4r+c)]``, and ``res_last`` marks beat 15. The block holds the beat stable while ``res_ready`` is low.

The last beat of a row group is transferred 38 cycles after the row's last score while ``res_ready`` is high, as the sign-off bench measures in all its runs, against a limit of 48. The block buffers one whole row group, so a receiver that holds ``res_ready`` low loses nothing. The next row-end beat then waits at the score port until ``res_last`` has been transferred, which stalls the score engine.


Activation bus
--------------

The bus crosses the block through exactly two register stages that the top owns, with no backpressure. ``act_out_*`` in cycle n + 2 repeats ``act_in_*`` of cycle n, and ``act_out_data`` holds the last valid beat between valid beats.

The matrix engine has 400 ps on each side, counted from the mean clock arrival at the registers. Its driving flop and wire must bring ``act_in_*`` to the south pins within 400 ps of the clock, and the block delivers ``act_out_*`` at the north pins within 600 ps, which leaves the receiving side 400 ps. The valid stages are reset by ``rst_n``. Beats sent while the block's compute domain is in reset are lost, so the matrix engine must not rely on the bus during that time.


Clocks
------

``clk`` is 1.0 GHz in func mode and 100 MHz in shift mode. ``ring_clk`` is 100 MHz in both modes and asynchronous to ``clk``. The block's port registers are balanced to the mean clock arrival at the registers, and every port budget counts from that arrival.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ports
     - outside share at inputs
     - outside share at outputs
     - clock
   * - ``score_*``
     - 350 ps
     - 350 ps
     - ``clk``
   * - ``fill_*``
     - 500 ps
     - 500 ps
     - ``clk``
   * - ``res_*``
     - 450 ps
     - 450 ps
     - ``clk``
   * - ``act_*``
     - 400 ps
     - 400 ps
     - ``clk``
   * - ``ring_*``
     - 4.5 ns
     - 4.5 ns
     - ``ring_clk``

``score_ready`` is the only output that depends on an input in the same cycle (``score_row_end``). The score engine's 350 ps on each side apply to that path as well.


Resets
------

``rst_n`` is shared by the block, the score engine, the fabric's end of the fill link and the result receiver. They restart together. After the reset the score engine starts with the first key of a new row group, the fabric starts a new load from its new credits, and the result receiver expects beat 0. A neighbour that only stalls during the reset and then continues where it stopped puts its scores, values or result beats out of step with the block, and no flag shows it.

``rst_n`` may be asserted and released at any time. It must be held low for at least 8 ``clk`` cycles. Each end synchronizes ``rst_n`` on its own, so the ends can release a few cycles apart. The block sends its two initial credits in cycles 16 and 17 after its own release. The fabric's end must be out of reset within 16 cycles of the block's release and must count every credit pulse after that. A fabric that misses a pulse runs on one buffer, and one that misses both sends no load.

``ring_rst_n`` resets the ring node alone. It must be held low for at least 4 ``ring_clk`` cycles. A compute reset shorter than one ``ring_clk`` period, such as the minimum of 8 ``clk`` cycles, can pass without STATUS.COMPUTE_RESET showing it. A compute reset of 20 ``clk`` cycles or more always shows, 2 to 3 ring cycles late.

At power-up both resets must be asserted, and ``ring_rst_n`` must reach the ring node before ``rst_n`` ends, so ``ring_rst_n`` must have been low for at least 4 ``ring_clk`` cycles when ``rst_n`` is released. Otherwise the clear requests that the compute side samples from its first cycle out of reset are unknown for a few cycles.


Register ring
-------------

The node answers to hop count 0 and forwards every other packet one ``ring_clk`` cycle later. The ring master addresses this block by the number of nodes between them. STATUS, CLEAR, SCRATCH and ID are described in the interface specification. ID reads 0xA771.


Power
-----

The block is planned at about 250 mW in func mode. Each tile draws 8.30 mW on the workload at the typical corner (tile sign-off), and the block's figure is an estimate until the top's sign-off has run the workload's activity through power analysis.

The bumps stand in rows 50 um apart, with VDD and VSS alternating every 25 um along each row, so that each rail's bumps are 50 um apart both ways. The pattern is centred on the 422.172 x 351.810 um die and has 63 VDD and 56 VSS sites with 16 um pads (run 010). The block's static IR drop is held within 3% per rail from the bump pads down, 1.0% in the tile and 2.0% at the top. The chip's drop above the bumps is outside this budget. The block's sign-off places the supply sources over the whole pad of each bump. A package that feeds each bump at one point needs the analysis redone, because a single source point roughly doubles the drop.


Test
----

``scan_en`` high selects shift mode, with both clocks at 100 MHz. The block has nine chains. Chains 0 to 7 are on ``clk`` and hold 6,574 to 6,579 flops each, with a lock-up latch behind each of the four tiles on the chain. Chain 8 is on ``ring_clk`` and holds 58 flops. ``scan_en`` must be held low in func mode.
