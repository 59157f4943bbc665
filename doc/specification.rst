Hardwood-QSC specification
==========================

Hardwood-QSC caches the 64-bit state words of the 16K most active of 128K egress queues for a switch traffic manager. Four update engines send read, enqueue and dequeue requests on four ports; the block steers each request by queue ID to one of eight slices, applies it to the cached word and answers with the old pointer and status. Misses are filled over a credit link from the queue-state memory controller, and dirty evictions are written back over the same link. The block is built in ASAP7 at 1.0 GHz as one top level (qsc_top) holding eight copies of one hardened partition (qsc_slice), with 80 fakeram_256x64 macros. Ports, formats, registers and ordering are given in the interface note.

Sizes and parameters
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Reason
   * - slices
     - 8, selected by qid[2:0]
     - one request a cycle into each slice, four a cycle in total on hits
   * - banks a slice
     - 2, selected by qid[3]
     - a single-port macro reads in one cycle and writes in the next
   * - sets a bank, ways
     - 256, 4
     - 8 x 2 x 256 x 4 = 16,384 cached queues
   * - bank queue depth
     - 8 a bank
     - covers the five-cycle credit round trip between slice and crossbar
   * - miss entries
     - 8 a slice
     - 64 in the block, above the link's bandwidth-delay product
   * - parking slots
     - 16 a slice
     - two waiting updates for every miss entry
   * - write-back buffer
     - 16 entries a slice (parameter WB_DEPTH, 8 to 32)
     - set from the first synthesis, see runs/
   * - slice link queue
     - 4 messages in the slice, 2 at the link unit
     - one FIFO a slice keeps link order
   * - response queue
     - 8 entries a slice at the port end
     - covers the response credit round trip
   * - fill buffer
     - 8 fills in the link unit
     - one fill credit an entry

Top level
---------

Each update port has an ingress register with a two-entry skid buffer at the west edge. The head request of a port is decoded by qid[2:0] and offered to that slice's round-robin 4:1 arbiter. The arbiter grants one request a cycle to a slice against the credits that the slice has granted, and the winner is registered at the middle of the spine and again at the slice input. A port whose head waits for a busy slice holds the requests behind it.

Each slice answers into its own response queue at the port end of the spine. The slice holds credits for that queue (8 at reset) and issues an operation that will answer only while it holds one, so stage W never waits. Each port takes one response a cycle from the heads of the eight queues whose heads are its own, round robin, into a two-entry output buffer. A port that holds rsp_ready low blocks the queues whose heads are its own.

The link unit at the east edge registers the link inputs (mem_req_credit, mem_rsp_valid, mem_rsp_data) before any logic, so a credit counts and a fill is taken one cycle after it arrives. It takes one message a cycle from the slices' link queues, round robin, while it holds message credits (an 8-bit count). The pick takes two cycles: in the first, the arbiter grants a queue, which pops, takes a credit and returns the slice's queue credit, while each queue's head is copied into a pick register beside it; in the second, the registered grant selects one pick register into the message register, which drives the port. A message therefore leaves two cycles after its grant, in grant order. In one cycle, the path from a queue's read pointer through the arbiter and the select of eight heads across the spine missed setup by 16.0 ps at the slow corner (runs/ 31). Fills enter an eight-entry fill buffer and are passed on to the slice named by qid[2:0], one a cycle. A bad message also takes a fill-buffer entry and is dropped at the head, which earns its credit back. Fill credits are granted only while every slice has finished its tag initialisation and BIST is idle. The slice always takes a fill, because each open miss entry owns a data slot.

The AXI4-Lite block runs on clk_cfg. It takes one write and one read at a time, so writes are at least three clk_cfg cycles apart. Configuration is copied into a clk_core register on each write of EPOCH_INTERVAL, and only rst_core_n resets the copy. Start and clear commands cross to clk_core as a one-cycle clk_cfg strobe and act once, on its first clk_core cycle.

Before it judges a BIST start, the BIST controller closes the update ports for two cycles, so a request taken in the same cycle as the start is counted as traffic and the start is refused. At the end of the march it holds bist_en for eight more cycles, samples the slices' fail flags and then asks every slice to clear its tags again. The statistics counters and the BIST controller run on clk_core. Paths between clk_cfg and clk_core are synchronous and timed with one clk_core period each way, so no synchronizer sits between them.

Slice pipeline
--------------

