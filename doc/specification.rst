Matterhorn-ATTN specification
=============================

Matterhorn-ATTN is the softmax-and-value block of an attention engine. One block sits beside each of the 64 tensor clusters of an inference accelerator. It takes attention scores for four query rows, one key per cycle, forms base-two online softmax weights and accumulates the weighted INT8 value vectors of head dimension 64. At the end of each row group it divides every accumulator by its row sum and returns the 4 x 64 results as BF16.

The scores arrive in log2 units, because the score engine folds log2(e) and the head-dimension scale into the query quantization scale. Every exponent is therefore an integer shift and a lookup of a fraction.

The block is an ASAP7 macro clocked at 1.05 GHz, a period of 952 ps. Releases 1.0 to 1.2 were built for 1.0 GHz, and release 1.2 stays the 1.0 GHz grade of the same block. It is built at two levels. ``attn_tile`` holds one query row and 16 value columns and is hardened once. ``attn_top`` places sixteen copies of it, eight value SRAMs and the shared logic. Tile (r, c) owns query row r and columns 16c to 16c + 15. What is seen at the ports and registers is specified in the Matterhorn-ATTN interface, and what the neighbouring blocks and the chip must do in the Matterhorn-ATTN integration notes.


Formats
-------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - quantity
     - format
     - meaning
   * - score s
     - signed 16-bit Q8.8
     - log2-domain score, one per query row and key
   * - e
     - signed 8-bit integer
     - integer part, s >>> 8 (-128 to 127)
   * - f
     - unsigned 8-bit fraction
     - s[7:0]
   * - value v
     - signed INT8
     - one column of one key's value vector
   * - weight p
     - unsigned 13-bit Q1.12
     - 2^(s - m), below 2.0
   * - accumulator acc
     - signed ACC_WIDTH-bit integer
     - sum of p * v for one column, in units of 2^-12
   * - row sum l
     - unsigned (ACC_WIDTH - 8)-bit integer
     - sum of p for the row, in units of 2^-12
   * - reciprocal r
     - unsigned 16-bit, value r / 2^16
     - reciprocal of the normalized row sum
   * - result q
     - BF16
     - sign, 8-bit exponent (bias 127), 7-bit mantissa

ACC_WIDTH (W below) is a parameter of ``attn_tile``, legal from 28 to 36. The block is built at W = 36, the width whose synthesized tile (16,923 cells in run 005) comes nearest the 26,000 cells that the statement of work estimated. Two widths follow from it.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - name
     - value
     - use
   * - W
     - ACC_WIDTH, 36 as built, 28 to 36 legal
     - accumulator width
   * - LW
     - W - 8, 28 as built
     - row-sum width
   * - SW
     - $clog2(W), 5 for W up to 32 and 6 above, 6 as built
     - width of the clamped rescale shift


Size
----

The statement of work estimated 26,000 cells for the tile, 14,000 for the top and about 430,000 placed cells in all. No legal width brings the tile near its estimate (run 005), so the planned size is corrected to what the built width gives. Nothing is added or removed to meet the estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - cells
     - estimate
     - planned
     - source
   * - ``attn_tile``, synthesized
     - 26,000
     - 17,241
     - run 012
   * - ``attn_tile``, routed
     -
     - 18,475
     - run 013
   * - ``attn_top``, synthesized, without tiles and SRAMs
     - 14,000
     - 13,080
     - run 021
   * - ``attn_top``, routed, without tiles and SRAMs
     -
     - 48,255
     - run 021
   * - all placed cells
     - about 430,000
     - about 344,000 (16 x 18,475 + 48,255)
     - runs 013, 021

The synthesized tile of run 012 is counted by unit below (``make tile-unit-cells``). A cell that is not a register is counted with the unit whose registers it feeds, or with the unit that drives it where it feeds several. Clock gates have a row of their own.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 8 8 50

   * - unit
     - flops
     - other cells
     - cells
     - share
     - content
   * - lanes
     - 1,024
     - 9,738
     - 10,762
     - 62.4%
     - 16 lanes, each with its product, rescale shift, clear and add, and accumulator
   * - row sum
     - 48
     - 263
     - 311
     - 1.8%
     - the same update for the row sum
   * - exponent unit
     - 157
     - 361
     - 518
     - 3.0%
     - running maximum, distances, clamp, interpolation, weight shift, four weight copies
   * - interpolation table
     - 0
     - 97
     - 97
     - 0.6%
     - the exponent unit's table, up to its lookup registers
   * - value delay
     - 512
     - 512
     - 1,024
     - 5.9%
     - four value stages that keep the value word in step with the weight
   * - snapshot bank
     - 604
     - 0
     - 604
     - 3.5%
     - held accumulators and row sum
   * - reciprocal
     - 188
     - 1,038
     - 1,226
     - 7.1%
     - leading one, normalization and Newton step
   * - seed table
     - 0
     - 66
     - 66
     - 0.4%
     - the reciprocal's 64-entry table, up to its lookup register
   * - normalizer
     - 161
     - 2,206
     - 2,367
     - 13.7%
     - select, magnitude, product with the reciprocal, alignment and rounding
   * - input registers
     - 156
     - 18
     - 174
     - 1.0%
     - score, row flags, value word, reset and the valid pipeline
   * - result register
     - 17
     - 17
     - 34
     - 0.2%
     - res_data and res_valid with their output inverters
   * - clock gates
     - 0
     - 54
     - 54
     - 0.3%
     - the clock gates of every unit, lanes included
   * - rest
     - 0
     - 4
     - 4
     - 0.0%
     - two tie cells that feed constant register bits of several units, and the buffers of the two scan outputs, which are tied low until the chains are stitched
   * - total
     - 2,867
     - 14,374
     - 17,241
     - 100.0%
     -

The lanes hold 62% of the tile. Each lane is split below into the product p * v_j with its 21-bit register, the update (rescale shift, clear and add) with its 36-bit accumulator, and its own copies of dc and the clear flag.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - lane
     - product
     - update
     - dc and clear copies
     - cells
   * - 0
     - 244
     - 421
     - 7
     - 672
   * - 1
     - 243
     - 425
     - 7
     - 675
   * - 2
     - 248
     - 428
     - 7
     - 683
   * - 3
     - 250
     - 419
     - 7
     - 676
   * - 4
     - 247
     - 423
     - 7
     - 677
   * - 5
     - 243
     - 415
     - 7
     - 665
   * - 6
     - 241
     - 423
     - 7
     - 671
   * - 7
     - 245
     - 422
     - 7
     - 674
   * - 8
     - 244
     - 421
     - 7
     - 672
   * - 9
     - 243
     - 417
     - 7
     - 667
   * - 10
     - 245
     - 422
     - 7
     - 674
   * - 11
     - 246
     - 420
     - 7
     - 673
   * - 12
     - 244
     - 418
     - 7
     - 669
   * - 13
     - 244
     - 419
     - 7
     - 670
   * - 14
     - 243
     - 425
     - 7
     - 675
   * - 15
     - 245
     - 417
     - 7
     - 669
   * - total
     - 3,915
     - 6,735
     - 112
     - 10,762

A 36-bit lane maps to 665 to 683 cells, and the rest of the tile to 6,479. With the rest as built, the tile would reach the estimate of 26,000 cells only at about 1,220 cells a lane, 1.8 times what the lane takes. Each bit of accumulator width adds about 150 cells to the tile (run 005), so no legal width closes that gap. The estimate of the lane was therefore high by nearly a factor of two. The top's estimate was close (13,080 synthesized against 14,000), so the placed total falls short because of the tiles.


Arithmetic
----------

The arithmetic is defined bit for bit. The RTL and the reference model in ``model/`` give identical results for every input, including rows past the overflow bound. Every right shift truncates. ``>>>`` is an arithmetic shift of a signed value, and ``>>`` a logical shift of an unsigned one.

Weight and accumulation
~~~~~~~~~~~~~~~~~~~~~~~

Each accepted beat carries one key of the row. The tile keeps a running maximum m (signed 8 bits), sixteen accumulators acc_0 to acc_15 and the row sum l. For each key the steps below are taken in order. "First" is true for the first key of a row.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - quantity
     - width
     - definition
   * - m'
     - 8, signed
     - e on the first key, otherwise max(m, e)
   * - d
     - 8
     - 0 on the first key, otherwise m' - m (0 to 255)
   * - w
     - 8
     - 0 on the first key, otherwise m' - e (0 to 255)
   * - dc
     - SW
     - min(d, W - 1)
   * - i, t
     - 5, 3
     - i = f[7:3], t = f[2:0]
   * - interp
     - 13
     - T[i] + (((T[i+1] - T[i]) * t) >> 3)
   * - p
     - 13
     - 0 when w >= 13, otherwise interp >> w
   * - acc_j
     - W, signed
     - on the first key sext(p * v_j), otherwise (acc_j >>> dc) + sext(p * v_j), modulo 2^W
   * - l
     - LW
     - on the first key p, otherwise (l >> dc) + p, modulo 2^LW
   * - m
     - 8, signed
     - m'

The interpolation table has 33 points, T[i] = round(4096 * 2^(i/32)) for i = 0 to 32, rounded half up. T[0] is 4096 and T[32] is 8192. The largest step T[i+1] - T[i] is 176, which fits the table's 8-bit step output, and interp is at most 8170. The product p * v_j is 13 bits unsigned by 8 bits signed and is sign-extended to W bits before the add.

Note that p is never 0 for the key that sets the maximum, because w is 0 for it and interp is at least 4096. At a row end l is therefore at least 4096 while the row is within the overflow bound.

Both tables are written by ``model/gen_tables.py`` as ``rtl/attn_interp_table.sv`` (index [4:0] to base [12:0] and step [7:0]) and ``rtl/attn_recip_table.sv`` (index [5:0] to seed [8:0]). They are combinational case statements and are never edited by hand.

Overflow bound
~~~~~~~~~~~~~~

The product is bounded by 8191 * 128 < 2^20 in magnitude, so it is a signed 21-bit number. The row sum gains less than 2^13 per key. A row of N keys therefore keeps every accumulator within 2^(W-1) in magnitude and l below 2^LW when

    N <= 2^(W - 21)

which is 2^15 = 32,768 keys at the built width of 36 (2,048 at W = 32 and 128 at W = 28). A rescale can only shrink the sums. The truncation of ``>>>`` toward minus infinity adds less than one unit to a negative accumulator per rescale, which the halving more than offsets.

