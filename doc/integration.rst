Matterhorn-ATTN integration notes
=================================

Each block sits beside one tensor cluster, between the score engine on its west side, the fabric's fill port on its south side and the result receiver on its east side. The activation bus of the matrix engine crosses it from south to north, and the register ring enters and leaves on the west. The ports and their handshakes are specified in the Matterhorn-ATTN interface, section Ports of attn_top.

Release 1.3 is release 1.2's block closed at 1.05 GHz, a ``clk`` period of 952 ps, and release 1.2 stays the 1.0 GHz grade. The function, the ports, the pin positions and layers, the die and tile outlines, the port budgets, the ring clock, the modes and the register interface are those of release 1.2, so either grade fits the same place in the chip. What an integrator sees change is the period of ``clk`` and the bounds that follow from it (sections Port budgets and Clocks and resets), and the clock insertion and the power, which the layouts of release 1.3 measure anew. Unless another release is named, the measured figures below are release 1.2's at 1.0 GHz, from its signed-off layout (one ``make signoff`` of a clean checkout of commit 5dceb63 in run 035, which a clean checkout of the release commit dbee7e0 repeats byte for byte in run 037). The figures of the 1.05 GHz grade are given in the Matterhorn-ATTN specification, section Release 1.3.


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


Pins
----

The die of ``attn_top`` is 422.172 x 351.810 um. Positions are the centres of the pin shapes in um from the south-west corner of the die, read from the routed top of run 020; release 1.2 places every pin from a table written from release 1.1's abstract, and its abstracts equal release 1.1's (run 035, ``make check-views-same``). The west and east pins are 0.084 x 0.024 um on M4, and the south and north pins are 0.024 um wide on M5 (0.2 um long for the activation bus, 0.084 um for the fill link). Where a bus is given as a range its bits are spread over it in no particular order, except on the activation bus. The abstract (LEF) carries every pin exactly.

West edge (x = 0), 124 pins:

.. list-table::
   :header-rows: 1
   :widths: 48 12 40

   * - pins
     - dir
     - y
   * - ``score_data[63:0]``
     - in
     - 185.96 to 265.84
   * - ``score_valid``, ``score_row_end``
     - in
     - 216.49, 208.62
   * - ``score_ready``
     - out
     - 222.25
   * - ``clk``
     - in
     - 176.08
   * - ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_en``
     - in
     - 166.00 to 166.28
   * - ``ring_in_data[15:0]``, ``ring_in_valid``
     - in
     - 135.95 to 145.36
   * - ``ring_out_data[15:0]``, ``ring_out_valid``
     - out
     - 118.09 to 165.42
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - 53.82 to 56.84
   * - ``scan_in[3:2]``, ``scan_out[3:2]``
     - in, out
     - 135.18 to 138.20
   * - ``scan_in[5:4]``, ``scan_out[5:4]``
     - in, out
     - 216.54 to 219.56
   * - ``scan_in[7:6]``, ``scan_out[7:6]``
     - in, out
     - 297.90 to 300.92
   * - ``scan_in[8]``, ``scan_out[8]``
     - in, out
     - 80.89, 81.90

Scan chain k (0 to 7) has its pins at the height of grid row k / 2, whose tiles it passes, with ``scan_out[k]`` 1.008 um above ``scan_in[k]``.

South edge (y = 0), 1,028 pins:

.. list-table::
   :header-rows: 1
   :widths: 48 12 40

   * - pins
     - dir
     - x
   * - ``fill_data[511:0]``
     - in
     - 16.62 to 71.92
   * - ``fill_valid``, ``fill_last``
     - in
     - 17.39, 17.48
   * - ``fill_credit``
     - out
     - 61.26
   * - ``act_in_valid``
     - in
     - 79.12
   * - ``act_in_data[511:0]``
     - in
     - 79.69 + 0.576 i for bit i (79.69 to 374.03)

North edge (y = 351.810), 513 pins:

