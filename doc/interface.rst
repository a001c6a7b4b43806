Matterhorn-ATTN interface
=========================

The block has four data interfaces on ``clk`` (the score stream from the west, the fill link and the activation input from the south, the activation output to the north and the results to the east) and the register ring on ``ring_clk`` from the west. ``attn_top`` has no other ports. The arithmetic, the buffer states and the reset rules behind them are in the Matterhorn-ATTN specification.

Timing at the ports is described in cycles. Cycle n begins at ``clk`` edge n. A signal that is high in cycle n is sampled by the receiving side at edge n + 1. A valid/ready transfer takes place at an edge at which both were high in the cycle before it.


Ports of attn_top
-----------------

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 11 8 50

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - compute clock
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - compute reset, active low, asserted asynchronously, synchronized to ``clk`` inside
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - ring clock, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - west
     - ring reset, active low, synchronized to ``ring_clk`` inside
   * - ``score_valid``
     - in
     - 1
     - ``clk``
     - west
     - a score beat is offered
   * - ``score_ready``
     - out
     - 1
     - ``clk``
     - west
     - the beat is accepted. Combinational from ``score_row_end``, otherwise from registers
   * - ``score_data``
     - in
     - 64
     - ``clk``
     - west
     - four Q8.8 scores of one key, query row r in [16r+15:16r]
   * - ``score_row_end``
     - in
     - 1
     - ``clk``
     - west
     - this beat is the last key of the row group
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - south
     - a fill beat is present
   * - ``fill_data``
     - in
     - 512
     - ``clk``
     - south
     - one key's 64 INT8 values, column j in [8j+7:8j]
   * - ``fill_last``
     - in
     - 1
     - ``clk``
     - south
     - last beat of a load, mandatory on every load
   * - ``fill_credit``
     - out
     - 1
     - ``clk``
     - south
     - one credit for each cycle in which it is high
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - east
     - a result beat is offered
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - east
     - the receiver takes the beat
   * - ``res_data``
     - out
     - 256
     - ``clk``
     - east
     - sixteen BF16 results, tile (r, c) in [16(4r+c)+15:16(4r+c)]
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - east
     - beat 15 of a row group
   * - ``act_in_valid``
     - in
     - 1
     - ``clk``
     - south
     - activation beat valid
   * - ``act_in_data``
     - in
     - 512
     - ``clk``
     - south
     - activation beat
   * - ``act_out_valid``
     - out
     - 1
     - ``clk``
     - north
     - ``act_in_valid`` two cycles later
   * - ``act_out_data``
     - out
     - 512
     - ``clk``
     - north
     - ``act_in_data`` two cycles later, held between valid beats. After a compute reset it can hold a beat that the reset kept from the port
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - west
     - a flit is present
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - west
     - flit
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - west
     - a forwarded flit is present
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - west
     - forwarded flit
   * - ``scan_en``
     - in
     - 1
     - static in func
     - west
     - 1 selects shift mode
   * - ``scan_in``
     - in
     - 9
     - ``clk``, ``ring_clk``
     - west
     - chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     - ``clk``, ``ring_clk``
     - west
     - chain outputs, tied low in the RTL and stitched by the flow

Every output is driven by a register except ``score_ready``. ``fill_credit``, ``res_valid``, ``act_out_valid`` and ``ring_out_valid`` pass through one gate with their domain's synchronized reset after the register. The port budgets are given in the Matterhorn-ATTN specification, section Top port budgets.


Ports of attn_tile
------------------

Inputs are on the tile's west edge and outputs on its east edge. Every input is registered at the west pins, and ``res_valid`` and ``res_data`` come straight from registers at the east pins. All ports are on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 8 58

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - west
     - compute clock
   * - ``rst_n``
     - in
     - 1
     - west
     - the top's synchronized reset, active low. Registered once in the tile and applied synchronously
   * - ``score_valid``
     - in
     - 1
     - west
     - a key for this tile in this cycle. ``score_data``, ``score_row_start``, ``score_row_end`` and ``value_data`` are read only in cycles with it high
   * - ``score_data``
     - in
     - 16
     - west
     - this tile's row score, Q8.8
   * - ``score_row_start``
     - in
     - 1
     - west
     - first key of a row
   * - ``score_row_end``
     - in
     - 1
     - west
     - last key of a row. With ``score_row_start`` on the same key it marks a one-key row
   * - ``value_data``
     - in
     - 128
     - west
     - sixteen INT8 values, column 16c + j in [8j+7:8j]
   * - ``scan_en``
     - in
     - 1
     - west
     - shift mode
   * - ``scan_in``
     - in
     - 2
     - west
     - two chains, unread in the RTL
   * - ``res_valid``
     - out
     - 1
     - east
     - high for 16 consecutive cycles for each row
   * - ``res_data``
     - out
     - 16
     - east
     - BF16 result of lane 0 first, then lane 1 to lane 15
   * - ``scan_out``
     - out
     - 2
     - east
     - tied low in the RTL, stitched by the flow