The block does not count keys. Past the bound the accumulators and l wrap modulo 2^W and 2^LW with no flag. The results are still exactly what the model gives, but they carry no meaning.

Reciprocal
~~~~~~~~~~

At a row end each tile takes a snapshot of acc_0 to acc_15 and l and normalizes them. The reciprocal of l is formed from a 64-entry seed table and one Newton step.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - quantity
     - width
     - definition
   * - k
     - 5
     - index of the most significant 1 of l (0 to LW - 1), 0 when l is 0
   * - n
     - LW
     - (l << (LW - 1 - k)) modulo 2^LW, l with its leading 1 at bit LW - 1
   * - mn
     - 16
     - n >> (LW - 16), the normalized row sum in Q1.15
   * - idx
     - 6
     - mn[14:9]
   * - y0
     - 9
     - RCP[idx], the seed, value y0 / 512
   * - tt
     - 25
     - mn * y0
   * - ee
     - 26
     - 2^25 - tt
   * - y1
     - 35
     - y0 * ee
   * - r
     - 16
     - y1[32:17]

RCP[i] = round(32768 / (64.5 + i)), rounded half up, for i = 0 to 63. RCP[0] is 508 and RCP[63] is 257. The seed is the reciprocal of the midpoint of each of the 64 mantissa intervals.

For every l of at least 1, r lies from 2^15 to 65,532, below 2^31 / mn. Newton's step from below never overshoots, and the truncations only lower r further. The value 2^k / l is approximated by r / 2^16.

When l is 0 the same formulas give k = 0, mn = 0, idx = 0, y0 = 508 and y1 = 508 * 2^25. Bit 33 of y1 is then set and is dropped by the selection of bits 32 to 17, giving r = 64,512. This case arises only past the overflow bound. It is defined so that the RTL and the model agree on it.

Quotient and rounding
~~~~~~~~~~~~~~~~~~~~~

Each lane's quotient q_j = acc_j / l is formed from the magnitude of acc_j and r, and is rounded to BF16 nearest even.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - quantity
     - width
     - definition
   * - sign
     - 1
     - acc_j < 0
   * - mag
     - W
     - abs(acc_j), unsigned. acc_j = -2^(W-1) gives 2^(W-1)
   * - P
     - W + 16
     - mag * r
   * - nb
     - 6
     - index of the most significant 1 of P
   * - m8
     - 8, then 9
     - (P >> (nb - 7)) & 0xFF, the leading 1 and seven mantissa bits
   * - g
     - 1
     - bit nb - 8 of P
   * - st
     - 1
     - OR of bits nb - 9 to 0 of P
   * - E
     - 8
     - nb - k + 111

When P is 0 the result is q = 16'h0000. Negative zero is never produced. Otherwise m8 is incremented when g is set and st or m8[0] is set. An increment that carries m8 to 256 sets m8 to 128 and increments E. The result is q = {sign, E[7:0], m8[6:0]}.

Because r is at least 2^15, nb is at least 15 whenever P is not 0, so the guard and sticky bits always exist. The bias term follows from q = P / 2^(16 + k) and the BF16 bias of 127. For l of at least 1, E lies from 99 to 162 at every legal W, so the result is never subnormal, infinite or NaN. The model mirrors these formulas exactly, including the case l = 0.

Error against exact division
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model's error against exact division is measured by ``model/measure_error.py``. The figures below are from its run at W = 32 with seed 2024 and were not repeated at the built width, over 205,328 results from realistic rows, one-key rows, rows with l = 4096, rows and row sums near 2^LW, rows with rising maxima and rows of negative and minimum values.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - figure
     - measured
   * - q_j against acc_j / l rounded to nearest even, worst
     - 1 BF16 unit in the last place
   * - share of results that differ from the rounded quotient
     - 0.16% (0.30% on realistic rows)
   * - q_j against the exact quotient acc_j / l, worst
     - 0.514 BF16 units in the last place
   * - r against 2^31 / mn, worst over every mn
     - 5.12 units of 2^-16
   * - interp against 4096 * 2^(f / 256), worst over every f
     - 1.17 units of 2^-12

A result that differs from the rounded quotient lies next to it, where acc_j / l falls close to a rounding boundary and the truncated r moves P across it.


Units
-----

Top level
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - unit
     - module
     - function
   * - score front end
     - ``attn_front_end``
     - admission (``score_ready``), row start and row end flags, issue of every accepted beat to the tiles, two score pipe registers
   * - SRAM sequencer
     - ``attn_sram_seq``
     - buffer states, fill input register, write and read pointers, lengths, ``fill_credit``, fill error flags, COMPUTE_RESET_SEEN
   * - value buffers
     - ``sram_256x128`` (8, ``u_sram_0`` to ``u_sram_7``)
     - buffer 0 is SRAMs 0 to 3 and buffer 1 is SRAMs 4 to 7. SRAM c of a buffer holds column group c
   * - value distribution
     - ``attn_value_dist``
     - buffer select after the SRAMs, the value register, and a 128-bit broadcast to the four tiles of each column group
   * - tiles
     - ``attn_tile`` (16, ``u_tile_r0_c0`` to ``u_tile_r3_c3``)
     - one query row and 16 columns each
   * - result collector
     - ``attn_collector``
     - 256-bit beat register, 16-beat result buffer, output register and ``res_*``
   * - activation pass-through
     - ``attn_act_pass``
     - two register stages for the 513-bit activation bus
   * - ring node
     - ``attn_ring_node``
     - register ring on ``ring_clk``, status and clear crossings
   * - synchronizers
     - ``sync_2ff``
     - reset synchronizers and every crossing between the clocks
   * - clock gates
     - ``clock_gate``
     - wrapper of the kit's integrated clock gate

Tile
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - unit
     - module
     - function
   * - input registers
     - ``attn_tile``
     - score, valid, row flags, the 128-bit value word and the reset, registered at the west pins
   * - exponent unit
     - ``attn_exponent``
     - running maximum (an 8-bit loop), d and w, clamp, table lookup, interpolation and weight
   * - lanes
     - ``attn_lane`` (16)
     - product p * v_j and the accumulator update, each with its own registered copy of dc and the clear flag
   * - row sum
     - ``attn_rowsum``
     - the same update for l
   * - snapshot bank
     - ``attn_snapshot``
     - copies acc_0 to acc_15 and l at a row end, so the next row starts at once
   * - reciprocal
     - ``attn_reciprocal``
     - leading-one detect, seed lookup, Newton step
   * - normalizer
     - ``attn_normalizer``
     - one lane per cycle for 16 cycles: magnitude, product with r, normalization and rounding to BF16
   * - tables
     - ``attn_interp_table``, ``attn_recip_table``
     - generated case statements
   * - result port
     - ``attn_tile``
     - 16-bit result and valid, registered at the east pins

The tiles run in lockstep from the same beats and need no handshake. A tile never stalls.


Pipeline and latency
--------------------

Edges are counted from edge 0, the ``clk`` edge at which the top accepts a beat.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - edge
     - unit
     - registered at this edge
   * - 0
     - front end
     - score, flags and the SRAM read request (chip enable and address)
   * - 1
     - value buffers
     - SRAM read. Score pipe register 1
   * - 2
     - value distribution
     - value register after the buffer select. Score pipe register 2
   * - 3
     - tile
     - tile input registers
   * - 4
     - exponent unit
     - m, d and w
   * - 5
     - exponent unit
     - dc, table outputs
   * - 6
     - exponent unit
     - interp
   * - 7
     - exponent unit
     - p, in four copies, one for each group of four lanes
   * - 8
     - lanes
     - p * v_j in each lane. 17 copies of dc and of the clear flag, one in each lane and one in the row sum
   * - 9
     - lanes, row sum
     - acc_j and l (the accumulator loop)
   * - 10
     - snapshot bank
     - acc_0 to acc_15 and l, on a row end
   * - 11 to 16
     - reciprocal
     - r at edge 16
   * - 17 to 35
     - normalizer
     - four stages (select and magnitude, two for the product, normalize and round). Lane j is in the tile result register at edge 20 + j
   * - 36
     - collector
     - 256-bit beat
   * - 37
     - collector
     - output register (``res_data``, ``res_valid``, ``res_last``). The result buffer is bypassed when it is empty
   * - 38
     - receiver
     - beat 15 is transferred, with ``res_ready`` high

Beat 0 of a row group is transferred at edge 23 and beat 15 at edge 38 after the edge that accepted the row's last key. The limit is 48. No accepted beat waits inside the block, so every row group whose results are not held back by ``res_ready`` meets this latency. The testbench measures it on every row. Its worst figure (``bench_result_latency_cycles``) is 38 in every one of the eleven runs of the sign-off bench of ``signoff/attn_tile.toml``, on the RTL and testbench of commit 05e6762. The pipeline is the same at 1.05 GHz, so the latency stays 38 cycles, which take 36.2 ns at 952 ps.


Score admission
---------------

The front end accepts a beat only when it can issue it to the tiles at once::

   score_ready = ~reset_active & word_available_q & (~score_row_end | ~row_in_flight_q)

``word_available_q`` is a register. It is set when the current read buffer is CLOSED and holds an unread word after this cycle's read, or when that buffer is exhausted and the other buffer is CLOSED.

``row_in_flight_q`` is set by the edge that accepts a row-end beat and cleared by the edge that transfers ``res_last``. The earliest following row end is therefore accepted at edge 39 relative to the previous one. Rows of 39 keys or more run at one key per cycle. A shorter row waits at the port on its row-end beat. Beats that do not end a row are never held back by a row in flight. A row-end beat whose row started on the same beat is a one-key row.

The first beat accepted after reset, and the beat after each accepted row end, is a row start. The front end gives it to the tiles as ``score_row_start``.

The path from ``score_row_end`` to ``score_ready`` is combinational. The two 350 ps port budgets leave it 252 ps of the 952 ps cycle inside the block, 222 ps after the setup uncertainty.


Value buffers and fill link
---------------------------

Organization
~~~~~~~~~~~~

The eight ``sram_256x128`` wrappers (each around ``fakeram_256x128``) form two buffers of four. A word holds one key's 16 INT8 values of one column group. All four SRAMs of a buffer share the address and write enable, and SRAM c takes ``fill_data[128c+127:128c]``. A buffer is either read or written in a cycle, never both. The single-port SRAMs therefore never see a read and a write together.