A bank reads on one parity of a free-running slot bit and writes on the other: bank 0 reads in even cycles and writes in odd ones, bank 1 the opposite. Every operation of a bank passes four stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - I
     - pick the operation for this cycle's read bank, drive the tag and data macro addresses (read)
   * - RC
     - tag word and four data ways arrive, tag-word forward, tag compare, miss-entry and write-back-buffer look-up, effective ranks, victim pick, new tag word, open a miss entry, push the victim, park
   * - U
     - data forward, count and pointer update, parity, response
   * - W
     - write the data way and the tag word, send the response

The macro samples the read address at the end of I and the write data at the end of W, three cycles later, which always falls in a write slot of the same bank.

Issue priority, for the bank whose read slot it is: tag initialisation (takes every slot while it runs), fill install, replay of the oldest ready parked update, forced scrub, the head of the bank queue, then an unforced scrub. An operation that may answer (a replay or a new request) issues only while the slice holds a response credit; one that parks in RC gives its credit back.

The miss-entry and write-back-buffer look-ups are made in RC on the registered state, in parallel with the macro access, so every change made at the end of the previous RC is seen. They are off the critical path, which runs from the macros through the tag compare and way select.

Forwards
~~~~~~~~

Same-bank operations issue at least two cycles apart, so the operation ahead of an operation in RC is in W and writes one cycle after the later one has read. The slot parity makes the banks of the two operations equal, so the forwards compare set (and way) only, and one last-written register serves both banks.

- Tag word: the new tag word of the operation in W replaces the read tag word in RC when bank and set match. The whole word is taken, because a different queue in the same set still changes ranks, dirty bits and fill-pending flags. Matching on way as well would lose a neighbour's dirty bit.
- Data word: each bank holds its last written data word, with set and way, for one cycle after W. Stage U selects it when set and hit way match. A dirty victim in RC takes the data word of the operation in W when set and way match, so a victim is never written back without the update just made to it.

The data forward select and the count add sit together in U and close in one cycle.

Tag word
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11w+4 : 11w
     - tag of way w (w = 0 to 3)
   * - 11w+5
     - valid
   * - 11w+6
     - dirty
   * - 11w+10 : 11w+7
     - rank
   * - 47:44
     - fill pending, one bit a way
   * - 55:48
     - epoch stamp
   * - 63:56
     - zero

A hit is a tag match with valid set. Every operation that reads a set writes its tag word back with the current epoch stamp, after shifting each rank right by the number of epochs since the stamp (at most four). A hit adds one to the rank of its way, up to 15.

Victim pick: among ways that are neither fill pending nor held by an installed miss entry, an invalid way first, else the lowest effective rank, ties to the lowest way number.

Misses
~~~~~~

A miss entry holds the queue (bank, set, tag), its way, a 64-bit data slot and a state.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - WAIT_WAY
     - the set had no victim; the owner update waits for an install or a close in the set
   * - REQUEST
     - the way is reserved, the fill request is not yet sent
   * - SENT
     - the fill request has left for the link
   * - FILLED
     - the data slot holds the word; the install is due
   * - INSTALLED
     - the word is in its way; waiting updates replay

An update in RC whose queue has an open entry parks behind it. An update that misses with no open entry opens one and parks as the entry's owner. With a victim, the same tag write marks the way fill pending and clears its valid and dirty bits, and sets its tag to the new queue with rank zero, so no request can hit the old queue in that way while the fill is pending. A valid dirty victim is pushed into the write-back buffer at the end of U, where its word passes the same data forward as a hit. The next RC of the bank sees both the entry and the push. If the missing queue has an unsent entry in the write-back buffer, the entry is FILLED at once from that word; otherwise it is REQUEST. Without a victim the entry opens in WAIT_WAY.

Fill requests and write-backs leave through one FIFO in the slice, fill requests first when both wait. A fill is matched with the SENT entry of its queue and stores its word (FILLED). The install is an operation: it writes the word into its way with valid set, dirty clear and rank zero, clears the fill-pending flag, and moves the entry to INSTALLED at the end of its RC.

Parked updates are kept in acceptance order. An update is ready when its entry is INSTALLED, or when it is the owner of a WAIT_WAY entry and an install or a close has happened in its set since it last tried. The oldest ready update of the read bank replays first. A replay of an INSTALLED entry hits, because the way is held until the entry closes, and it leaves the parking slots when it issues. A WAIT_WAY owner stays parked while it tries: it either finds a victim (the entry moves on as above) or waits again. Later updates of the same queue wait behind their entry, so they can never pass it.