The tile never stalls and has no ready. If its input registers capture the row's last key at edge T, lane j is in the result register at edge T + 17 + j, and ``res_valid`` is high in cycles T + 17 to T + 32. After a reset the tile takes a key from the second cycle with ``rst_n`` high. The top presents two row ends with no reset between them at least 39 cycles apart. The tile's behaviour for row ends closer than that is not specified.


Score stream
------------

The score engine offers one key's four scores per beat with ``score_valid``. Once it has raised ``score_valid`` it must hold the beat (``score_data`` and ``score_row_end``) stable until the beat is accepted, because ``score_ready`` depends on ``score_row_end``. ``score_valid`` must not depend on ``score_ready``.

``score_ready`` is high when the compute domain is out of reset, a value word is available for the beat, and either the beat does not end a row or no row group is in flight. A row group is in flight from the edge that accepts its row-end beat to the edge that transfers its ``res_last``. The first beat accepted after reset and the beat after each accepted row end start a new row group.

Every accepted beat consumes the next value word in load order. The score engine and the fabric must therefore agree on the order of keys, again for every row group.


Fill link
---------

The link carries loads of 1 to 256 beats from the fabric into the buffer next in the fill order. It has no ready. Flow control is by credit.

* Each cycle with ``fill_credit`` high is one credit, which allows one load.
* The block sends two initial credits, in cycles 16 and 17 after its synchronized reset is released. Cycle 0 is the cycle that begins at the first edge at which the synchronized reset is deasserted. If ``rst_n`` rises at least a setup time before edge a, cycle 0 begins at edge a + 1, and a rise close to edge a can move it to edge a + 2.
* Afterwards a credit is sent in the cycle after the edge that reads the last word of a buffer.
* A load is a sequence of beats with ``fill_valid`` high. Its beat i is written to word i of the buffer. The beat with ``fill_last`` high ends it.
* Beats of a load may have gaps between them, which only delay the load.

A fill beat sampled at edge F is written at edge F + 1. A buffer closes at the edge at which its ``fill_last`` beat is written, and a score beat can be accepted for its first word from the following cycle. The response that the fabric must give is in the Matterhorn-ATTN integration notes, section Fill link.


Results
-------

The result of a row group leaves as 16 beats on ``res_*``. Beat k (k = 0 to 15) carries column 16c + k of query row r in ``res_data[16(4r+c)+15:16(4r+c)]``, for every r and c. ``res_last`` is high on beat 15 and low on the others. Beats leave in order, and the beats of one row group leave before any beat of the next.

``res_valid`` and ``res_ready`` follow the usual valid/ready rules. While ``res_valid`` is high and ``res_ready`` is low, ``res_data`` and ``res_last`` are held stable. ``res_ready`` may change in any cycle. While beats wait in the result buffer, ``res_valid`` stays high and one beat is transferred at every edge with ``res_ready`` high. The latency with ``res_ready`` high is given in the Matterhorn-ATTN specification, section Pipeline and latency.


Activation bus
--------------

``act_out_valid`` and ``act_out_data`` in cycle n + 2 are ``act_in_valid`` and ``act_in_data`` of cycle n. There is no backpressure. ``act_out_data`` keeps the last valid beat while ``act_out_valid`` is low, and after a compute reset it can hold a beat that the reset kept from the port. While the compute domain is in reset ``act_out_valid`` is low and beats presented at the input are lost.


Register ring
-------------

Packet format
~~~~~~~~~~~~~

A packet is two flits in consecutive ``ring_clk`` cycles, each with ``ring_in_valid`` high. The first is the header and the second the data flit.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - header bits
     - field
     - values
   * - [15:14]
     - kind
     - 2'b01 read request, 2'b10 write request, 2'b11 response, 2'b00 reserved
   * - [13:8]
     - hop count
     - nodes still to pass before the target
   * - [7:4]
     - zero
     - sent as 0, passed on unchanged
   * - [3:0]
     - address
     - register address at the target node

