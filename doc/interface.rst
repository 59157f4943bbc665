Interface
=========

Hardwood-QSC is seen by four update engines, the queue-state memory controller and a configuration master. This note gives every port, message, operation and register, and the outcome wherever two requests meet on one queue, set, way or resource. All times are in cycles of clk_core unless a clock is named.

Ports of qsc_top
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - clk_core
     - in
     - 1
     - 
     - core clock, 1.0 ns
   * - clk_cfg
     - in
     - 1
     - 
     - configuration clock, 2.0 ns, divided from clk_core outside the block with rising edges aligned
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - rst_cfg_n
     - in
     - 1
     - async
     - configuration reset, active low, synchronized inside
   * - updN_req_valid, updN_req_ready
     - in, out
     - 1, 1
     - clk_core
     - request handshake of update port N (N = 0 to 3)
   * - updN_req_data
     - in
     - 48
     - clk_core
     - update request (format below)
   * - updN_rsp_valid, updN_rsp_ready
     - out, in
     - 1, 1
     - clk_core
     - response handshake of port N
   * - updN_rsp_data
     - out
     - 40
     - clk_core
     - response (format below)
   * - mem_req_valid
     - out
     - 1
     - clk_core
     - a link message to the controller this cycle
   * - mem_req_data
     - out
     - 96
     - clk_core
     - link message (fill request or write-back)
   * - mem_req_credit
     - in
     - 1
     - clk_core
     - one-cycle pulse: the controller grants one message credit
   * - mem_rsp_valid
     - in
     - 1
     - clk_core
     - a link message from the controller this cycle
   * - mem_rsp_data
     - in
     - 96
     - clk_core
     - link message (fill)
   * - mem_rsp_credit
     - out
     - 1
     - clk_core
     - one-cycle pulse: the block grants one fill credit
   * - cfg_aw*, cfg_w*, cfg_b*, cfg_ar*, cfg_r*
     - 
     - 
     - clk_cfg
     - AXI4-Lite slave: awvalid, awready, awaddr[11:0], wvalid, wready, wdata[31:0], wstrb[3:0], bvalid, bready, bresp[1:0], arvalid, arready, araddr[11:0], rvalid, rready, rdata[31:0], rresp[1:0]
   * - scan_en, test_mode
     - in
     - 1, 1
     - 
     - scan shift enable and test mode; both low in functional mode
   * - scan_in, scan_out
     - in, out
     - 9, 9
     - 
     - scan chains; chains 0 to 7 on clk_core (chain N runs through slice N), chain 8 on clk_cfg

All handshakes are valid/ready: a transfer takes place on a rising edge of its clock where both are high. A valid, once raised, stays high with its data unchanged until the transfer. Ready may fall without a transfer.

Port budgets
------------

Each port group leaves part of its clock period to the logic outside the block. An input budget is the time that the outside may take from its clock edge to the block's pin, and an output budget is the time that the outside needs from the block's pin to its own edge. Both count from the block's reference edge: the mean clock arrival at the block's port registers of that clock, which lies one clock tree insertion after the edge at the clock pin. An adjacent engine clocked at that reference keeps the whole budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input budget
     - Output budget
   * - upd*_req_*, upd*_rsp_*
     - clk_core
     - 450 ps
     - 450 ps
   * - mem_*
     - clk_core
     - 550 ps
     - 550 ps
   * - cfg_*
     - clk_cfg
     - 1.0 ns of 2.0 ns
     - 1.0 ns of 2.0 ns
   * - scan_en, test_mode, scan_in[7:0], scan_out[7:0]
     - clk_core
     - 450 ps
     - 450 ps
   * - scan_in[8], scan_out[8]
     - clk_cfg
     - 1.0 ns
     - 1.0 ns

Every input also has a hold budget of zero from the same reference. The resets have no budget: each meets a synchronizer.

Update request and response
---------------------------

.. list-table:: Request, updN_req_data[47:0]
   :header-rows: 1

   * - Bits
     - Field
   * - 16:0
     - queue ID (qid)
   * - 18:17
     - opcode: 0 read, 1 enqueue, 2 dequeue, 3 reserved
   * - 32:19
     - packet length in bytes
   * - 47:33
     - buffer pointer