.. list-table::
   :header-rows: 1
   :widths: 48 12 40

   * - pins
     - dir
     - x
   * - ``act_out_valid``
     - out
     - 79.12
   * - ``act_out_data[511:0]``
     - out
     - 79.69 + 0.576 i for bit i, over ``act_in_data[i]``

East edge (x = 422.172), 259 pins:

.. list-table::
   :header-rows: 1
   :widths: 48 12 40

   * - pins
     - dir
     - y
   * - ``res_data[255:0]``
     - out
     - 42.64 to 282.64
   * - ``res_valid``
     - out
     - 178.38
   * - ``res_ready``
     - in
     - 185.10
   * - ``res_last``
     - out
     - 205.16

Each bit of the activation bus enters and leaves at the same x, and the bus runs straight across the block. The supplies have no pins at the edges. They are taken from the bumps, as described under Power.

``attn_tile`` is 69.39 um square. Its 152 inputs are on its west edge and its 19 outputs on its east edge, all on M4, and its supply pins are its M5 straps (run 013). It is used only inside ``attn_top``.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - edge
     - pins
     - y
   * - west
     - ``value_data[127:0]``
     - 5.77 to 67.98
   * - west
     - ``score_data[15:0]``, ``score_valid``, ``score_row_start``, ``score_row_end``, ``rst_n``
     - 56.36 to 66.92
   * - west
     - ``clk``, ``scan_en``
     - 42.54, 40.91
   * - west
     - ``scan_in[1:0]``
     - 1.07 to 1.16
   * - east
     - ``res_data[15:0]``, ``res_valid``, ``scan_out[1:0]``
     - 19.88 to 30.54


Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock arrival at the registers inside it. The budgets are the neighbours' delays, so they stay in picoseconds at 1.05 GHz, and the paths inside the block take the 48 ps by which the period shrinks (Matterhorn-ATTN specification, section Top port budgets). The minimum delay is 0 on all ports. Inputs are timed as driven by a BUFx4_ASAP7_75t_R, outputs into a 10 fF load, and all nets within a 320 ps transition.

.. list-table::
   :header-rows: 1
   :widths: 40 10 14 18 18

   * - ports
     - dir
     - clock
     - func
     - shift
   * - ``score_valid``, ``score_data``, ``score_row_end``
     - in
     - ``clk``
     - 350 ps
     - 350 ps
   * - ``score_ready``
     - out
     - ``clk``
     - 350 ps
     - 350 ps
   * - ``fill_valid``, ``fill_data``, ``fill_last``
     - in
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``fill_credit``
     - out
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``res_ready``
     - in
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``res_valid``, ``res_data``, ``res_last``
     - out
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``act_in_valid``, ``act_in_data``
     - in
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``act_out_valid``, ``act_out_data``
     - out
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - ``ring_clk``
     - 4.5 ns
     - 4.5 ns
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - ``ring_clk``
     - 4.5 ns
     - 4.5 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``clk``
     - 300 ps
     - 4.0 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - in, out
     - ``ring_clk``
     - 4.5 ns
     - 4.5 ns
   * - ``rst_n``, ``ring_rst_n``
     - in
     - none
     - 0.952 ns
     - 0.952 ns

``scan_en`` is held at 0 in func mode and at 1 in shift mode, and is not timed. The two resets are asynchronous, and their figure is a maximum delay from the port to the first flop of their synchronizer, one ``clk`` period of func mode, in both modes. In shift mode ``clk`` runs at 100 MHz, and the func budgets leave the shift paths ample room.

``score_ready`` is the only output that depends on an input in the same cycle (``score_row_end``). The score engine's 350 ps on each side apply to that path as well, which leaves it 252 ps inside the block.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 24 24

   * - clock
     - func
     - shift
     - uncertainty, setup and hold
     - drives
   * - ``clk``
     - 1.05 GHz
     - 100 MHz
     - 30 ps, 8 ps
     - compute domain, tiles, SRAMs
   * - ``ring_clk``
     - 100 MHz
     - 100 MHz
     - 300 ps, 8 ps
     - ring node