The data flit carries the write data of a write request or a response. It is don't-care in a read request and carries the read data in a read response.

Node behaviour
~~~~~~~~~~~~~~

Every flit leaves on ``ring_out_*`` one ``ring_clk`` cycle after it arrives. A flit sampled at ring edge t is driven in the cycle that begins at edge t, and the next node samples it at edge t + 1.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - header received
     - forwarded
   * - read request, hop count 0
     - header with kind 2'b11 and the other bits unchanged, then the register's read data in place of the data flit
   * - write request, hop count 0
     - header with kind 2'b11 and the other bits unchanged, then the data flit unchanged. The register is written
   * - request, hop count n > 0
     - header with hop count n - 1, then the data flit unchanged
   * - response or reserved kind
     - header and data flit unchanged

A valid flit that does not directly follow a header is taken as a new header. Packets may follow each other without idle cycles. The header is forwarded before the node knows whether a data flit follows. A header whose data flit does not come in the next cycle is therefore forwarded as above (a hop-0 request as a response header), nothing is read or written, and the next valid flit is taken as a header.

A read returns the register's value at the edge that samples the data flit. A write takes effect at that edge. One packet is handled at a time, so two accesses never meet at the node.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 18 50

   * - addr
     - name
     - access
     - reset value
     - bits
   * - 0x0
     - STATUS
     - RO
     - 0x0010 once both domains are out of reset
     - [0] FILL_DROPPED, sticky. [1] FILL_OVERLENGTH, sticky. [2] COMPUTE_RESET, the compute domain is in reset. [3] ROW_IN_FLIGHT. [4] COMPUTE_RESET_SEEN, sticky, set by every compute reset. [15:5] read 0
   * - 0x1
     - CLEAR
     - WO, reads 0
     - 0x0000
     - writing 1 to bit 0 clears FILL_DROPPED, to bit 1 FILL_OVERLENGTH and to bit 2 COMPUTE_RESET_SEEN. Bits [15:3] are ignored
   * - 0x2
     - SCRATCH
     - RW
     - 0x0000 (``ring_rst_n``)
     - 16 bits, no effect on the block
   * - 0x3
     - ID
     - RO
     - 0xA771
     - block identifier
   * - 0x4
     - REVISION
     - RO
     - 0x0001
     - revision of the register interface, 0x0001 from release 1.1 on
   * - 0x5 to 0xF
     -
     - reads 0
     -
     - writes are ignored

A write to STATUS, ID, REVISION or an unused address is ignored. Its response carries the written data.

STATUS bits 0 to 4 live in the compute domain (FILL_DROPPED, FILL_OVERLENGTH and COMPUTE_RESET_SEEN in the SRAM sequencer, COMPUTE_RESET from the synchronized compute reset, ROW_IN_FLIGHT in the front end). Each crosses into ``ring_clk`` through its own two-flop synchronizer, which no reset clears. A read therefore sees the compute side as it was 2 to 3 ring cycles earlier. FILL_DROPPED is set by the first beat of each dropped load, and FILL_OVERLENGTH by beat 256 of a load without ``fill_last``. Each is set at the edge that samples that beat (edge F in section Fill link), which for beat 256 is one edge before its write.

COMPUTE_RESET_SEEN (``reset_seen_q``) records that the compute domain has been reset since the flag was last cleared. It is set at every ``clk`` edge while the synchronized compute reset is asserted and at the four edges after the reset ends, those that begin cycles 1 to 4. Cycle 0 begins at the first edge at which the synchronized reset is deasserted, as for the fill link. A 3-bit hold count, loaded with 4 during the reset and counted down to 0 after it, keeps the set active on those edges. The flag is therefore 1 after every compute reset of the minimum length or longer, the power-up reset included, even when COMPUTE_RESET does not show the reset. It stays 1 until it is cleared through CLEAR bit 2.

Clear handshake
~~~~~~~~~~~~~~~

Each clear bit i (0 to 2) is a four-phase request and acknowledge between the domains.

#. A write to CLEAR with bit i set raises req[i] on the ring side, at the edge that samples the write's data flit.
#. The compute side synchronizes req[i] and clears flag i on its rising edge. It returns ack[i], which is its synchronized req[i].
#. The ring side drops req[i] when its synchronized ack[i] is high, and the compute side drops ack[i] when it sees req[i] low.