Buffers are filled and read in strict alternation, 0, 1, 0, 1 and so on, starting with buffer 0 after reset. Rows and buffers are independent. A row can span buffers, and a buffer can hold the end of one row and the start of the next. The fabric sends values in the order in which the scores will arrive, again for every row group.

Buffer states
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - state
     - meaning and exit
   * - UNCREDITED
     - After reset, until the buffer's initial credit is sent. Buffer 0's credit is sent in cycle 16 and buffer 1's in cycle 17, when it becomes FREE
   * - FREE
     - A credit has been sent for it. The first beat of a load becomes FILLING if this buffer is next in the fill order
   * - FILLING
     - Written from address 0. It becomes CLOSED at the edge at which the write of its last beat reaches the SRAMs
   * - CLOSED
     - Readable, with its length of 1 to 256 words. Reading runs through it in address order. The edge that reads its last word makes it FREE again and sets the credit register

Cycle 0 is the cycle that begins at the first edge at which the synchronized compute reset is deasserted. Cycle n begins at edge n. A signal high in cycle n is sampled by the receiving side at edge n + 1.

Fill
~~~~

A fill beat is captured in the fill input register at edge F. The register drives the SRAMs directly, and the write takes place at edge F + 1 at the beat's index within the load.

The decision to accept a load is made at its first beat. The load is accepted only if the buffer next in the fill order is FREE. Otherwise the whole load, up to and including its ``fill_last`` beat, is dropped and the sticky flag FILL_DROPPED is set. The load stays dropped even if a buffer becomes free before it ends.

``fill_last`` is mandatory on the last beat of every load, including a 256-beat load. The buffer closes at edge F + 1 of that beat. If beat 256 of a load comes without ``fill_last``, the buffer closes at that beat's write with 256 words and the sticky flag FILL_OVERLENGTH is set. Every following beat up to and including the next ``fill_last`` is then dropped. That loses the fabric's next load and its credit, and the link runs on one buffer until ``rst_n``. The beats dropped after an overlength load do not set FILL_DROPPED.

The block checks the buffer state, not a count of the fabric's credits. A gap between two beats of a load delays the load and is otherwise harmless.

Read and credit
~~~~~~~~~~~~~~~

Each accepted score beat reads the next word of the current read buffer, from address 0 to its length minus 1, at edge 1 relative to the beat. The read of the last word returns the buffer. It becomes FREE at that edge, the same edge sets the credit register, and ``fill_credit`` is high in the following cycle. The read pointer then moves to the other buffer. Each cycle with ``fill_credit`` high is one credit, which allows one load of 1 to 256 beats.

Throughput
~~~~~~~~~~

The round trip between the last read of a buffer and its next first read counts the credit register, the fabric's response of at most two cycles, the fill input register, the SRAM write and ``word_available_q``. Each buffer's round trip overlaps the reading of the other buffer, so the two buffers share one round trip of the fabric's response R plus two cycles for every 512 keys. With full 256-beat loads, gap-free, and a fabric that answers in two cycles, that is 512 keys in 516 cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - value
     - source
   * - keys per 1,000 cycles, two-cycle fabric
     - 992 (goal 980)
     - ``bench_keys_per_kcycle``, workload run of the sign-off bench of ``signoff/attn_tile.toml``, commit 05e6762
   * - keys per 1,000 cycles, six-cycle fabric
     - 984.6 expected, checked within 2
     - the same run


Results
-------

Beat k (k = 0 to 15) of a row group carries column 16c + k of query row r in ``res_data[16(4r+c)+15:16(4r+c)]``. ``res_last`` is high on beat 15. The collector registers the sixteen tile results into one 256-bit beat each cycle, and the output register drives the port. With ``res_ready`` low the beats go into the 16-beat result buffer, which holds one whole row group. The tiles never stall. The next row end is held at the score port until ``res_last`` has been transferred.


Activation pass-through
-----------------------

The 512-bit activation bus of the neighbouring matrix engine crosses the block from south to north through exactly two register stages, with no backpressure. ``act_out_valid`` and ``act_out_data`` follow ``act_in_valid`` and ``act_in_data`` two cycles later.

The two valid stages are reset by ``rst_n`` and clocked freely. Each data stage sits behind a clock gate that opens when its valid stage loads a 1. ``act_out_data`` therefore holds the last valid beat, and is undefined until the first valid beat has passed after power-up. A beat presented while the compute domain is in reset is lost, because its valid stage is held at 0.


Ring node
---------

Every block on the accelerator's register ring has one node, on ``ring_clk``. A packet is a header flit and a data flit in consecutive cycles. A request whose hop count is 0 is executed at this node and turned into a response. Other requests are forwarded with the hop count decremented, and responses are forwarded unchanged. Every flit leaves one ``ring_clk`` cycle after it arrives. The node has five registers (STATUS, CLEAR, SCRATCH, ID and REVISION). ID reads 0xA771 and REVISION reads 0x0001.

STATUS[4] (COMPUTE_RESET_SEEN) is a sticky flag of the compute domain, ``reset_seen_q`` in the SRAM sequencer. It is set while the synchronized compute reset is asserted and at the 4 ``clk`` edges after it ends, which a 3-bit hold count loaded with 4 during the reset provides. A reset of the minimum length therefore always leaves a record, even where STATUS[2] misses it. The flag crosses into ``ring_clk`` through its own synchronizer (``u_reset_seen_sync``) and is read 2 to 3 ring cycles late. CLEAR bit 2 clears it through a third four-phase handshake (req[2], ack[2]) beside those of bits 0 and 1. A bit-2 write while that handshake is busy is ignored rather than merged or held, because a held clear could erase a later reset. The set wins over a clear at the same edge, and the hold count keeps a clear requested before the reset ended from taking effect. The packet format, the registers, the timing of the clears and the crossings are specified in the Matterhorn-ATTN interface, section Register ring.


Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 22 20

   * - clock
     - period in func
     - period in shift
     - uncertainty setup, hold
     - drives
   * - ``clk``
     - 0.952 ns
     - 10 ns
     - 30 ps, 8 ps
     - compute domain, tiles, SRAMs
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - 300 ps, 8 ps
     - ring node and its side of the crossings

The two clocks are asynchronous to each other. Every crossing goes through ``sync_2ff``. The crossings are the five STATUS bits into ``ring_clk``, the three clear requests into ``clk`` and their acknowledges back into ``ring_clk``. No multibit value crosses.

Resets
~~~~~~

``rst_n`` resets the compute domain and ``ring_rst_n`` the ring domain. Both are active low and may be asserted asynchronously at the port. Each is synchronized by ``sync_2ff`` on its own clock (two flops, D from the port level) and applied synchronously, because no flop in the design has an asynchronous reset. The tiles take the top's synchronized reset through a register in the front end and register it once more.

The synchronized reset also gates each port's handshake directly, through one gate, so that no transfer completes at the edge at which the reset is first applied. While the compute domain is in reset ``score_ready``, ``fill_credit``, ``res_valid`` and ``act_out_valid`` are low and fill beats are dropped without a flag. While the ring domain is in reset ``ring_out_valid`` is low. A clock gate in front of registers that hold control state is opened during reset, so that the synchronous reset reaches them.

The minimum assertion of ``rst_n`` is 8 ``clk`` cycles. The longest chain that must see the reset is the synchronizer (two edges, three when the port changes close to an edge), the front end's tile reset register, the tile's own reset register and one applied edge in the tile, six edges in all. The remaining cycles are margin for the neighbours on the compute side, which restart with the block. The minimum assertion of ``ring_rst_n`` is 4 ``ring_clk`` cycles, which covers its synchronizer and one applied edge. A joint reset has a minimum of its own, the power-up order below.

At power-up both resets must be asserted, and ``ring_rst_n`` must reach the ring node before ``rst_n`` ends. ``ring_rst_n`` must therefore have been low for at least 4 ``ring_clk`` cycles when ``rst_n`` is released. Every joint reset must follow the same order, and that is its minimum. The compute side samples the ring node's clear requests from its first cycle out of reset. A request that the ring reset has not yet cleared is unknown there for a few ``clk`` cycles, and so are the flag that it may clear and the acknowledge that it returns. A bit-2 request that rose after the compute release would also clear COMPUTE_RESET_SEEN. With the order kept, the ring reset drops every request before ``rst_n`` is released, so no CLEAR written before the joint reset reaches the compute side after it, and the flag reads 1 after every joint reset. Where ``ring_rst_n`` is released first, a CLEAR written after that release is a new request, and a bit-2 clear among it follows the rule for a compute reset alone below. The STATUS synchronizers are not reset, so STATUS is defined from 2 to 3 ring cycles after both domains are out of reset, and it then reads 0x0010 until a fill beat comes before the credits. The four-state reset check runs the resets in this order at their minimum lengths.

A reset of the compute domain alone does the following.