.. list-table:: Response, updN_rsp_data[39:0]
   :header-rows: 1

   * - Bits
     - Field
   * - 16:0
     - queue ID of the request
   * - 31:17
     - returned pointer: the old tail for an enqueue, the old head for a read or dequeue, zero for a reserved opcode (parity_error or not)
   * - 32
     - was_empty: the packet count was zero before the operation
   * - 33
     - now_empty: the packet count is zero after the operation
   * - 34
     - count_error: the operation would overflow or underflow a count and was not applied
   * - 35
     - parity_error: the stored word failed its parity check and the operation was not applied
   * - 36
     - opcode_error: reserved opcode, nothing was applied
   * - 37
     - miss: the request found its queue not cached, or waited behind an open miss entry of its queue
   * - 39:38
     - zero (spare)

Every request gets exactly one response, on the port that sent it. Responses on one port may return out of order across queues. Responses for one queue return in the order in which the block applied the requests.

The queue word and the operations
---------------------------------

Each queue has a 64-bit word in the controller's memory and, while cached, in a data way of its slice.

.. list-table:: Queue word
   :header-rows: 1

   * - Bits
     - Field
   * - 14:0
     - head pointer
   * - 29:15
     - tail pointer
   * - 43:30
     - packet count (14 bits)
   * - 61:44
     - byte count (18 bits)
   * - 62
     - parity over bits 30:0 (even: the XOR of bits 30:0 and 62 is zero)
   * - 63
     - parity over bits 61:31 (even: the XOR of bits 61:31 and 63 is zero)

A word of all zeros is an empty queue with correct parity.

- Read returns the head pointer and changes nothing.
- Enqueue with length L and pointer P returns the old tail. The tail becomes P, and if the packet count was zero the head becomes P too. The packet count rises by one and the byte count by L.
- Dequeue with length L and pointer P returns the old head, and the head becomes P (the next buffer of the list). The packet count falls by one and the byte count by L. The tail is unchanged.
- An enqueue that would take the packet count past 16,383 or the byte count past 262,143, and a dequeue with a packet count of zero or a byte count below L, is not applied and answers count_error.
- Opcode 3 is not applied and answers opcode_error with pointer zero.
- A word whose parity fails when it is read is not changed by the operation, which answers parity_error. The returned pointer is then the stored one. Parity is recomputed for every word that an operation writes.

was_empty and now_empty are taken from the packet count before and after the operation (equal when nothing was applied).

Address split
-------------

qid[2:0] selects the slice, qid[3] the bank within it, qid[11:4] the set and qid[16:12] the tag. Eight slices of two banks with 256 sets of four ways hold 16,384 queues.

Memory link
-----------

.. list-table:: Link message, mem_req_data and mem_rsp_data [95:0]
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - queue word (zero in a fill request)
   * - 80:64
     - queue ID
   * - 93:81
     - zero (spare)
   * - 95:94
     - type: 1 fill request, 2 write-back (both block to controller), 3 fill (controller to block); 0 is never sent

The block sends a message only while it holds a message credit from the controller, and the controller sends a fill only while it holds a fill credit from the block. Each credit is a one-cycle pulse worth one message. The block registers its link inputs, so a credit or a fill takes effect one cycle after it arrives. A message that waits for a credit leaves four cycles after the credit arrives: one cycle to register the credit, one to count it, and two for the pick. Both ends start with no credits after a core reset. Each end sends its first credit pulse no earlier than 16 cycles after its own reset release, so the release skew between the two ends must stay under 16 cycles (see the integration notes). The block grants 8 fill credits once the tag initialisation after a core reset has ended (at least 512 cycles after reset), none after the one that follows BIST, and one more for each fill that it has taken from its fill buffer. It can hold at most 255 message credits: the controller must not grant more than that beyond the messages sent.

The controller must process messages for one queue in link order: a fill request that follows a write-back of the same queue is answered with the written-back word. A fill answers a fill request with the current word of that queue.

A message from the controller whose type is not 3, whose spare bits are not zero, or that fills a queue for which no fill is outstanding, is a link error: it is counted in LINK_ERRORS, sets STATUS.link_error and is otherwise dropped. Its fill credit is still returned. A fill counts as outstanding from the cycle in which the slice queues its fill request, before the request leaves the block. A fill that arrives before its request has left is therefore taken as the queue's fill, and the controller's later fill for that queue counts as a link error.