The bits of one write are handled independently, each by its own rule below, so a write that sets bits 0, 1 and 2 clears each flag once.

A bit-0 or bit-1 write while req[i] is high is merged with the pending request, and the flag is cleared once. One that comes while req[i] is low but the synchronized ack[i] is still high is held and raises req[i] once ack[i] has fallen. In func mode, with the data flit of the write that raised req[i] sampled at ring edge W, a bit-0 or bit-1 write whose data flit is sampled at W + 1 to W + 3 is merged, one sampled at W + 4 or W + 5 is held and raises req[i] at W + 6, and one sampled at W + 6 or later starts a new clear.

A bit-2 write while req[2] is high or the synchronized ack[2] is high is ignored. It is neither merged nor held, because a held clear would erase a compute reset that came after the write. In func mode, with the data flit of the accepted write sampled at ring edge W, the synchronized ack[2] rises at W + 2, req[2] falls at W + 3 and the synchronized ack[2] falls at W + 5. A bit-2 write whose data flit is sampled at W + 1 to W + 5 is therefore ignored, and one sampled at W + 6 or later is accepted.

In func mode flag i is cleared 3 to 4 ``clk`` cycles after req[i] rises, well within the ring cycle after W. A STATUS read whose data flit is sampled at W + 4 or later sees the clear, unless the flag has been set again since. One sampled at W + 3 may or may not.

Clear against a compute reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clear of COMPUTE_RESET_SEEN removes the compute resets that ended before it and leaves those that end after it. Near the end of a reset the outcome depends on when req[2] rises, counted in the cycles after that reset (cycle 0 begins at the first edge at which the synchronized reset is deasserted).

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - req[2] rises
     - COMPUTE_RESET_SEEN after the clear
   * - before the end of cycle 0
     - Reads 1. The reset survives the clear
   * - in cycle 1
     - Reads 1 or 0, depending on how the clear synchronizer resolves
   * - in cycle 2 or later
     - Reads 0. The reset is merged into the flag that the clear removes

The compute side clears the flag at the third or fourth ``clk`` edge after req[2] rises, and the set wins at every edge up to the one that begins cycle 4. A clear whose request reaches the compute side during the reset or in cycles 0 to 3 after it is therefore acknowledged without effect. Counted at the port, cycle 0 is the second cycle after the one in which ``rst_n`` rises, for a rise at least a setup time before the edge that ends that cycle (section Fill link). A req[2] that rises while ``rst_n`` is low, in the cycle in which ``rst_n`` rises or in the 2 cycles after that cycle therefore leaves the flag at 1, and one that rises in the third cycle after it is the cycle-1 case of the table.

Host procedure
~~~~~~~~~~~~~~

A host learns of compute resets from COMPUTE_RESET_SEEN, because COMPUTE_RESET can miss a reset shorter than one ``ring_clk`` period.

#. Read REVISION. 0x0001 is release 1.1 or later. A block that reads 0 there is release 1.0 and has no COMPUTE_RESET_SEEN.
#. After every reset, and whenever it polls the block, read STATUS and check bit 4.
#. When bit 4 is 1, write CLEAR with bit 2 set. Then read STATUS with a data flit sampled 4 or more ring cycles after the write's data flit. Bit 4 = 0 confirms the clear. Bit 4 = 1 means that a compute reset came after the write or that the write was ignored, and the step is repeated.
#. Treat the reset as having lost the rows and loads that were in flight at the CLEAR write.

A reset that ends between the STATUS read and the CLEAR write is merged into the flag that the write clears. The recovery must therefore cover what was outstanding at the CLEAR write, not at the earlier read. A host that waits for the response of each read before its next write never writes bit 2 during a busy handshake.


Where requests meet
-------------------