The top's registers are clocked at these delays after the ``clk`` and ``ring_clk`` pins, from the final stage's clock report, 6,745 registers on ``clk`` and 63 on ``ring_clk``: release 1.3 at 1.05 GHz in run 042 and release 1.2 at 1.0 GHz in run 035.

.. list-table::
   :header-rows: 1
   :widths: 14 10 26 25 25

   * - clock
     - corner
     - release 1.3, mean and range
     - release 1.2, mean and range
     - release 1.1, mean and range
   * - ``clk``
     - SS
     - 442.0 ps, 423.7 to 465.8 ps
     - 409.9 ps, 386.9 to 428.5 ps
     - 428.8 ps, 396.4 to 450.6 ps
   * - ``clk``
     - FF
     - 238.3 ps, 219.6 to 264.8 ps
     - 217.1 ps, 199.7 to 243.4 ps
     - 225.3 ps, 203.6 to 245.7 ps
   * - ``ring_clk``
     - SS
     - 149.5 ps, 145.9 to 151.4 ps
     - 75.4 ps, 72.4 to 83.1 ps
     - 75.0 ps, 72.1 to 79.9 ps
   * - ``ring_clk``
     - FF
     - 77.1 ps, 75.5 to 78.3 ps
     - 38.1 ps, 36.6 to 41.5 ps
     - 37.5 ps, 35.7 to 39.9 ps

In release 1.3 the ``clk`` registers are clocked 32.1 ps later at SS and 21.2 ps later at FF than in release 1.2, because the tile's own tree is rebuilt for the shorter period (178.6 ps of insertion at SS against 164.4 ps) and the top's register tree follows the tiles' registers through a delay stage at its root. The ``ring_clk`` registers come 74.1 ps later at SS, which is small against their 4.5 ns budgets. A chip tree left at release 1.2's delay leaves the neighbours' paths from the block about 32 ps less than the output budgets at SS, and their paths into it as much more than the input budgets.

The chip's tree must clock the port registers of the neighbours at about the mean delay for the budgets to hold, so a chip tree set for release 1.2 must be set again for the 1.05 GHz grade. In release 1.2 the ``clk`` registers are clocked 18.9 ps earlier at SS and 8.2 ps earlier at FF than in release 1.1, because each SRAM's clock buffer is now fed from a higher level of the register tree, the long clock nets are buffered and the routed tree is evened out again. A chip tree left at release 1.1's delay leaves the neighbours' paths into the block about 19 ps less than the input budgets at SS, and their paths from the block as much more than the output budgets. The ``ring_clk`` shift of 0.4 ps is small against its 4.5 ns budgets. The tile's clock insertion is unchanged (164.4 ps at SS against 164.3 ps), and the top's timing models carry the new clock tree path of the ``clk`` pin.

.. list-table::
   :header-rows: 1
   :widths: 16 16 30 38

   * - reset
     - domain
     - minimum assertion
     - synchronized by
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - two flops on ``clk``, then applied synchronously
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 ``ring_clk`` cycles
     - two flops on ``ring_clk``, then applied synchronously
   * - both together
     - both
     - each its own, and ``ring_rst_n`` low for at least 4 ``ring_clk`` cycles by the time ``rst_n`` is released. Either may be released first, and a CLEAR write after ``ring_rst_n`` is released acts as the Matterhorn-ATTN interface describes in section Clear against a compute reset
     - as each alone

Both resets are active low, and each may be asserted and released on its own at any time. When both are asserted together, as at power-up, ``ring_rst_n`` must have been low for at least 4 ``ring_clk`` cycles by the time ``rst_n`` is released. That order is the minimum of every joint reset. Otherwise the clear requests that the compute side samples from its first cycle out of reset are unknown for a few cycles, and a clear still in flight on the ring side can erase STATUS.COMPUTE_RESET_SEEN. Resets that overlap without this order count as two resets alone. STATUS is defined from 2 to 3 ring cycles after both domains are out of reset and then reads 0x0010, or 0x0011 once a fill beat has come before the credits.