An entry closes once it is INSTALLED, no parked update names it, and the update in RC is not parking on it.

A new update for a queue whose only open entry is INSTALLED also parks, and replays at once, so it cannot pass waiting updates of its queue.

Write-back buffer
~~~~~~~~~~~~~~~~~

A dirty victim replaces the word of an unsent entry of the same queue, else takes a free entry. Entries drain into the slice link FIFO in the order in which they were first written. An entry that drains in the cycle in which its queue is pushed again is not reused: the push takes a free entry.

Credits
~~~~~~~

The slice grants one request credit a cycle to the crossbar only while, with pending counting credits granted and unused, requests in the bank queues and new requests in I and RC:

- credits granted and unused plus the fuller bank queue stay below the bank queue depth, judged before each grant, so the crossbar may hold up to 8 unused credits,
- pending stays below the free miss entries and below the free parking slots,
- pending plus the WAIT_WAY entries, plus a victim push in U, stays below the free write-back entries.

So every update that reaches RC finds a miss entry, a parking slot and a write-back slot, and the pipeline never stalls. A parked update keeps its entry, and a WAIT_WAY owner keeps its write-back slot, until they are used. No credit is granted during reset, tag initialisation or BIST.

Ranks, epochs and scrubbing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice counts epochs with an 8-bit counter that advances every EPOCH_INTERVAL cycles (at least 1,024). Each bank has a scrubber that requests one set every 256 cycles, in set order. A scrub operation reads the tag word, shifts the ranks and writes it back with the current stamp. It takes an idle read slot, and is forced ahead of new requests once it has waited 128 cycles. Every set is thus rewritten at least every 65,536 cycles, so no stamp ages past 64 epochs and the 8-bit stamp never wraps. Under full load, scrubbing costs each bank one read slot in 256. The two banks' forced scrubs fall in different cycles, so a slice fed one request a cycle with alternating banks takes 254 in 256 cycles (0.992 a cycle), not one a cycle.

Operation details
~~~~~~~~~~~~~~~~~

- The reserved opcode passes the pipeline like a read (hit, miss, park and replay) and answers opcode_error with pointer zero. It counts as a hit or a miss.
- parity_error can come with any opcode. count_error is judged only for an enqueue or dequeue whose word has good parity.
- Only an applied enqueue or dequeue sets the dirty bit. Every answering hit adds one to its way's rank. An update that parks does not.
- An install writes the fill word with the parity bits it came with, so a word corrupted in memory is reported by its next update. Every other data write recomputes parity.
- Data ways are written only by applied updates and installs. Installs and scrubs read only the tag macro.
- A miss filled from the write-back buffer installs a clean line and leaves the entry to drain.
- The issue scheduler picks the next replay one cycle ahead, for the bank that reads next. A WAIT_WAY owner's retry never answers, so it takes no response credit.
- Installs and fill requests go to the lowest-numbered ready entry. An entry is SENT once its fill request enters the slice link FIFO. Fills are registered at the slice edge.
- A new EPOCH_INTERVAL takes effect when the running interval ends. The two scrubbers share one timer.
- Response and link data outputs change only with a transfer, to cut toggling on the spine.

Tag initialisation
~~~~~~~~~~~~~~~~~~

After a core reset and after each BIST run, each bank writes an all-zero tag word to its 256 sets, one in each write slot, in 512 cycles. The sweep passes the pipeline as write-only operations, and nothing else issues meanwhile. No credit is granted until both banks finish. evt_init_done is low while BIST runs and until the next sweep ends.

SRAM collars and BIST
~~~~~~~~~~~~~~~~~~~~~

Every macro sits behind a collar, which selects the BIST bus while bist_en is high and compares read data with the expected pattern one cycle after a read with bist_cmp set. A mismatch sets the slice's sticky bist_fail, which bist_clear clears. The BIST bus is registered once at the slice edge.

Link interface
~~~~~~~~~~~~~~

The slice's link FIFO sends one message a cycle against credits from its link-unit queue (2 at reset). Slice messages carry qid[16:3]; the link unit adds the slice number.

Slice ports
~~~~~~~~~~~