AXI4-Lite registers
-------------------

Registers are 32 bits wide at word addresses, and address bits 1:0 are ignored. Writes honour wstrb. A command bit (BIST_CTRL.start, CLEAR) acts only when wstrb[0] is set. Reads and writes of an unmapped address answer OKAY with read data zero and change nothing. Read-only registers ignore writes. Every response is OKAY (0).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x51C0_0100
     - block identifier and version
   * - 0x004
     - EPOCH_INTERVAL
     - RW
     - 4096
     - [19:0] cycles per rank epoch. A value below 1024 is stored as 1024.
   * - 0x008
     - BIST_CTRL
     - WO, reads 0
     - 0
     - [0] start: writing 1 requests a BIST run
   * - 0x00C
     - BIST_STATUS
     - RO
     - 0
     - [0] busy, [1] done, [2] fail, [3] refused, [15:8] fail map, one bit a slice
   * - 0x010
     - STATUS
     - RO
     - 0
     - [0] init_done (every slice has cleared its tags), [1] link_error (sticky, on clk_core: cleared only by rst_core_n and CLEAR[1], kept across rst_cfg_n), [2] traffic_seen (a request was accepted since the last core reset)
   * - 0x014
     - CLEAR
     - WO, reads 0
     - 
     - [0] clears every statistics counter, [1] clears STATUS.link_error
   * - 0x100
     - HITS
     - RO
     - 0
     - requests that hit in their slice
   * - 0x104
     - MISSES
     - RO
     - 0
     - requests that missed (including those parked behind an open miss)
   * - 0x108
     - FILL_REQUESTS
     - RO
     - 0
     - fill requests sent on the link
   * - 0x10C
     - WRITEBACKS
     - RO
     - 0
     - write-backs sent on the link
   * - 0x110
     - LOCAL_FILLS
     - RO
     - 0
     - misses served from a write-back buffer
   * - 0x114
     - PARITY_ERRORS
     - RO
     - 0
     - responses with parity_error
   * - 0x118
     - COUNT_ERRORS
     - RO
     - 0
     - responses with count_error
   * - 0x11C
     - OPCODE_ERRORS
     - RO
     - 0
     - responses with opcode_error
   * - 0x120
     - LINK_ERRORS
     - RO
     - 0
     - link errors, in the link unit and in the slices

Statistics counters are 32 bits, wrap, live on clk_core and are reset only by rst_core_n. A read returns the count held after the clk_core edge before the clk_cfg edge that takes the read address. CLEAR acts on the third clk_core edge after the later of its address and data handshakes, one cycle after bvalid rises. An event that reaches its counter on that edge is lost, and the counter reads zero afterwards.