``rst_n`` is shared by the block, the score engine, the fabric's end of the fill link and the result receiver, and they restart together. After the reset the score engine starts with the first key of a new row group, the fabric starts a new load from its new credits, and the result receiver expects beat 0. A neighbour that only stalls during the reset and then continues where it stopped puts its scores, values or result beats out of step with the block, and no flag shows it.

Each end synchronizes ``rst_n`` on its own, so the ends can release a few cycles apart. The block sends its two initial credits in cycles 16 and 17 after its own release. The fabric's end must be out of reset within 16 cycles of the block's release and must count every credit pulse after that. A fabric that misses a pulse runs on one buffer, and one that misses both sends no load.

``ring_rst_n`` resets the ring node alone. A compute reset shorter than one ``ring_clk`` period, such as the minimum of 8 ``clk`` cycles, can pass without STATUS.COMPUTE_RESET showing it. A compute reset of 20 ``clk`` cycles or more always shows, 2 to 3 ring cycles late. STATUS.COMPUTE_RESET_SEEN records every compute reset of the minimum length or longer until the host clears it, as described under Register ring. What each reset does alone is specified in the Matterhorn-ATTN specification, section Resets.


Score engine
------------

The score engine sends four scores per key, in log2 units, with ``score_row_end`` on the last key of each row group. It must hold a beat stable from the cycle in which it raises ``score_valid`` until the beat is accepted, because ``score_ready`` depends on ``score_row_end``.

The keys must arrive in the order in which the fabric has loaded their values, again for every row group. The block pairs each accepted beat with the next value word and checks nothing about that pairing.

A row of fewer than 39 keys that follows another row waits at the port on its row-end beat, so short rows run below one key per cycle. Rows of 39 keys or more run at one key per cycle.


Fill link
---------

The fabric keeps a count of credits. Each cycle with ``fill_credit`` high adds one, and each load that it sends takes one. Loads are 1 to 256 beats long, and ``fill_last`` is mandatory on the last beat of every load, including a 256-beat load. A load sent without a credit is dropped, and a 256-beat load without ``fill_last`` is closed at 256 words. Both are flagged as the Matterhorn-ATTN interface describes in its section Where requests meet, and the second error costs a credit until ``rst_n``.

The fabric must answer a credit within two cycles. If ``fill_credit`` is high in cycle n, the fabric samples it at edge n + 1, and the block must sample the first beat of the load at edge n + 3 at the latest (driven in cycle n + 2 at the latest). If the fabric is still sending an earlier load then, the first beat of the new load must follow that load's last beat in the next cycle. Each load must be sent without gaps.

These two rules bound the round trip between the last read of a buffer and the first read of its next load. The two buffers share one round trip of the fabric's response R plus two cycles for every 512 keys, so the block accepts about 512 keys in 514 + R cycles. With full 256-beat loads and a two-cycle response the testbench's workload run measures 992 keys per 1,000 cycles against the goal of 980 (sign-off bench of the tile, commit 05e6762, and run 021). The same run checks a six-cycle response at 984.6. A slower fabric or gaps inside a load are functionally harmless and only lower the throughput.

The values of column j of a key go in ``fill_data[8j+7:8j]``.


Result receiver
---------------

The receiver takes beats with ``res_ready``. Beat k of a row group carries column 16c + k of query row r in ``res_data[16(4r+c)+15:16(4r+c)]``, and ``res_last`` marks beat 15. The block holds the beat stable while ``res_ready`` is low.

The last beat of a row group is transferred 38 cycles (36.2 ns at 1.05 GHz) after the row's last score while ``res_ready`` is high, as the sign-off bench measures in all its runs (run 021), against a limit of 48. The block buffers one whole row group, so a receiver that holds ``res_ready`` low loses nothing. The next row-end beat then waits at the score port until ``res_last`` has been transferred, which stalls the score engine.


Activation bus
--------------

The bus crosses the block through exactly two register stages that the top owns, with no backpressure. ``act_out_*`` in cycle n + 2 repeats ``act_in_*`` of cycle n, and ``act_out_data`` holds the last valid beat between valid beats. After a compute reset it can hold a beat that the reset kept from the port.