Every slice port is on clk_core, and the slice takes its reset from the top's copy register for that slice. The BIST bus is sampled at the slice edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Description
   * - clk_core, rst_core_n
     - in
     - 1, 1
     - clock, and reset (synchronous to clk_core, active low)
   * - req_valid, req_data, req_port
     - in
     - 1, 48, 2
     - request from the crossbar in the format of updN_req_data, and the port that sent it
   * - req_credit
     - out
     - 1
     - one-cycle pulse: one request credit to the crossbar
   * - rsp_valid, rsp_data, rsp_port
     - out
     - 1, 38, 2
     - response bits 37:0 and its port
   * - rsp_credit
     - in
     - 1
     - one-cycle pulse: one response queue credit
   * - lnk_valid, lnk_data
     - out
     - 1, 80
     - link message: [63:0] word, [77:64] qid[16:3], [79:78] type
   * - lnk_credit
     - in
     - 1
     - one-cycle pulse: one link queue credit
   * - fill_valid, fill_data
     - in
     - 1, 78
     - fill: [63:0] word, [77:64] qid[16:3]
   * - bist_en, bist_we, bist_data, bist_cmp, bist_exp, bist_clear, bist_addr
     - in
     - 1 each, bist_addr 8
     - BIST bus
   * - bist_fail
     - out
     - 1
     - sticky compare failure
   * - ctl_epoch_interval, ctl_init_start
     - in
     - 20, 1
     - clk_core copy of EPOCH_INTERVAL, and a one-cycle pulse that starts the tag initialisation after BIST
   * - evt_init_done
     - out
     - 1
     - level: the tag initialisation has ended
   * - evt_hit, evt_miss, evt_fill_request, evt_writeback, evt_local_fill, evt_parity_error, evt_count_error, evt_opcode_error, evt_fill_error
     - out
     - 1 each
     - one-cycle event pulses for the statistics counters
   * - scan_en, test_mode, scan_in, scan_out
     - in, in, in, out
     - 1, 1, 2, 2
     - scan shift enable, test mode and two chains

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - clk_core
     - 1.0 ns
     - input port
   * - clk_cfg
     - 2.0 ns
     - input port, divided from clk_core outside the block, rising edges aligned with clk_core
   * - scan shift
     - 10 ns
     - clk_core and clk_cfg driven by the tester

rst_core_n and rst_cfg_n are asynchronous inputs, each synchronized by two flip-flops in its own domain. Logic uses synchronous resets, because the kit's scan flip-flops have no asynchronous reset. The slices receive the synchronized core reset through one more register at the top.

Every flip-flop is on a scan chain, and every clock gate is the kit's integrated gate behind a wrapper, with its test enable on scan_en. The modes are func (test_mode and scan_en low) and shift (both high). Chains do not mix clocks. Chains 0 to 7 enter their slice through a plain register at the top (scan_head_q), because a scan_in port wired straight to a far slice cannot meet the top's input budget (450 ps) and the slice's (400 ps) in one cycle. Those eight registers are the only flip-flops outside the chains' scan cells, and each adds one stage to its chain.