A counter sees its event inside the block, so seen from the ports the count changes before or after the event by these numbers of clk_core cycles (the bench's figures):

.. list-table::
   :header-rows: 1

   * - Counter
     - Port event
     - Count changes
   * - HITS, MISSES, LOCAL_FILLS
     - response handshake of the request
     - at least 3, 7 and 7 cycles before it
   * - PARITY_ERRORS, COUNT_ERRORS, OPCODE_ERRORS
     - response handshake with the flag
     - at least 2 cycles before it
   * - FILL_REQUESTS, WRITEBACKS
     - message taken from mem_req_valid
     - at least 2 cycles before it
   * - LINK_ERRORS
     - bad message taken at mem_rsp_valid
     - 4 cycles after it (bad type or spare bits), 6 cycles after it (fill with no fill outstanding)

A response or link message that waits in the block, for rsp_ready or for a credit, is counted that much earlier still.

Each slice counts at most one event of each kind a cycle, so a counter can rise by up to nine a cycle (eight slices and the link unit for LINK_ERRORS).

BIST
----

Writing BIST_CTRL.start is accepted only when STATUS.init_done is 1 and STATUS.traffic_seen is 0, that is after the tag initialisation and before the first request after a core reset. Otherwise the start is refused: BIST_STATUS.refused is set and nothing else changes. An accepted start clears done, fail, refused and the fail map, and sets busy.

While busy, every update port holds req_ready low and the link grants no fill credit. The run is a March C- over all 80 macros at once: ascending write 0; ascending read 0, write 1; ascending read 1, write 0; descending read 0, write 1; descending read 1, write 0; ascending read 0, each on all 64 bits of every word. It takes about 2,600 cycles. At the end busy falls, done rises, fail is the OR of the fail map, and the slices clear their tags again (512 cycles, STATUS.init_done low meanwhile). The data ways hold test patterns afterwards and are never read as queue state, because every tag is invalid.

Resets
------

rst_core_n resets all clk_core logic: the slices, the crossbar, the return path, the link unit, the statistics counters, the BIST controller and the clk_core copy of the configuration. Every cached queue word is discarded, dirty ones included, and words that were in the write-back buffers or on the link are lost. While clk_core logic is in reset, and for the tag initialisation that follows (512 cycles), every updN_req_ready is low. No response or link message is sent and no credit is granted during reset. The controller's end of the link must be reset by rst_core_n too.

rst_cfg_n resets the AXI4-Lite block and the configuration registers on clk_cfg. The slices keep running on the clk_core copy of the configuration, so a configuration reset alone changes nothing that an update port or the link sees. After it, EPOCH_INTERVAL reads 4096 while the slices still use the last value written, until the next write of EPOCH_INTERVAL. After a core reset alone the opposite holds: the register reads the last value written while the slices use 4096. Either way a write of EPOCH_INTERVAL makes the two agree, and a write of any other register leaves them as they are.

The AXI4-Lite port accepts nothing (awready, wready and arready low) while the logic behind it is in reset, and for the two clk_cfg cycles after both resets are released. Each reset is synchronized by two flip-flops in its own domain. Counted in rising edges of each clock after a reset pin changes (edge 1 is the first edge after the change):

- rst_core_n falls: the synchronized core reset is low after clk_core edge 2. The port ingress, the crossbar, the return path and the link unit take their reset at clk_core edge 3, so every updN_req_ready is low from edge 4. The slices, the statistics counters, the BIST controller and the configuration copy take theirs at clk_core edge 4. The readies are cleared at the first clk_cfg edge after clk_core edge 2 and are low at every clk_cfg edge after clk_core edge 4 (the clk_cfg edge on clk_core edge 5 or 6, by phase).
- rst_cfg_n falls: the synchronized configuration reset is low after clk_cfg edge 2, the configuration registers take their reset at clk_cfg edge 3, and the readies are low from clk_cfg edge 4.
- rst_cfg_n rises, rst_core_n high: the readies rise after clk_cfg edge 4, and the first transfer is taken at clk_cfg edge 5.
- rst_core_n rises, rst_cfg_n high: the readies rise after the second clk_cfg edge after clk_core edge 2, and the first transfer is taken at the clk_cfg edge on clk_core edge 7 or 8, by phase.

A transaction in progress when a reset is asserted is lost; the master must reset its side too.

Where requests meet
-------------------

- Two ports to one queue in one cycle: both are applied, one after the other. Which goes first is free (the crossbar arbiter's round-robin state decides), and each response reflects the order actually applied.
- Requests to one queue from one port: applied in the order sent, also across misses.
- Requests to one queue from different ports in different cycles: applied in the order in which they reached the queue's slice, which is the order of their acceptance at the ports unless the earlier one waited in a port whose head was blocked. Engines that need an order across ports must wait for the response.
- An update against a fill install of the same queue: an update that finds its queue's miss open waits and is applied after the install, in acceptance order with every other waiting update of that queue.
- An update against a write-back of the same queue: a queue that was evicted and is requested again is filled from the write-back buffer if its write-back has not been sent; otherwise its fill request follows the write-back on the link, and the controller answers it with the written-back word. Either way the update sees every earlier update.
- Two queues of one set: updates to different queues of one set never lose each other's changes to the shared tag word (dirty bits, ranks, fill-pending flags).
- AXI4-Lite against statistics: see the counters above. AXI4-Lite against a running BIST: a read of BIST_STATUS during the run returns busy; a second start while busy is refused.
- BIST against traffic: refused after any request has been accepted since the last core reset; traffic is held off while BIST runs.
- A reset alone: see Resets.