The matrix engine has 400 ps on each side. Its driving flop and wire must bring ``act_in_*`` to the south pins within 400 ps of the clock, and the block delivers ``act_out_*`` at the north pins within 552 ps, which leaves the receiving side 400 ps. The valid stages are reset by ``rst_n``. Beats sent while the block's compute domain is in reset are lost, so the matrix engine must not rely on the bus during that time.


Register ring
-------------

The node answers to hop count 0 and forwards every other packet one ``ring_clk`` cycle later. The ring master addresses this block by the number of nodes between them. The packet format and the register map (STATUS, CLEAR, SCRATCH, ID and REVISION at addresses 0x0 to 0x4) are specified in the Matterhorn-ATTN interface, section Register ring. ID reads 0xA771. REVISION reads 0x0001 in releases 1.1, 1.2 and 1.3, whose register interface is the same, and a release 1.0 block reads 0 at that address. A host therefore cannot tell release 1.2 from release 1.1 over the ring, nor the 1.05 GHz grade from the 1.0 GHz grade.

A compute reset loses the rows and loads in flight, and one of the minimum length can be too short for STATUS.COMPUTE_RESET to show. The host therefore finds compute resets through STATUS[4] (COMPUTE_RESET_SEEN), which every compute reset sets and only a CLEAR write with bit 2 clears. After power-up it reads 1, and STATUS reads 0x0010.

#. Read REVISION. 0x0001 means release 1.1 or later. A block that reads 0 is release 1.0 and has no STATUS[4].
#. After every reset, and whenever the host polls the block, check STATUS[4].
#. When it is 1, write CLEAR with bit 2 set. Confirm the clear by reading STATUS[4] = 0 with a read whose data flit reaches the block 4 or more ring cycles after the write's data flit. A 1 at that read means that another compute reset has come, and the step is repeated.
#. Treat each reset found as having lost the rows and loads that were in flight at the CLEAR write.

A compute reset that ends between the STATUS read and the CLEAR write is merged into the flag that the write clears. The host must therefore base its recovery on what was outstanding at its CLEAR write, not at the earlier STATUS read. The exact boundary is given in the Matterhorn-ATTN interface, section Clear against a compute reset. A bit-2 write while the previous bit-2 clear is still in its handshake is ignored, which a host that waits for each read's response before its next write never meets. A driver written for release 1.0 that writes CLEAR = 0xFFFF now clears STATUS[4] too, and must follow these steps instead.


Power
-----

The power grid expects bumps in rows 50 um apart, with VDD and VSS alternating every 25 um along each row, so that each rail's bumps are 50 um apart both ways. The pattern is centred on the die and has 63 VDD and 56 VSS sites with 16 um pads.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - rail
     - sites
     - x
     - y
   * - VDD
     - 63, 9 columns by 7 rows
     - 11.086 + 50 i, i = 0 to 8
     - 25.905 + 50 j, j = 0 to 6
   * - VSS
     - 56, 8 columns by 7 rows
     - 36.086 + 50 i, i = 0 to 7
     - 25.905 + 50 j, j = 0 to 6

Under the bumps the top carries a mesh of 1.6 um straps on M8 and M9, each rail's straps 12.5 um apart, so that every pad covers at least one strap of its own rail in each direction.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 14 22 22

   * - layer
     - direction
     - width
     - pitch
     - VDD at
     - VSS at
   * - M8
     - horizontal
     - 1.6 um
     - 12.5 um
     - y = 4.08 + 12.5 k
     - y = 10.33 + 12.5 k
   * - M9
     - vertical
     - 1.6 um
     - 12.5 um
     - x = 4.08 + 12.5 k
     - x = 10.33 + 12.5 k

The straps below them (M5 to M7 at the top and the M5 straps of the tiles) are given in the Matterhorn-ATTN specification, section Power grid and IR drop. The static IR drop of the block is held within 3% per rail from the bump pads down, 1.0% in the tile and 2.0% at the top. At 1.0 GHz it measured 0.115% in the tile (run 014) and 1.044% at the top (run 021) in release 1.0, 1.16% together. The chip's drop above the bumps is outside this budget. The block's sign-off feeds each bump at points 2 um apart along every M8 and M9 strap of its rail under the pad. A package that feeds each bump at one point needs the analysis redone, because a single source point roughly doubles the drop.