* The block and its neighbours on the compute side (the score engine, the fabric's end of the fill link and the result receiver) restart together. Rows in flight and loads in flight are lost.
* Both buffers become UNCREDITED, the initial credits are sent again in cycles 16 and 17, and FILL_DROPPED and FILL_OVERLENGTH clear.
* After the reset the first accepted score is the first key of a new row group, the fabric starts a new load and the result receiver expects beat 0.
* The ring domain runs on. STATUS.COMPUTE_RESET is the synchronized compute reset taken through its own ``sync_2ff`` on ``ring_clk``, so it reads 1 while the compute domain is in reset, 2 to 3 ring cycles late. A reset shorter than one ``ring_clk`` period, such as the minimum of 8 ``clk`` cycles, may not be seen in that bit, and one of 20 ``clk`` cycles or more is always seen.
* COMPUTE_RESET_SEEN is set, and reads 1 after every reset of the minimum length or longer.
* A clear request pending across the reset is acknowledged as at any other time, 2 to 3 ``clk`` edges after it reaches the compute side, during the reset as well as after it, because the clear synchronizer is not reset. A bit-2 clear whose request reaches the compute side during the reset or in the 4 cycles after it has no effect.

A reset of the ring domain alone does the following.

* The ring node and its side of the crossings reset. SCRATCH becomes 0, the clear requests drop, the flits held in the node are lost and ``ring_out_valid`` is low.
* The compute domain runs on. Its flags keep their values, COMPUTE_RESET_SEEN included, and appear in STATUS after the reset.
* A clear whose request the compute side had already synchronized is done, otherwise it is lost. This holds for bit 2 as for bits 0 and 1. In func mode a request is high for at least one ``ring_clk`` cycle, 10.5 ``clk`` cycles, so the compute side always sees it unless it is itself in reset.

When both resets are asserted together and meet the joint minimum, each domain behaves as above, and the block starts from its reset state with no request pending and STATUS at 0x0010. Resets that overlap without meeting it behave as two resets alone.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - mode
     - scan_en
     - clocks
   * - func
     - 0
     - ``clk`` at 1.05 GHz, ``ring_clk`` at 100 MHz
   * - shift
     - 1
     - ``clk`` and ``ring_clk`` at 100 MHz

Scan
~~~~

Every flop is on a scan chain, and a chain never mixes clocks. The scan flops are swapped in after the floorplan and the chains are stitched by location after a first global placement. The RTL declares the scan ports, and ``scan_out`` is tied low in it.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - level
     - chains
     - content
   * - ``attn_tile``
     - 2
     - every tile flop, on ``clk``, ``scan_in[1:0]`` to ``scan_out[1:0]``. 1,434 and 1,433 flops (run 006, run 013)
   * - ``attn_top``
     - 0 to 7
     - on ``clk``. Chain k runs from ``scan_in[k]`` through tile chain k mod 2 of the four tiles of grid row k / 2 (``u_tile_r0_c<k/2>`` to ``u_tile_r3_c<k/2>``), west to east, and then back west through 842 or 843 top flops to ``scan_out[k]``. 6,574 to 6,579 flops each in release 1.0
   * - ``attn_top``
     - 8
     - the flops on ``ring_clk``, those of the ring node and its side of the crossings. 58 in release 1.0 and 63 in release 1.1

A lock-up latch (DLLx1, 32 in all) follows each tile's scan output. It is transparent while ``clk`` is low, so the next element of the chain captures half a cycle later (476 ps in func mode, 5 ns in shift) whatever the skew between the tile's tree and the top's. Each chain's ports sit on the west edge at the height of its grid row. No chain ends on the first stage of a synchronizer. The chain figures are from run 009 and the scan shift check, which shifts a walking one and a random pattern through every chain of both levels.

Release 1.1 adds 12 flops to the top, 7 on ``clk`` in the SRAM sequencer and 5 on ``ring_clk`` in the ring node. Each is stitched into the chain of its own clock just ahead of a register of the same clock, so chain 8 grows by five and the compute chains that hold those sequencer registers grow by seven flops in all. The scan shift check counts the chains from the netlist.

Clock gating
~~~~~~~~~~~~

Every register group with an enable sits behind a ``clock_gate`` (a wrapper of ``ICGx1_ASAP7_75t_R`` or a larger drive), with its test enable on ``scan_en``. The data stages of the pipelines are gated by the valid of the beat they capture, the accumulators by their update, the snapshot bank by a row end, the result buffer entries by their write and the activation data stages by their valid. Gates in front of control state are opened by the reset, as above.


RTL freeze
----------

The RTL is frozen at commit e77486f, the commit that set ACC_WIDTH to 36. Later RTL changes need a reason from a report, a review or a failing test, and the bench's coverage is held in CI from the freeze on. The outlines that follow from the frozen RTL are these.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - outline
     - derived from
   * - ``attn_tile``
     - 69.39 x 69.39 um die, 67.23 um square core
     - the synthesized area at 58% starting utilization, with 1.08 um of margin on each side
   * - ``attn_top``
     - 422.172 x 351.810 um die
     - the height of the four stacked SRAM pairs and the aspect ratio of 1.2

Floorplan
---------

The design is hardened as two partitions, each with its own sign-off level. ``attn_tile`` is placed and routed once and used sixteen times as a macro, with its abstract and a timing model for each corner. ``attn_top`` holds the tiles, the SRAMs and the shared logic, and is timed flat across the hierarchy with the tiles' extracted parasitics.

Tile outline
~~~~~~~~~~~~

``attn_tile`` is a square on M1 to M5 at 58% starting utilization. Its power pins are its M5 straps. The core was sized from the synthesized cell area with every flop counted at the size of its scan twin, which replaces it before placement, and from release 1.2 on it is held at that size, 249 rows of 1,245 sites.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - step
     - value
     - source
   * - synthesized cells
     - 17,241
     - run 012
   * - synthesized cell area
     - 2,410.9 um2
     - run 012
   * - core
     - 67.23 um square, 249 rows of 1,245 sites
     - sign-off of the routed tile
   * - margin to the outline
     - 1.08 um each side
     - pin and strap access
   * - outline
     - 69.39 x 69.39 um
     - sign-off of the routed tile, run 013
   * - routed cell area
     - 2,763.5 um2, 62% of the core
     - run 013

The first 36-bit netlist (16,923 cells, 2,385.6 um2) gave a 66.96 um core of 248 rows at 57.9% (run 006). The netlist that synthesis gives under the 700 ps output budget is larger by 318 cells and takes one row more.

The input registers and the exponent unit sit at the west edge beside the input pins, and the snapshot bank, the reciprocal and the normalizer at the east beside the result pins. Timing-driven placement puts the units in this order without region guides. The lanes form an uneven array between them, and the row sum sits at the north-east beside the reciprocal (run 002, run 006).

Top outline and placement
~~~~~~~~~~~~~~~~~~~~~~~~~

``attn_top`` is a rectangle 1.2 times wider than high, with signals on M2 to M7 and M8 and M9 for power. The sixteen tiles, all in orientation R0, form a 4 x 4 array. Grid column r (from the west) holds query row r, and grid row c (from the south) holds column group c. The tiles and SRAMs are placed at multiples of the M4 track pitch in y, because their M4 pins stand on that pitch from their origin and the router reaches them only there.

West of the array a strip holds, from the west edge, the input column (score front end, ring node and reset synchronizers) and then the four SRAM pairs stacked from south to north. Pair c lies beside grid row c and contains SRAM c (mirrored, pins east), a 20 um SRAM channel and SRAM c + 4 (pins west). The SRAM channel holds the SRAM sequencer with the fill input register, the buffer select and the hold buffers on the SRAM inputs. The value registers lie between SRAM c + 4 and the array. The collector strip lies along the east edge (run 009).

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - dimension
     - value
     - derivation
   * - SRAM (``fakeram_256x128``)
     - 16.72 x 84.0 um
     - macro size
   * - SRAM pair width
     - 53.44 um
     - 2 x 16.72 + 20
   * - core height
     - 349.65 um
     - 4 x 84.0 + 3 x 2.7 between pairs + 2 x 2.7, on the 0.27 um rows
   * - die height
     - 351.810 um
     - core + 2 x 1.08 um
   * - die width
     - 422.172 um
     - 1.2 x die height, on the site grid
   * - tile pitch
     - 81.378 um in x, 81.27 um in y
     - 69.39 + 12 um, rounded down to the site width in x and the M4 pitch in y
   * - channels
     - 11.988 um between grid columns, 11.88 um between grid rows
     - pitch - 69.39
   * - input column, gap to the array
     - 16.2 um, 8.1 um
     - settings
   * - collector strip
     - 28.7 um
     - remainder of the core width

The figures are those of run 009. The SRAM stack sets the height as long as the array (4 x 69.39 + 3 x 11.88 = 313.2 um) and two 8.1 um strips stay below it. The array sets the width.

Values run east along grid row c from the value register to the west pins of the four tiles of that row. Scores run east from the front end. Score pipe register 2 has one copy for each query row, with its copy of the row flags and the valid, and each copy feeds only the four tiles of its grid column. Results run east from each tile's east pins to the collector, about 290 um from grid column 0.

The activation bus runs straight north over the array, with bit i entering and leaving at the same x. Its pins stand in bit order at a pitch of 0.576 um. The first register stage is a row in the channel between grid rows 0 and 1, and the second a row in the channel between grid rows 2 and 3, each bit over its own pins. The three segments of the bus are then 90 to 160 um long (run 009).

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 38 12 16 22

   * - edge
     - interface
     - pins
     - layer
     - position
   * - west
     - clocks and resets, score stream, ring, scan
     - 124
     - M4
     - scan chain k at the height of grid row k / 2
   * - south
     - fill link
     - 515
     - M5
     - under the input column and the SRAM strip
   * - south
     - activation bus in
     - 513
     - M5
     - under the array, in bit order
   * - north
     - activation bus out
     - 513
     - M5
     - above the array, in bit order
   * - east
     - results
     - 259
     - M4
     - beside the collector strip

The tile has its inputs (152 pins, clock, reset and scan included) on its west edge and its outputs (19 pins) on its east edge, on M4. Data crosses the array from west to east.


Power grid and IR drop
----------------------

Static IR drop is held within 3% per rail, shared as 1.0% inside the tile and 2.0% at the top, because the drops of the two levels add. Each SRAM is taken at 5 mW.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - level
     - layer
     - straps
   * - tile
     - M1, M2
     - followpin rails
   * - tile
     - M5
     - 0.12 um wide at a pitch of 2.7 um, which are the tile's power pins
   * - top
     - M1, M2
     - followpin rails of the top's own cells
   * - top
     - M5
     - 0.12 um at 2.7 um over the top's cells, and 0.12 um at 2.16 um over each SRAM onto its M4 pins
   * - top
     - M6
     - 0.288 um at 5.4 um, which feed the tiles' M5 pins where they cross them
   * - top
     - M7
     - 0.544 um at 10.8 um
   * - top
     - M8, M9
     - 1.6 um at 12.5 um, so that every 16 um bump pad covers a strap of its own rail in each direction

The M6 and M7 straps leave 86% of their layers' tracks to signals. M6 has twice the straps of M7, because most of the top's drop lies in the M6 straps that carry the current to the tiles (run 010).

The bumps stand in rows 50 um apart, with VDD and VSS alternating every 25 um along each row, so that each rail's bumps are 50 um apart both ways. The pattern is centred on the die and has 63 VDD and 56 VSS sites with 16 um pads (``flow/top/bump_sources.py``, run 010). The sign-off sources are spread over the M8 and M9 straps under each pad rather than placed at one point, because a single source point per bump roughly doubles the reading (an estimate of the plan).

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - level
     - VDD drop
     - VSS drop
     - source
   * - tile
     - 0.115%
     - 0.101%
     - tile sign-off, workload activity at TT, fed at its M5 pins
   * - top
     - 0.95%
     - 1.38%
     - run 010, an estimate at SS with guessed activity and 21.5 mW a tile, fed at the bump pads

Both drops were taken at 1.0 GHz in release 1.0. In that release the tile drew 8.30 mW on the workload run at TT (tile sign-off). The power of the block was planned at about 250 mW in func mode at 1.0 GHz, of which 40 mW is in the SRAMs (an estimate, since the SRAM model is typical only). The top's sign-off measured 221.0 mW with the activity of the workload run (run 021), an estimate for the same reason. Section Power gives release 1.2's figures, also at 1.0 GHz.


Power
-----

Power is measured by the sign-off's power check on the routed and extracted layout of each level, at TT, with the activity of the testbench's workload run. The activity comes from a gate simulation of the routed netlist without cell delays, so glitches are left out of every figure. A trial is judged the same way, with the power check alone in an output folder of its own, against a baseline measured alike. The flow's own power report, taken at placement with a default activity at SS, is not used to judge.

At the top, the tiles and the SRAMs are macros. The sign-off's ``macro_power_mw`` holds each tile at its own run's ``power_mw`` and each SRAM at its Liberty power (about 2.85 mW on the workload) plus the fixed 5 mW of the limits. The top's own figure, its logic and clock without the tiles and the SRAMs, is therefore ``power_mw - macro_power_mw``, and a change in the tile does not reach it. When the power check runs alone, without the tile's run beside it, the tiles count at zero, which lowers ``power_mw`` but leaves the own figure as it is. The SRAM model is typical only, so the top's totals are estimates.

Baseline
~~~~~~~~

The baseline is release 1.1's RTL rebuilt with release 1.1's scripts and run through the sign-off on the locked bench (run 031). The tile signs off (27 checks passed). The top fails two checks, named under Results, which do not touch its power figure. The tables give the classes of the power check and the main rows of the breakdown by cell role and by the unit that a cell feeds (``flow/power_report.py``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ``attn_tile``, class
     - mW
     - share
   * - clock network
     - 1.466
     - 17.7%
   * - sequential
     - 3.350
     - 40.5%
   * - combinational
     - 3.465
     - 41.8%
   * - of which leakage
     - 0.015
     - 0.2%
   * - total
     - 8.280
     - 100%

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``attn_tile``, cell role
     - cells
     - mW
     - share
   * - registers
     - 2,867
     - 3.350
     - 40.5%
   * - clock-tree buffers
     - 153
     - 0.900
     - 10.9%
   * - clock gates
     - 54
     - 0.566
     - 6.8%
   * - hold buffers
     - 786
     - 0.236
     - 2.9%
   * - repair buffers
     - 415
     - 0.142
     - 1.7%
   * - other buffers and inverters
     - 3,669
     - 0.723
     - 8.7%
   * - logic
     - 10,530
     - 2.363
     - 28.5%

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``attn_tile``, unit fed
     - cells
     - mW
     - share
   * - lanes
     - 10,916
     - 4.862
     - 58.7%
   * - value delay
     - 1,160
     - 1.161
     - 14.0%
   * - clock tree
     - 153
     - 0.900
     - 10.9%
   * - exponent unit
     - 710
     - 0.608
     - 7.3%
   * - input registers
     - 638
     - 0.462
     - 5.6%
   * - row sum, snapshot bank, reciprocal, normalizer and shared cells
     - 4,898
     - 0.287
     - 3.5%

The tile's power lies in its registers and the lanes that they feed. Repair left little to take back: hold and repair buffers draw 0.38 mW together, and 14,124 of the 18,475 standard cells are at drive x1. SLVT cells draw 0.818 mW.

At the top the own figure is 26.185 mW of 221.432 mW. The rest is ``macro_power_mw`` (195.247 mW): the sixteen tiles at 8.280 mW each and the eight SRAMs at 22.763 mW of Liberty power and 40 mW fixed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``attn_top`` own, cell role
     - cells
     - mW
     - share
   * - repair buffers
     - 19,579
     - 14.533
     - 55.5%
   * - registers
     - 6,808
     - 4.288
     - 16.4%
   * - hold buffers
     - 15,276
     - 3.468
     - 13.2%
   * - clock-tree buffers
     - 479
     - 2.501
     - 9.6%
   * - clock gates, lock-up latches, port buffers, other buffers and logic
     - 6,512
     - 1.396
     - 5.3%

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``attn_top`` own, unit fed
     - cells
     - mW
     - share
   * - ports (cells fed only from inputs or feeding only outputs)
     - 10,560
     - 6.424
     - 24.5%
   * - tile inputs
     - 5,570
     - 5.173
     - 19.8%
   * - activation pass-through
     - 5,195
     - 4.854
     - 18.5%
   * - SRAM inputs
     - 5,552
     - 3.184
     - 12.2%
   * - clock tree
     - 479
     - 2.501
     - 9.6%
   * - value distribution, SRAM sequencer, front end, collector and ring
     - 21,298
     - 4.048
     - 15.5%

Unlike the tile, the top spends more than half of its own power in the buffers that repair put on long nets: the nets into and over the tiles, the ports and the activation bus. 1,771 of its cells are SLVT and draw 1.825 mW.

Targets
~~~~~~~

Each level's target is 0.9 times its baseline, on what the level itself contains. The sign-off records both figures as goals without a bound (``tile_power_mw`` and ``top_own_power_mw``), and the own power check (``make check-power``) judges them. A target missed after three different, well-founded attempts stays as the row ``power`` of the pending file with its best figure, and does not hold back the sign-off of the limits.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - level
     - figure
     - baseline
     - target
   * - ``attn_tile``
     - ``power_mw``
     - 8.280 mW
     - 7.452 mW
   * - ``attn_top``
     - ``power_mw - macro_power_mw``
     - 26.185 mW
     - 23.567 mW

Recovery
~~~~~~~~

Recovery is built into the layout flow of both levels as below. The RTL, synthesis and the tile's tree are those of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - step
     - what it does
   * - recovery in repair
     - After the setup repair of the clock-tree and global-route stages, repair downsizes cells and moves them to a higher Vt until the worst path at SS is 25 ps from missing. The accumulator loop stands near 30 ps and keeps its margin, and sign-off reads about 13 ps more than the flow. Recovery runs no earlier than the clock tree, because the loop's slack depends on the skew between each lane's gate branches, which exists only once the tree stands
   * - hold
     - The hold margins are unchanged (tile 10 ps, top 25 ps, the top's final stage 10 ps), and hold buffers are not recovered
   * - crosstalk buffering
     - The router's buffering against crosstalk is turned off at the top in release 1.2. Those buffers sat on the top's nets into the tiles and over them, which no limit asks for. Release 1.3 turns it on again
   * - SRAM clock feed
     - Each SRAM's clock buffer is fed from the level of the register tree, up to four levels above its leaf, that brings its clock nearest the registers' median. The H-tree's nets are left alone. Release 1.3 replaces the feed with the SRAM branch (section Top clock distribution)
   * - long clock nets
     - Clock nets that the SRAM hookup made long get buffers of their own
   * - port buffers
     - Every switching port of the top other than the clocks keeps a buffer: the repeaters that a port meets are set dont_touch, so that recovery cannot fold them into the logic behind, and any other port gets a buffer of its own, outputs too
   * - scan-enable tree
     - ``scan_en`` is held by case analysis in both modes, so its nets carry no slew in the flow's timer and recovery may shrink their buffers. After recovery the tree is repaired to its slew limit with the port free, and the final stage counts its limits among its misses
   * - final stage
     - The top's final stage repairs the routed clock tree in up to eight rounds aimed at 30 ps of skew, then sizes each SRAM's clock buffer, and a buffer that feeds only SRAM buffers, to bring the SRAMs' arrival nearest the registers' median on the extracted wires, and, when a check misses or the trim changed a cell, repairs in the router's edit session with a setup margin of 0 and a hold margin of 15 ps, with every other cell locked

The top's pins are placed from a table written from release 1.1's routed abstract (``flow/top/pins.tcl``), because the pin placer, which release 1.0 used, chooses positions within each edge from the netlist and moved 876 pins of the rebuilt top (run 034). The SRAM clock feed, the long clock nets, the port buffers, the scan-enable repair and the SRAM clock trim are not savings in themselves. In the baseline, release 1.1's hookup fed three SRAM clock buffers from one leaf net over about 100 um, their inputs saw 362 ps of slew against 320 ps, and the top failed the sign-off's electrical check.

Results
~~~~~~~

Every trial was judged by the power check on its routed layout and by the own clock check (run 032). The candidate is trial F2 of run 032; the release adds the closure of run 034 to it and was signed off in run 035.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 12 30

   * - trial
     - tile ``power_mw``
     - top's own
     - flat skew
     - outcome
   * - baseline (run 031)
     - 8.280 mW
     - 26.185 mW
     - 105.6 ps
     - the top fails the sign-off's electrical check (SRAM clock slew) and its clock check (port skew 92.0 ps against 50 ps)
   * - A1: recovery in repair
     - 8.280 mW
     - 24.809 mW
     - 54.8 ps
     - taken. Nothing to recover in the tile, whose setup repair already sizes for area
   * - A2: A1 and the router's power pricing in placement and repair
     - 8.154 mW
     - 24.766 mW
     - 52.4 ps
     - not taken. The tile's tree had 131 buffers instead of 153, and its insertion rose by 16.3 ps at SS (164.3 to 180.6 ps), which moves the tiles against the top's registers. Cells moved from SLVT and LVT to RVT with no gain at TT
   * - A3: A2 and no crosstalk buffering at the top
     -
     - 21.660 mW
     - 59.9 ps
     - the crosstalk change taken, without A2's power pricing
   * - T3: tile tree built for 80 ps of slew, buffers up to x8, registers drawn together
     - 8.248 mW
     -
     -
     - not taken. The saving is 0.4%, and the tile's insertion rose by 34.5 ps
   * - candidate (run 032, trial F2)
     - 8.280 mW
     - 20.173 mW
     - 63.9 ps
     - A1, no crosstalk buffering at the top, the SRAM clock feed and the long clock nets buffered
   * - release (run 035)
     - 8.280 mW
     - 21.366 mW
     - 37.6 ps
     - the candidate with the port buffers, the scan-enable repair, release 1.1's pins and the SRAM clock trim (run 034); SIGNOFF PASS at both levels

The breakdown of the top shows where the candidate's saving lies.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ``attn_top`` own, cell role
     - baseline, cells and mW
     - candidate, cells and mW
     - change, mW
   * - repair buffers
     - 19,579, 14.533
     - 6,757, 7.114
     - -7.420
   * - hold buffers
     - 15,276, 3.468
     - 10,003, 2.209
     - -1.258
   * - registers
     - 6,808, 4.288
     - 6,808, 4.974
     - +0.686
   * - clock-tree buffers
     - 479, 2.501
     - 516, 2.804
     - +0.303
   * - port buffers, other buffers and inverters
     - 3,481, 0.743
     - 2,801, 2.305
     - +1.562
   * - the rest
     - 3,031, 0.653
     - 3,031, 0.768
     - +0.115
   * - total
     - 48,654, 26.185
     - 29,916, 20.173
     - -6.012

SLVT cells at the top fall from 1,771 to 40, and cells of drive x6 or more from 2,142 to 424. The hold buffers fell by a third at unchanged margins. The tile's breakdown is the baseline's within 0.001 mW in every row.

The candidate met the top's target with 20.173 mW against 23.567 mW, 23.0% below the baseline, and the release meets it with 21.366 mW, 18.4% below: its 440 port buffers draw 0.686 mW, and the final stage's hold repair after the SRAM clock trim leaves 13,492 hold buffers at 3.067 mW (run 035). The tile misses its target of 7.452 mW after three trials. The one trial that saved power in the tile (A2, 1.5%) came from its clock tree and moved the tile's insertion, and the tile's setup repair already sizes its cells for area, which leaves recovery nothing to take. The miss stands as the row ``power`` of the pending file with 8.280 mW.

Two clock changes were tried alone on the baseline placement. Buffering the long clock nets after the SRAM hookup gave 115.7 ps of flat skew, and feeding each SRAM buffer from the tree level nearest the registers' median gave 126.0 ps. Together, on the candidate, they give 63.9 ps. The top's final stage then repairs the routed tree in up to eight rounds aimed at 30 ps, each kept only where the skew falls and every met check stays met, which gives 51.4 ps (run 032, trial C7), still over the project's 50 ps. Its extremes were two activation groups behind their own clock gates. On the release layout, with the pins fixed, the registers spread only 37.6 ps, and the SRAMs set the skew at 61.0 ps, until the final stage's SRAM clock trim brought it to 37.6 ps (runs 034 and 035).


Timing
------

Corners
~~~~~~~

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip variation early and late, on cells and nets. The SRAM model is typical only. It takes a 10% derate, and every figure that rests on it is an estimate.

Clock trees
~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the registers, so each tree is built for a tight spread of register arrivals rather than for a short insertion delay. The constraints are read again once the tree stands, and setup and hold are then repaired at SS and FF together.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - setting
     - ``attn_tile``
     - ``attn_top``
   * - root buffer
     - BUFx12 (LVT) at the ``clk`` pin
     - BUFx16f (LVT)
   * - tree cells
     - BUFx4f, BUFx6f, BUFx8, BUFx12 (LVT)
     - BUFx4f, BUFx6f, BUFx8, BUFx12f, BUFx16f (LVT)
   * - wire priced as
     - M5
     - M6 and M7
   * - tree routed on
     - M4 and M5
     - trunks on M6 and M7
   * - skew bound given to the builder
     - 20 ps
     - 70 ps, about 20 ps after the builder's reserve for legalization and routing
   * - slew aim
     - 50 ps
     - 50 ps
   * - macro sinks
     - none
     - none. Tile ``clk`` pins on the H-tree below, SRAM ``clk`` pins on a branch of their own from the trunk
   * - hold repair margin
     - 10 ps
     - 25 ps, and the ECO stage repairs every end under 10 ps

The tree cells are LVT, so that the trees take no share of the SLVT cap. The trunks run on the upper layers, so the builder prices its wires by their resistance (19.3 ohm/um on M5) in place of the platform's 51.4 ohm/um, which would make it insert buffers that the real wire does not need. The tile's 20 ps bound keeps the builder from spending skew on timing. The tile's 54 clock gates are balanced against the free branches, and the bound covers both.

At the top the builder builds the tree of the top's own registers and clock gates only. The tiles' ``clk`` pins hang from an H-tree of placed buffers, and the SRAMs' from a branch of their own off the trunk. The structure and its arrivals are derived below.

Hold into the SRAMs takes about 50 ps at every corner (an estimate on the typical-only model), and its buffers go into the SRAM channel.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure, routed tile
     - SS
     - FF
   * - mean insertion delay over the 2,867 registers
     - 164.3 ps
     - 95.7 ps
   * - skew between registers, derates included
     - 39.2 ps
     - 26.6 ps
   * - spread of register arrivals without derates
     - 11.1 ps
     -

The figures are from run 013, where the tree has 153 buffers in six levels. The timer's own skew report reads 131 ps, because it counts the clock gates, whose clock pins lie near the root.

Top clock distribution
^^^^^^^^^^^^^^^^^^^^^^

The sixteen tile clock pins lie on the tiles' west edges, on M4, 42.54 um above each tile's lower edge. With the tile pitch of the floorplan they form a grid of 81.378 um in x and 81.36 um in y. A branch point halfway between two grid columns falls in the middle of a tile, where no buffer can stand. Halfway between two grid rows, measured at the pins, falls in the vertical channel west of the column, which runs the full height of the core. The tree therefore joins the pins of a column in the vertical channels and the columns along the middle horizontal channel, and its buffers stand only in channels.

.. list-table::
   :header-rows: 1
   :widths: 16 22 34 14 14

   * - level
     - buffers
     - position
     - branch
     - cell
   * - trunk
     - 2
     - 4 um east of the ``clk`` port, and the middle of the SRAM channel, both at the port's height
     - 4 and 40 um
     - BUFx16f
   * - root
     - 1
     - middle horizontal channel, midway between the outer columns
     - 153 um from the trunk
     - BUFx16f
   * - half
     - 2
     - middle horizontal channel, midway between columns 0 and 1, and 2 and 3
     - 81.38 um
     - BUFx12f
   * - column
     - 4
     - vertical channel 4.05 um west of the column's pins, at the mean height of its four pins
     - 48.53 um
     - BUFx12f
   * - pair
     - 8
     - vertical channel 4.05 um west of the pins, midway between the two pins it drives
     - 81.36 um
     - BUFx12f
   * - pins
     - 16 tile pins
     - 
     - 44.73 um
     - 

The positions are computed from the tile instances and their pins by query, and the buffers are fixed and kept from repair. Every branch of a level has the same length and the same load, so each pin sees five buffer levels below the trunk and 256 um of wire. The trunk and the root's branches run on M6 along the port's height, and the column branches on M7 in the vertical channels. The placement estimate gives the pins 264.3 ps at SS within 0.7 ps, and the extracted layout of run 023 239.6 to 243.8 ps.

A tile's registers follow its pin by the clock tree path of the tile's slow view, 164 to 171 ps at the pin's slew. The builder's register tree alone takes about 380 ps from its root, so its root is fed from the trunk at the point (the port, or after the first or second trunk buffer) whose arrival brings the median register arrival nearest to the tiles' registers. In run 023 the tiles' registers stand at 440.2 ps on the estimate and the median register at 384.2 ps when fed from the port, so the root is fed after the second trunk buffer. Each SRAM is first hung, as before, beside the ungated leaf whose register lies nearest to its pin. Up to release 1.1, an SRAM whose pin then lands more than 10 ps after the median register is fed one level higher up the tree, at most twice. From release 1.2 on, each SRAM's buffer is fed from the level, up to four above its leaf, that brings its pin nearest the median register, and the clock nets that this leaves long are buffered (section Power, subsection Recovery).

From release 1.3 on, the SRAMs hang on no register leaf. Their clock pins face each other in pairs across the channel between the two SRAM stacks, and a branch of placed buffers runs up that channel: one buffer at the middle height of the eight pins, one at the middle of each half, and one for each facing pair at the pair's height, with its output midway between the two pins. Every SRAM pin therefore sees the same three buffers and the same wire. The branch is fed after the first or second trunk buffer through a chain of SLVT delay stages, BUFx4f, because its three levels alone would clock the SRAMs about 200 ps ahead of the registers. The tap and the number of stages are chosen at build time so that the SRAMs' estimated late arrival at SS lands 10 ps ahead of the registers' median, which allows for the register tree's long nets coming out faster after routing than the estimate prices them. SLVT stages scale from SS to FF as the register tree does. The branch is fixed and kept from repair like the H-tree, and nothing trims it afterwards.

The trunk offers the register tree's feed only in steps of about 35 ps. In release 1.3 SLVT delay stages at the register tree's root take up what the step leaves, each kept only while it brings the registers' median nearer the tiles' registers. Without them the top's registers stood 13 ps ahead of the tiles' at SS and 20 ps at FF on the routed top, which left the hold of the result outputs at -0.2 ps across the hierarchy (run 039).

In the flat arrivals of run 023 the sixteen tiles' registers span 15.2 ps together, 11.1 ps of which lies inside a tile, and the skew across the hierarchy is 48.5 ps. What remains is the spread of the builder's register tree, whose collector registers span about 48 ps. The ECO stage evens out the routed register tree first, in up to eight rounds aimed at 30 ps of skew as the top's own view gives it, each kept only where that skew falls and every met check stays met. That view counts the tiles by their pins and views, so the rounds can leave the skew across the hierarchy above its limit, as in run 041.

From release 1.3 on, the top flow trims the late branches of its register tree on the routed layout, in a stage after the ECO. Each register's arrival is taken as the own clock check takes it, the middle of its early and late arrival at SS, in a session with the slow corner alone. Registers more than 24 ps after the median are late. The cells on their clock paths, from the register back to the first fixed or kept cell, are offered one size up or one threshold voltage lower, and the step that most lowers the late registers' summed excess over that bound is kept, as long as no register of the top comes earlier than the earliest did before. The changed cells are legalized with every other cell locked and their nets are routed again; the ECO's timing pass then judges both corners and repairs only what misses. The median of the top's registers lies about 16 ps after the tiles' earliest registers (411.1 and 395.1 ps in run 041), so the bound leaves the skew across the hierarchy near 40 ps. In run 041, without the trim, gated leaves of the front end's row-3 stage 2 and of the activation bus's group 3 came up to 449.0 ps, 53.9 ps after the tiles' earliest registers. In run 042 the trim changed six buffers, four to SLVT and two one size up; the top's registers span 396.2 to 434.8 ps, and the skew across the hierarchy is 39.7 ps.

The proposed limits are 30 ps of skew and 300 ps of insertion delay at SS in the tile, and 50 ps of skew and 500 ps of insertion across the hierarchy from the top's clock port (``mk/checks.mk``). The insertion limits keep the 5% derate on the tree within 25 ps. The limits are set in picoseconds and are the same at 1.05 GHz as at 1.0 GHz. The top's tree figures are taken from its routed run.

Top port budgets
~~~~~~~~~~~~~~~~

The budgets are the delays of the neighbouring blocks outside this block, in func mode, counted from the mean clock arrival at the registers. The minimum delay is 0 on every port. Because they are the neighbours' delays, the budgets stay in picoseconds and do not shrink with this block's period. Each port path inside the block is therefore left the period less its budget, 48 ps less than at 1.0 GHz.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 18 16

   * - ports
     - input delay
     - output delay
     - left inside the block
     - clock
   * - ``score_*``
     - 350 ps
     - 350 ps
     - 602 ps
     - ``clk``
   * - ``fill_*``
     - 500 ps
     - 500 ps
     - 452 ps
     - ``clk``
   * - ``res_*``
     - 450 ps
     - 450 ps
     - 502 ps
     - ``clk``
   * - ``act_*``
     - 400 ps
     - 400 ps
     - 552 ps
     - ``clk``
   * - ``scan_in``, ``scan_out`` (func)
     - 300 ps
     - 300 ps
     - 652 ps
     - ``clk``
   * - ``ring_in_*``, ``ring_out_*``
     - 4.5 ns (45%)
     - 4.5 ns (45%)
     - 5.5 ns
     - ``ring_clk``

In shift mode the ports keep the budgets of func mode, and the scan ports on ``clk`` take 4.0 ns. The 10 ns clocks meet them with room. ``rst_n`` and ``ring_rst_n`` are asynchronous and are bounded, in both modes, by a maximum delay of 952 ps, one ``clk`` period of func mode, into the first flop of their synchronizer. ``scan_en`` is static in func mode. The crossings inside the block keep the same bound of 952 ps in both modes, with the clock latencies ignored and hold not checked, because the synchronizer resolves the arrival time.

Tile port budgets
~~~~~~~~~~~~~~~~~

Every tile input is registered at the west pins and every output comes straight from a register at the east pins. The tile's budgets split the 952 ps cycle between the top's driving flop and wire and the tile's own pin paths. They are set in the tile's constraints and in its sign-off configuration, counted from the mean clock arrival at the tile's registers, with a BUFx4 driver and a 10 fF load on every port.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - tile ports
     - top's share
     - tile's share
     - tile constraint
   * - every input
     - 600 ps
     - 352 ps
     - input delay 600 ps max, 0 min
   * - ``res_valid``, ``res_data``, ``scan_out``
     - 700 ps
     - 252 ps
     - output delay 700 ps max, 0 min

The top's 600 ps on the input side covers its flop's clock-to-output (about 70 to 110 ps in the SS Liberty), the longest wire and the skew between the top's registers and the tile's. The longest wire runs from the value register to the farthest tile pin, about 350 um. A 350 um M6 route is about 4.2 kOhm and 62 fF from the kit's layer values, which two or three repeaters bring to about 200 ps at SS (an estimate). The score path has two pipe registers on the way, and each copy of pipe register 2 feeds only the four tiles of its grid column, so its segments are no longer. None of these delays shrinks with the period, so the top keeps its 600 ps and 700 ps at 952 ps, and the tile's own pin paths give up the 48 ps by which the period shrinks. The tile's 352 ps leaves its pin-to-register path one buffer and the register's setup.

On the output side the tile needs only its register's clock-to-output and a pin buffer within 252 ps. At 1.0 GHz the placed tile met the 700 ps budget with 87.2 ps to spare at ``scan_out[1]``, the end of a chain, and the result outputs with 136 ps or more (release 1.0, run 012), so each had more than the 48 ps that the shorter period takes. The top's 700 ps covers the result wire to the collector and the collector register's setup. Flat timing across the hierarchy checks both sides with the real clock arrivals.

Accumulator loop
~~~~~~~~~~~~~~~~

The update acc_j = (clear ? 0 : acc_j >>> dc) + product, and l = (clear ? 0 : l >> dc) + p in the row sum, must complete in one cycle, because the next key's term depends on it at the next edge. The loop runs from the accumulator, the registered dc, the registered clear flag and the registered product, through the clamped arithmetic shift and the clear select, into the W-bit add and back to the accumulator. No multicycle or false path may cover it, because the loop carries a new operand every cycle and a relaxed check would accept a wrong sum.

The dc and clear registers are copied seventeen times, one copy in each lane and one in the row sum, so that the fanout inside the loop is one lane's shifter. The weight p is kept in four copies, one for each group of four lanes. The copies carry keep attributes so that synthesis does not merge them. At 1.0 GHz the loop was the tile's worst path after routing, with +30.8 ps at SS and +466.9 ps at FF on extracted wires (release 1.0, run 013). Each lane has a capture gate and an update gate, and the skew between their branches is what the repair after the tree closes. Flat timing reports the loop's worst slack at both corners for every tile instance, for the sixteen lanes and for the row sum apart, and fails where either has no timed path or an exception reaches its registers.

Threshold voltage mix
~~~~~~~~~~~~~~~~~~~~~

SLVT cells are limited to 28% of the cells at each level, following the product's Vt mix. They are used on the accumulator loop cone, and LVT and RVT cells everywhere else, with a swap by slack. Synthesis prices the SLVT twin of each cell above its area, so that it is chosen only where a path needs it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - level
     - SLVT share
     - source
   * - ``attn_tile``, routed
     - 4.8%
     - run 013 (LVT 25.8%, RVT 69.5%)
   * - ``attn_top``, placed
     - 2.2%
     - run 009

Timing results
~~~~~~~~~~~~~~

The figures below were measured at 1.0 GHz in release 1.0. Those of release 1.2, also at 1.0 GHz, are given in section Release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - layout
     - setup WNS, SS
     - hold WNS, FF
     - source
   * - ``attn_tile``, routed and extracted
     - +30.8 ps
     - +11.0 ps
     - run 013
   * - ``attn_tile``, sign-off timing
     - +43.7 ps
     - +10.6 ps
     - tile sign-off
   * - ``attn_top``, placed, ideal clocks
     - +122.6 ps
     -
     - run 009
   * - ``attn_top``, routed and extracted
     - +21.3 ps
     - +16.5 ps
     - run 015
   * - ``attn_top``, sign-off timing
     - +33.5 ps
     - +15.0 ps
     - run 019
   * - ``attn_top``, tree evened out in the ECO stage, extracted
     - +20.9 ps
     - +17.1 ps
     - run 020
   * - ``attn_top``, tree evened out, sign-off timing
     - +25.4 ps
     - +16.9 ps
     - run 021
   * - both levels flat, tree evened out
     - +19.8 ps
     - +11.0 ps
     - run 020
   * - ``attn_top`` on the H-tree, sign-off timing
     - +47.4 ps
     - +16.6 ps
     - run 025
   * - both levels flat, H-tree
     - +30.8 ps
     - +11.0 ps
     - run 025

The top's figures rest on the SRAM's typical-only view and are estimates. On the H-tree of run 025 the
worst setup paths at sign-off are port paths, from ``fill_valid`` into the SRAM sequencer's state
(+47.4 ps) and from ``res_ready`` into a result entry's clock gate (+67.0 ps), and the worst hold ends
are scan-shift hops between activation registers (+16.6 ps at FF). Flat, the worst setup path is the
accumulator loop of each tile (+30.8 ps) and the worst hold end lies inside a tile (+11.0 ps).

Hand-off views
--------------

Each level is handed over as the views below, written from its final routed database by ``make views``. Every timing model and SPEF file is written in a session that holds the libraries of its own corner alone, because with several corners loaded the fast model would carry the slow clock-to-output. The models are written from the func constraints without the driving cells, whose delay would otherwise be counted into every arc.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - content
   * - GDS
     - the layout, with the standard cells as instances, and at the top the tile's layout merged in
   * - LEF
     - the abstract: size, signal pins, obstructions over every layer in use, and the supply pins VDD and VSS (at the top they include the M8 and M9 straps)
   * - Liberty, SS, TT and FF
     - one timing model a corner, with the clock tree path of the clock pins
   * - Verilog
     - the routed netlist without fill and tap cells
   * - SPEF, SS, TT and FF
     - the extracted parasitics; the kit has one set of extraction rules, so the three files hold the same extraction
   * - SDC, func and shift
     - the constraints of each mode as the timer holds them, with the port budgets resolved to reference pins, so that no other file is read

The models carry no on-chip variation derate. A session that reads them applies the 5% derate of the constraints, as it does to the cells. With the derate and propagated clocks, every boundary port of both levels times within 1.0 ps of the routed level with its parasitics, at SS and FF (run 024).

The kit's SRAM (``fakeram_256x128``) has no layout, so it is an empty cell in the top's GDS. Its timing rests on a typical-only model with a 10% derate, so every figure through an SRAM, in the top's models and in the top's timing results, is an estimate.


Release 1.1
-----------

Release 1.1 is the block of release 1.0 with one change to the top. In release 1.0 a compute reset of the minimum 8 ``clk`` cycles is shorter than one ``ring_clk`` period, so it can pass without STATUS showing it, although it loses the rows and loads in flight. Release 1.1 adds COMPUTE_RESET_SEEN (STATUS[4]) with its clear through CLEAR bit 2, and REVISION at address 0x4, which reads 0x0001 and tells the two releases apart. Every joint reset now follows the power-up order, which is its minimum. The change was reviewed before it was built, as the plan was (Matterhorn-ATTN design review, section Release 1.1 change).

The tile, the ports, the pins, the outline, the port budgets and every other behaviour are those of release 1.0. The change adds 12 flops with their logic to the SRAM sequencer and the ring node, and three crossings: the flag from ``u_sram_seq.reset_seen_q`` into ``u_ring_node.u_reset_seen_sync``, req[2] into ``u_sram_seq.g_clear[2].u_clear_sync`` and ack[2] into ``u_ring_node.g_ack[2].u_ack_sync``. The crossing constraints find the synchronizers by name (``u_ring_node.*sync.meta*`` and ``u_sram_seq.g_clear*.u_clear_sync.meta*``). These patterns match the new synchronizers, so the constraints are unchanged.

Release 1.1 was built as an ECO of release 1.0's routed top, at commit 103333c, where the flow below stands. Release 1.2 folds the change into the sources and no longer carries the ECO flow. At release 1.1 the frozen RTL and scripts stayed as they were, and make still rebuilt release 1.0's database from them. The RTL change is a patch in ``eco/`` that make applies to a copy of the sources. The patched top is synthesized with the top's own script, and the logic cones of the changed and new registers are patched into release 1.0's final routed layout, which is then repaired and written out as the top's hand-off views. The tile is not touched. The ECO has its own sign-off configuration, ``attn_top_eco``, with the limits of the top.

ECO flow
~~~~~~~~

The ECO runs as stages of its own on release 1.0's final routed database, each writing a database.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - stage
     - what it does
   * - sources
     - copies ``rtl/`` and ``tb/`` under the build folder and applies ``eco/rtl.patch`` and ``eco/tb.patch``
   * - synthesis
     - synthesizes the patched top with the top's script, settings and constraints
   * - patch
     - compares every endpoint of the new netlist (register data and clock-gate enables, macro inputs, output ports) with release 1.0's synthesized netlist. An endpoint whose cone differs in structure is simulated on 4,096 random patterns with the cells' Liberty functions, and only one whose value differs counts as changed, because synthesis maps untouched logic differently once the netlist around it changes. The cones of the changed and new endpoints are written as cells to create, with their leaves joined to the layout's nets of the same registers, macros and ports
   * - functional
     - creates the cells, hooks each new register to the clock leaf and scan-enable net of a register of the same clock and stitches it into that register's chain just ahead of it, reads the constraints again so that their exceptions bind to the new pins, sweeps the old cones' dead gates, places the new cells at the mean of the cells they join, legalizes with every start cell locked, pads the patched register inputs to 10 ps of hold at both corners, and routes the changed nets incrementally
   * - repair
     - times the routed layout at both corners and repairs only if a path misses, with the same limits on what it may touch
   * - views
     - writes the GDS and the top's hand-off views with release 1.0's view script

The repair leaves the frozen design alone. The router's own hold pass pads every end that meets hold narrowly, hundreds across the top, so the ECO pads only the register inputs on the nets that the patch changed, and setup repair runs without the steps that may change the clock tree. The sign-off configuration ``attn_top_eco`` keeps the top's limits, modes and constraints, names the new crossing of the flag, and judges the layout against release 1.0's final DEF under ``[frozen]``: pins, pin order, outline, placement and clock tree, with the 12 new registers and the 8 swept gates listed. Its goals bound the size of the change from its design: at most 74 cells added (the 62 of the patch and one hold buffer for each new register), 8 removed, none resized or moved, and 150 nets rerouted.

Release 1.1 was signed off on its ECO layout in run 029 (``SIGNOFF PASS attn_top_eco``, 30 checks passed). The top's setup slack at SS is +49.3 ps and its hold slack at FF +16.6 ps, against +47.4 ps and +16.6 ps in release 1.0. Flat timing, the accumulator loop of every tile instance, the skew across the hierarchy, the drop and the power are those of release 1.0.

Release 1.2
-----------

Release 1.2 is the block of release 1.1, laid out again from its RTL at both levels with less power. Release 1.1's RTL and testbench patches are folded into the sources, and the functional ECO flow and its sign-off configuration are retired. Releases 1.0 and 1.1 are rebuilt from their release commits. The change was reviewed before it was built (Matterhorn-ATTN design review, section Release 1.2 change).

The function is release 1.1's, and REVISION stays 0x0001, because it names the register interface, which does not change. The ports, pin positions and layers, the tile and die outlines, the tile array and channels, the clocks, modes, constraints and every locked limit are those of release 1.1. The tile's core is taken from release 1.1 (249 rows of 1,245 sites) instead of from the synthesized area, so that a smaller netlist cannot move the outline and the top's tile pitch. The start utilization is 57.97%. The testbench of release 1.1 is locked.

The flow changes are those of section Power, subsection Recovery: recovery in repair down to a 25 ps setup margin at SS after the clock tree, no crosstalk buffering at the top, the SRAM clock feed with the long clock nets buffered, and what closing the top needed (run 034): a buffer at every switching port, the scan-enable tree repaired after recovery, and the SRAM clocks trimmed on the routed tree. The top's pins are placed from release 1.1's abstract, and both levels' abstracts and written constraints equal release 1.1's (run 035, ``make check-views-same``). The tile's clock insertion is unchanged (164.4 ps at SS against 164.3 ps). The top's register insertion moves earlier, from a mean of 428.8 ps to 409.9 ps at SS, and the Matterhorn-ATTN integration notes give the new range.

One ``make signoff`` from a clean checkout of commit 5dceb63 gives SIGNOFF PASS at both levels, passes every own check and view check, and keeps the tile's power target open (run 035). The top's setup is +35.5 ps at SS and its hold +12.9 ps at FF, the skew across the hierarchy is 37.6 ps, and the top's own power is 21.366 mW.

The release runs of both levels passed on the release commit, dbee7e0, with the lock and the record of run 035 (run 036): ``attn_tile`` 28 checks passed and ``attn_top`` 30. One ``make signoff`` from a clean checkout of dbee7e0 gives the same layouts, figures and verdicts as run 035 (run 037). One item is open: the tile's power target is missed after three trials, at 8.280 mW against 7.452 mW.

Release 1.3
-----------

Release 1.3 is release 1.2's block closed at 1.05 GHz, a ``clk`` period of 952 ps, as a speed grade that drops into the same place in the chip. The function, the register interface (REVISION stays 0x0001), the ports, the pins and their layers, the tile and die outlines, the tile array and its channels, the ring clock and scan shift at 100 MHz, and every other locked limit are those of release 1.2. The testbench is release 1.1's, with a run for a fill beat in cycle 0 after a compute reset, a random generator of its own for the ring's idle data, and a STATUS read in ``reset_seen`` that waits out the synchronizers. Release 1.2 stays the 1.0 GHz grade and is rebuilt from its release commit in a clone with no lock beside it. The change was reviewed before its layouts were built (Matterhorn-ATTN design review, section Release 1.3 change).

The port budgets stay in picoseconds, so every port path inside the block has 48 ps less (section Top port budgets). The tile keeps the top's side of its own budgets, 600 ps in and 700 ps out, and its pin paths take the 48 ps (section Tile port budgets). No register stage is added at any port, because the testbench checks the fill link, its credits, row admission and the result latency of 38 cycles to the cycle. The RTL is release 1.2's apart from the reset value of the fill sequencer's drop decision.

Release 1.2's flow at 952 ps gives the tile and the accumulator loop enough slack with no change, because synthesis reads the shorter period (run 038). Synthesis adds 0.38% of the tile's cell area, and the tile starts at 58.17% of its fixed core. The top's worst path becomes the combinational one from ``score_row_end`` to ``score_ready``, and ``fill_valid`` and ``res_ready`` keep more than 33 ps, so the sequencer's next-state logic was not changed.

The flow changes of release 1.3 are these.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - change
     - what it does
   * - crosstalk cures
     - The router's cures against crosstalk run at the top again, on the reset nets, the tiles' inputs and the wires over the tiles, as in release 1.1.
   * - setup after the scan-enable repair
     - The scan-enable repair, which runs with the scan enable free after power recovery, also cures the nets into and over the tiles, so setup is repaired again after it at the clock-tree and global-route stages.
   * - SRAM clock branch
     - The SRAMs have a branch of their own from the trunk, with placed buffers and SLVT delay stages (section Top clock distribution). The hookup to register leaves, the feed levels and the trim on the routed tree are retired.
   * - register tree's root
     - SLVT delay stages at the root of the register tree bring the top's registers to the tiles' registers.
   * - tile pins and scan outputs
     - The tile's pins are placed from a table written from release 1.2's routed abstract, because the pin placer moved 169 pins on the resynthesized netlist. Each scan output of the tile has a buffer of its own beside its pin.
   * - clock trim
     - The top's registers clocked more than 24 ps after their median, at SS as the own clock check reads them, are brought in by stepping the cells on their clock paths up in size or down in threshold voltage on the routed layout (section Top clock distribution).

A fill beat in cycle 0 after a compute reset starts a dropped load (section Resets), since the sequencer's registered drop decision comes out of reset set, the decision of the reset state.

Release 1.3 is signed off in run 042, a ``make signoff`` of commit 9e0ff2f from a clean clone, which gives SIGNOFF PASS at both levels with every own check passing in the same run. The release runs of both levels pass in run 043, from a clean clone of commit d8d4d42, on the same layouts. The tile's setup is +36.5 ps at SS and its hold +9.9 ps at FF, the top's +47.6 ps and +20.1 ps. Across the hierarchy, flat timing reads +25.3 ps of setup at SS and +9.9 ps of hold at FF in both modes, and the accumulator loop +37.2 ps of setup and +27.5 ps of hold in the lanes and +50.1 ps and +32.4 ps in the row sum of every tile instance. The skew across the hierarchy is 39.7 ps at SS, with the top's late clock branches trimmed (section Top clock distribution); run 041, before the trim, read 53.9 ps. The top's registers are clocked at 442.0 ps at SS and 238.3 ps at FF, and the tile's insertion is 178.6 ps at SS. The tile starts at 58.17%, the SLVT shares are 5.98% in the tile and 2.30% at the top, and the crosstalk cures take the top to 46,466 placed cells.

On the workload at TT a tile draws 8.713 mW and the top 230.42 mW, of which 27.141 mW is the top's own logic and clock, and the static drop is 0.121% in the tile and 1.096% at the top (run 042). The energy is 219.4 pJ per cycle and 231.8 pJ per accepted key, at 1.0567 cycles per key. In run 041 the top's own power was 5.769 mW above release 1.2's, mostly in the 19,072 repair buffers that follow the crosstalk cures (15.780 mW).