Each row names a resource and the requests that can meet on it, with the outcome.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - resource
     - requests
     - outcome
   * - one buffer
     - a fill write and a read
     - Cannot happen. A buffer is read only once CLOSED, which is after its last write has reached the SRAMs, and written only after the read of its last word has made it FREE
   * - the two buffers
     - a fill write to one and a read of the other in one cycle
     - Both take place, in different SRAMs
   * - one buffer
     - the read of its last word and the first beat of a load for it, at one edge
     - The beat is dropped as a load for a buffer that is not FREE. The buffer becomes FREE only at that edge
   * - score port
     - a row-end beat while a row group is in flight
     - Held at the port with ``score_ready`` low, up to the edge after the one that transfers ``res_last``. Beats that do not end a row are accepted
   * - score port
     - a beat with no value word available
     - Held at the port until a word is available
   * - fill link
     - the first beat of a load while the next buffer in the fill order is not FREE (a load before the initial credits, a load beyond the fabric's credits, a load to a buffer still being read)
     - The whole load up to and including its ``fill_last`` is dropped, even if a buffer becomes FREE meanwhile. FILL_DROPPED is set. Traffic resumes with the next load
   * - fill link
     - beat 256 of a load without ``fill_last``
     - The buffer closes with 256 words and FILL_OVERLENGTH is set. Every beat up to and including the next ``fill_last`` is dropped, without FILL_DROPPED. The fabric's next load and its credit are lost, and the link runs on one buffer until ``rst_n``
   * - fill link
     - a load shorter than 256 beats without ``fill_last``
     - The block cannot see the end. The next load's beats are written after it into the same buffer until a ``fill_last`` or word 256. Scores then meet the wrong values, and no flag is set unless word 256 is reached without ``fill_last``
   * - fill link
     - fill beats during the compute reset
     - Dropped without a flag
   * - result port
     - ``res_ready`` held low
     - Beats stay in the 16-beat result buffer with the output stable. The tiles do not stall and nothing is lost. The next row-end beat is held at the score port until ``res_last`` has been transferred
   * - STATUS flag
     - a set and a clear of one flag in the same compute cycle (for COMPUTE_RESET_SEEN, the reset or its four-edge hold against a clear)
     - The set wins and the flag stays 1
   * - STATUS
     - a ring read and a compute-side update
     - The order is free. The read returns the value of 2 to 3 ring cycles earlier
   * - STATUS
     - a ring read and a set or clear of COMPUTE_RESET_SEEN
     - The order is free. COMPUTE_RESET and COMPUTE_RESET_SEEN cross through separate synchronizers, so a read can show COMPUTE_RESET = 1 while COMPUTE_RESET_SEEN still reads 0
   * - CLEAR
     - a bit-0 or bit-1 write while the previous clear of the same bit is in progress
     - Merged or held, as in the clear handshake. A flag set again between the two can survive a merged write
   * - CLEAR
     - a bit-2 write while req[2] or the synchronized ack[2] is high
     - Ignored, neither merged nor held. In func mode this is a write whose data flit is sampled 1 to 5 ring cycles after that of the accepted write. COMPUTE_RESET_SEEN keeps any set that comes after the accepted clear
   * - CLEAR
     - one write with bits 0, 1 and 2 set
     - Each bit follows its own rule, and each flag is cleared once
   * - COMPUTE_RESET_SEEN
     - a bit-2 clear requested during a compute reset or just before it ends
     - The set wins. For every clear whose req[2] rises before the end of cycle 0 after the reset, the flag reads 1 afterwards and the request is acknowledged as usual
   * - COMPUTE_RESET_SEEN
     - a compute reset that ends shortly before req[2] rises
     - If req[2] rises in cycle 2 or later after the reset, the reset is merged into the flag that the clear removes and the flag reads 0. If it rises in cycle 1, either outcome can occur. The host therefore bases its recovery on its CLEAR write
   * - ring node
     - a header whose data flit does not follow
     - Forwarded, not executed. The next valid flit is a header
   * - activation bus
     - a beat in every cycle
     - Every beat passes. The bus shares no resource with the other interfaces


Resets during a transfer
------------------------

A reset of either domain may begin in any cycle of a transfer. The synchronized reset is asserted 2 or 3 edges after the port falls. A transfer that completes in that window is lost with the rest of the traffic in flight. From the first cycle of the synchronized reset no port of that domain completes a transfer.

.. list-table::
   :header-rows: 1
   :widths: 16 30 27 27

   * - transfer
     - ``rst_n`` alone
     - ``ring_rst_n`` alone
     - both
   * - score beats
     - ``score_ready`` low. Accepted beats and the row group in flight are lost. After reset the first accepted beat starts a new row group
     - unaffected
     - as ``rst_n`` alone
   * - fill load
     - Beats dropped without a flag while ``rst_n`` is low. The load in flight is lost, both buffers are UNCREDITED and credits follow in cycles 16 and 17. A beat from cycle 0 on, the rest of the lost load included, starts a dropped load with FILL_DROPPED
     - unaffected
     - as ``rst_n`` alone
   * - result beats
     - ``res_valid`` low. Beats not yet transferred are lost. The receiver expects beat 0 of the next row group
     - unaffected
     - as ``rst_n`` alone
   * - activation beats
     - ``act_out_valid`` low, beats in the two stages lost
     - unaffected
     - as ``rst_n`` alone
   * - ring packet
     - Forwarded as usual. STATUS reads COMPUTE_RESET = 1, 2 to 3 ring cycles late. A reset shorter than one ``ring_clk`` period may pass unseen in that bit, and one of 20 ``clk`` cycles or more is always seen. After the reset COMPUTE_RESET_SEEN reads 1, and FILL_DROPPED and FILL_OVERLENGTH read 0 until a fill beat comes before the credits
     - ``ring_out_valid`` low and the flits in the node lost. After the reset the first valid flit is a header
     - both as alone
   * - clear request
     - A request pending across the reset is acknowledged as at any other time, 2 to 3 clk edges after it reaches the compute side, during the reset as well as after it. A pending bit-0 clear can still remove FILL_DROPPED when a fill beat in cycle 0 or 1 after the reset has set it, because the clear synchronizer is not reset. FILL_DROPPED and FILL_OVERLENGTH have been cleared by the reset. A bit-2 clear whose req[2] rises before the end of cycle 0 after the reset has no effect, so COMPUTE_RESET_SEEN reads 1
     - req[0] to req[2] fall. A clear is done if the compute side had synchronized its req, otherwise it is lost. In func mode req is high for at least one ring cycle, which the compute side always sees. COMPUTE_RESET_SEEN keeps its value apart from such a clear
     - Flags and requests both reset, nothing pending. At the joint reset's minimum COMPUTE_RESET_SEEN is 1
   * - status crossing
     - The synchronizers keep sampling. STATUS shows the compute domain's reset values, COMPUTE_RESET_SEEN = 1 among them, 2 to 3 ring cycles after they appear
     - SCRATCH is 0. STATUS is correct from 2 to 3 ring cycles after the reset, since its synchronizers are not reset
     - STATUS is 0x0010 from 2 to 3 ring cycles after both are out of reset, if the joint reset meets its minimum and no fill beat comes before the credits

In every joint reset, the power-up reset included, ``ring_rst_n`` must have been low for at least 4 ``ring_clk`` cycles by the time ``rst_n`` is released. This is the minimum of a joint reset. The ring side has then dropped every clear request before the compute side leaves its reset, so the requests are known when the compute side starts sampling them and no request left on the ring side can clear COMPUTE_RESET_SEEN. Either of ``rst_n`` and ``ring_rst_n`` may be released first, and a CLEAR write after ``ring_rst_n`` is released acts as described in Clear against a compute reset. STATUS is defined from 2 to 3 ring cycles after both domains are out of reset and then reads 0x0010, or 0x0011 once a fill beat has come before the credits. Resets that overlap without meeting this minimum behave as two resets alone, and a clear in flight can then remove COMPUTE_RESET_SEEN as described in Clear against a compute reset.

After each reset the first cycle accepts transfers as in normal operation. In cycle 0 after ``rst_n`` no score beat is accepted (no word is available yet), a fill beat starts a load that is dropped with FILL_DROPPED because buffer 0 is UNCREDITED, and ``res_valid`` is low. In the first ring cycle after ``ring_rst_n`` a valid flit is taken as a header and forwarded. The clear handshakes are idle by the end of a ring reset of its minimum length, so a CLEAR write in the first packet after it is accepted for every bit.


Changes from release 1.0
------------------------

Release 1.1 changes the register ring and the reset rules only. The ports, their timing and every other behaviour are those of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - release 1.1
   * - STATUS[4]
     - COMPUTE_RESET_SEEN, set by every compute reset. STATUS reads 0x0010 after power-up, where release 1.0 reads 0x0000
   * - CLEAR bit 2
     - clears COMPUTE_RESET_SEEN through a third handshake that ignores writes while it is busy. A CLEAR write that sets every bit (0xFFFF) now clears COMPUTE_RESET_SEEN as well
   * - REVISION
     - new at address 0x4, reads 0x0001. Release 1.0 reads 0 there
   * - joint reset
     - every joint reset follows the power-up order, which is its minimum