The top's clock reaches its registers and the slices in two parts. The slices' clock pins leave the net before the tree is built, and the tree builder balances the registers and clock gates with their insertion delay. The slices get a trunk of their own from the north clock pin, down the centre channel and along the spine, with a buffer every 50 um. Delay cells then balance the two: the slices come in together, and the register tree's mean arrival lies the slices' own mean register latency (302 ps at the slow corner, from the slice's sign-off) after them, so that the port registers on both sides of a slice edge are clocked together. clk_cfg, which shares timed paths with clk_core, is delayed to the same mean. A leaf that the builder reaches late over a long wire (the scan head registers at the north edge, the west end of the spine) is moved to the nearest point of the trunk that is early enough, behind one buffer that the leaves on that point share, and every early leaf gets delay cells in front of its driver. Hung on the trunk directly, 71 such leaves loaded it enough to make four slices up to 87 ps late (runs/ 15). The tree builder, left to itself, balanced every register against the slices' longest clock path, which put the top's registers about 150 ps after the slices' own (runs/ 07); built without insertion delay, it left the gated registers 100 ps after the free ones (runs/ 10).

Floorplan
---------

Slice
~~~~~

We size the slice from its first synthesis. At 16 write-back entries the slice synthesizes to 23,113 cells in 3,206 um2 (runs/ 01). Scan swap, placement repair and the clock tree add area, so the outline takes 1.20 times the synthesized cell area. With the ten macros (7,022 um2) at 56% utilization the core is 90.29 x 216.00 um, or 19,502 um2, and the die 94.61 x 220.32 um with a 2.16 um margin. The 2.16 um step is a common multiple of the row height (0.27 um) and the M4 pitch (0.048 um), so every macro pin lands on an M4 track. The built outline, on the placement site grid, has a core of 89.856 x 216.0 um (19,408.9 um2) and a die of 94.176 x 220.32 um (20,748.9 um2), and the top's die is 408.672 x 505.44 um (206,559.2 um2), which the locked limits hold to 20,800 and 207,000 um2.

The plan counted about 26,000 cells for a slice and 16,000 for the top. The slice synthesizes to 23,081 cells, below the plan, but its final layout holds 32,630 standard cells, because hold and scan-input buffers were not in the estimate: 6,073 hold buffers and 1,754 scan-input buffers, 6,719 of them on scan inputs and 689 on macro inputs, next to 2,298 repair buffers, 851 clock cells and 307 port buffers (runs/ 28 and 29). The top synthesizes to 25,041 cells against the 16,000 planned, because the return path and the link unit hold 3,304 and 2,273 of its 6,973 flip-flops, and its final layout holds 41,678 standard cells, among them 9,395 hold buffers, 2,020 scan-input buffers, 1,979 repair buffers, 1,978 clock cells, 647 port buffers and 584 scan-enable buffers. The design's 303,000 placed cells (eight slices and the top) therefore exceed the planned 224,000, and about 58,000 of them serve hold alone. The outline was sized from the synthesized area, so the slice's utilization rose from 55% after placement to 60% at the end. Run 32, after the two-cycle link pick and with the RTL checks' new reset rule, gave 22,864 synthesized and 33,530 placed cells for the slice (60.1% at the end) and 44,065 for the top after its ECO, the top's 640 pick registers among them.

- Bank 0 is a column of five macros on the west edge, mirrored (MY) so that its pins face east. Bank 1 is a column on the east edge in R0, pins facing west. Each column holds way 0, way 1, the tag macro, way 2 and way 3 from south to north, so the tag macro is in the middle.
- A 4 um strip beside each column's pins is kept free of logic in global placement (soft blockage), for the hold buffers that the macro inputs need (about five an input).
- The 57 um centre strip holds the pipeline and tables. Every way-read bus runs at most about 130 um from a macro pin to the centre.
- All ports are on the south edge, which faces the spine, on M4 and M5.
- Signals and the grid stay on M1 to M6. The grid has M1 and M2 rails, M5 and M6 straps on a 5.4 um pitch, and the macros' M4 supply strips joined from M5.

Top
~~~

The top places the eight slices in two rows of four around a horizontal spine. North-row slices stand in R0 with their ports facing south, south-row slices are mirrored (MX) so their ports face north. Channels between slices are plain routing channels of at most 10 um. The spine holds the crossbar, the return path, the link unit, the registers and the BIST controller. Update ports are on the west edge within the spine band, the link on the east edge, and AXI4-Lite, clocks, resets and scan on the north edge at the centre channel.

Port budgets of the slice
~~~~~~~~~~~~~~~~~~~~~~~~~

Every slice port meets a register at the top. The farthest slice port lies about 230 um along the spine from the top register that serves it. Repeated wire in ASAP7 costs about 1.2 ps/um at the slow corner, about 280 ps, and the top register adds about 60 ps of clock-to-output, so we give the top 400 ps of the 1,000 ps period and the slice the other 600 ps less uncertainty. The slice therefore has 400 ps input and output delays on every port, with a port register at each port.

Power and IR drop
~~~~~~~~~~~~~~~~~

We take 3 mW for each macro (240 mW in all, an estimate) and about 120 mW of logic, so peak power is about 0.36 W, and 0.45 W at 1.25 times peak. Static drop is linear in current, so the limit of 3% at 1.25 times peak is 2.4% at peak. We give 0.4% to the slice and 1.9% to the top, 2.3% in all, which is 2.9% at 1.25 times peak. The top is fed from bumps on a 50 um pitch, alternating VDD and VSS, each modelled as source points on the straps under its footprint. The floorplan draws M7 straps of 0.544 um and M8 and M9 straps of 1.6 um on a 12.5 um pitch a net. With those, the top's sign-off read 3.12% of drop on VDD and 4.21% on VSS (run 23), nearly all of it in M8 and M9, so the threshold round draws both layers again on the routed layout as straps of 1.92 um on a 6.0 um pitch a net, and no signal uses them (run 24 on). No IR run was made on the bare grid. Figures that rest on the macros' typical-only view and the 3 mW estimate are estimates.