On the workload run at TT at 1.0 GHz the top's own logic and clock draw 21.366 mW in release 1.2, against 26.185 mW in release 1.1 rebuilt on the same bench (runs 031 and 035). Each tile draws 8.280 mW, as in that rebuild, and each SRAM is counted at its Liberty power of about 2.85 mW plus the fixed 5 mW, 62.8 mW for the eight. The block then draws about 216.7 mW, against 221.4 mW measured on the rebuilt release 1.1. The figure of release 1.2 is the sum of those parts, not one measurement, and both are estimates, because the SRAM model is typical only. These are release 1.2's figures at 1.0 GHz. Power rises with the clock frequency, and the 1.05 GHz grade also carries the crosstalk cures' buffers at the top (in release 1.3's run 042, 46,466 placed cells against 33,637 in release 1.2). At 952 ps on the workload run at TT each tile draws 8.713 mW and the block 230.42 mW, of which 27.141 mW is the top's own logic and clock, with a static drop of 1.217% across both levels (Matterhorn-ATTN specification, section Release 1.3). Those figures come from the testbench's stimulus of release 1.3, which differs from release 1.2's.


Test
----

Release 1.1 adds seven flops to the chains that hold the SRAM sequencer's registers, which then hold 6,574 to 6,582 flops (run 029). Release 1.2 stitches the top's 6,745 flops on ``clk`` again by location, 843 or 844 on each chain, behind the tiles' chains of 1,434 and 1,433 flops, so chains 0 to 7 hold 6,575 to 6,579 flops (run 035). Chain 8 is on ``ring_clk`` and holds 58 flops in release 1.0 and 63 in releases 1.1 and 1.2.


Views
-----

``make views`` writes the hand-off views of each level from its final layout into ``build/<level>/views/``, and the merged GDS into ``build/<level>/``. Each timing model and SPEF file is written in a session that holds one corner alone.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - view
     - file
     - corner
   * - layout
     - ``<level>.gds``
     - none. The standard cells' and tiles' layouts are merged in, and the SRAMs are empty cells
   * - abstract
     - ``<level>.lef``
     - none
   * - timing model
     - ``<level>_SS.lib``
     - SS, 0.63 V, 100 C
   * - timing model
     - ``<level>_TT.lib``
     - TT, 0.70 V, 25 C
   * - timing model
     - ``<level>_FF.lib``
     - FF, 0.77 V, 0 C
   * - netlist
     - ``<level>.v``
     - none. Without fill and tap cells
   * - parasitics
     - ``<level>_SS.spef``, ``<level>_TT.spef``, ``<level>_FF.spef``
     - one extraction, written under each corner's name
   * - constraints
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - func and shift mode

The timing models are written from the func constraints without the driving cells. Their delay arcs carry no on-chip variation, so a session that reads them must apply the 5% derate early and late itself. With it, every boundary port of both models agrees with the routed layout within 1.0 ps at SS and FF (run 024).

Release 1.2 is built from its RTL at both levels, and ``make views`` writes both levels' views as above. Releases 1.0 and 1.1 are rebuilt from their release commits. The file names, pins and abstracts of release 1.2 are those of release 1.1, and so are the written constraints of both modes (run 035, ``make check-views-same`` against release 1.1's clean build). The top's timing models differ in their clock tree path, as given under Clocks and resets. The constraints of the 1.05 GHz grade differ from release 1.2's in the period of ``clk`` and in the one-period bounds of the resets and crossings, 952 ps in place of 1,000 ps.


Known limits
------------

The clock skew across the hierarchy is 37.6 ps at SS in release 1.2 (run 035), within the 50 ps that the specification proposes. The limit is the same at 1.05 GHz, and the skew of that grade is given in the Matterhorn-ATTN specification, section Release 1.3. A chip-level change of the clock feed to the ``clk`` port must keep the port driver and input slew that the constraints assume.