Protocol models
===============

We check the miss and link protocol of Hardwood-QSC with two small explicit-state models in Murphi, checked with rumur. The link model (model/murphi/qsc_link.m) holds one slice, its link FIFO, the link unit and the controller's end, with every message and credit between them. The pipeline model (model/murphi/qsc_pipeline.m) holds one bank of one slice cycle by cycle, with its four stages, its forwards and its tables. Both models use versions in place of queue words. Each update adds one to its queue's version, and a read must return the version left by the last update applied.

``make model`` from the repository root builds and runs every configuration and variant in build/model/ (about 16 minutes on four threads). It needs the Debian package rumur. Each model is translated by rumur and compiled with ``cc -O2 -mcx16``. Clean runs use four threads. A faulty variant that breaks a safety property runs on one thread, so that its counterexample is the shortest one and is the same on every run, and a liveness variant keeps four, because it explores the whole state space. A run that takes more than five minutes is cut off and fails. The target fails when a clean run reports an error or when a faulty variant does not report its expected error. Each run leaves its model, log and a one-line result in build/model/.

Link model
----------

The slice side has the ways of one set, the miss entries, the parking slots in acceptance order, the coalescing write-back buffer and one FIFO for fill requests and write-backs. A request is applied in one step. It parks behind an open entry of its queue, hits, or misses and opens an entry, with a victim (pushed to the write-back buffer when dirty) or without one (WAIT_WAY). A miss whose queue has an unsent write-back is filled from that entry at once. Fill requests enter the FIFO ahead of write-backs, and write-backs drain in the order first written. The link unit sends the FIFO head against message credits, keeps the fill buffer and grants fill credits, eight after reset scaled down to the buffer size and one for each fill taken.

The controller end takes messages of one queue in link order and of different queues in any order. It answers a fill request with its memory word, holds answered fills until it has a fill credit, and grants message credits as its buffer empties. Credits start at zero at both ends, travel as pulses, and a pulse that reaches an end in reset is dropped.

A core reset clears both ends, the slice's lines, entries and buffers and everything on the wires, and keeps the controller's memory. Outstanding requests are sent again by the engines. The two ends then leave reset up to one cycle apart, and each sends its first credit no earlier than two cycles after its own release. These are the integration rule's 16 cycles and skew below 16, scaled down, because the argument does not depend on the number.

Pipeline model
--------------

The bank reads on even cycles and writes on odd ones, so an operation issues at most every other cycle. I picks a fill install, else the oldest ready parked update, else the head of the bank queue. RC reads the tag word with the forward from W, compares tags, looks up the miss entries and the write-back buffer on the registered state, picks the victim (never a fill-pending way or a way held by an INSTALLED entry, an invalid way first, else the lowest rank), opens the entry, pushes the victim and parks. A dirty victim takes its data from W when W writes that way. U selects the data word held for one cycle after W when the way matches, checks the version and applies the update. W writes the whole tag word and the data way.

Ranks count 0 to 1. The slice grants one request credit a cycle under the credit rule of the specification, and the crossbar may use a credit in any later cycle. The link is abstract. In any cycle the slice may send the oldest fill request or, when none waits, drain the oldest write-back, and a sent fill request is answered with the memory word in any later cycle. A drained write-back reaches memory in the cycle it leaves, because the controller keeps link order.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - data
     - every applied request reads its queue's latest version, a valid way holds the latest version, a queue with no dirty copy and no write-back waiting has the latest version in memory
   * - ownership
     - at most one way or pending fill a queue, at most one open entry a queue, no valid way for a queue whose miss is open, an INSTALLED entry's way valid for its queue
   * - order
     - requests of one queue are applied in the order the engine sent them
   * - deadlock
     - from every reachable state all requests can be answered and every entry and buffer emptied (rumur liveness, deadlock detection off)
   * - link
     - no fill without a SENT entry, no message for a queue whose fill is still owed, message and fill credits conserved (granted, on the wire, held and buffered add up to the buffer size)
   * - resources
     - a request past RC always finds a miss entry, a parking slot and a write-back slot

Sizes and results
-----------------

Runs are named as in build/model/. Times were taken on the 15-core build machine with other jobs running, so they vary by about a quarter.

.. list-table::
   :header-rows: 1

   * - Run
     - Sizes
     - States
     - Time
     - Result
   * - link
     - 3 queues, 2 ways, 3 entries, 3 parking slots, 2 write-back entries, FIFO of 2, 1 message credit, 1 fill credit, 4 requests, 1 reset
     - 1,876,446
     - 83 s
     - pass
   * - link_refill
     - 2 queues, 1 way, 2 entries, 2 message credits, 6 requests (up to 3 a queue), otherwise as link
     - 1,773,325
     - 59 s
     - pass
   * - pipeline
     - 4 queues, 2 ways, 4 entries, 4 parking slots, 2 write-back entries, bank queue of 2, 4 requests
     - 276,987
     - 32 s
     - pass
   * - pipeline_refill
     - 3 queues, 2 entries, 6 requests (up to 3 a queue), otherwise as pipeline
     - 1,192,855
     - 71 s
     - pass
   * - pipeline_one_wb
     - 1 write-back entry, otherwise as pipeline
     - 159,024
     - 15 s
     - pass
   * - pipeline_order
     - 3 queues, 5 parking slots, 5 requests, otherwise as pipeline
     - 1,370,465
     - 134 s
     - pass

The faulty variants take under 40 s each, except pipeline_park_at_tail (99 s) and pipeline_no_close_retry (144 s), which run at the order size.

Each configuration exists for a case that the others cannot reach. The link and pipeline runs need two ways for two queues of one set and more entries than ways for WAIT_WAY. The refill runs send one queue through eviction and refill twice, for coalescing, the fill from an unsent write-back and, in the pipeline, a push of a queue whose write-back drains in the same cycle. The single write-back entry of pipeline_one_wb lets the buffer run out within four requests. The order run is the smallest one in which a WAIT_WAY owner tries and fails while a later update of its queue waits behind it.

Decisions
---------

The documents leave these points open. The models take the choice given here, and the RTL and bench should match it or the model should be changed.

- An entry closes at the end of the cycle after its last parked update issues, from the registered state.
- When several entries are FILLED, the lowest entry index installs first. When several are in REQUEST, the lowest index is sent first.
- A read leaves the dirty bit as it is. Every operation writes its tag word back, and one that parks or fails to find a victim writes it unchanged.
- The miss that takes a victim way clears its rank to zero.
- A WAIT_WAY owner's retry flag is cleared when the owner issues and set by every install or close in its set, so an install or close while the try is in the pipeline makes it try again.
- The write-back look-up of a miss in RC also sees an entry that drains in the same cycle (registered state) and fills from it. The victim push of that cycle then takes a free entry.
- Pending requests in the credit rule are counted at the start of the cycle as credits held by the crossbar, requests in the bank queue and a new request in RC. The request in I is still counted in the bank queue.
- In RC an open entry takes precedence over a hit, so a new update of a queue whose entry is INSTALLED parks.
- The controller answers a fill with its memory word at the time it takes the request.
- A core reset takes both link ends into reset together with the wires empty (reset held longer than the assertion skew and the wire delay). Only the release is skewed.

Findings
--------

- Both clean models pass at every size above, with no stale read, no second copy, no reordering, no lost credit across the skewed reset release, and no deadlock.
- The fill from an unsent write-back is needed for correctness. Fill requests go ahead of write-backs in the slice FIFO, so without it a queue's fill request overtakes its own write-back (link_no_local_fill below).
- A WAIT_WAY owner must hold a write-back slot. Without it a later miss finds the buffer full (pipeline_no_wait_way_slot).
- A WAIT_WAY owner must also be woken by a close. An install wakes it while the installed way is still held for the updates parked on it, so the try fails, and only the later close frees the way (pipeline_no_close_retry).
- Two rules never mattered. Removing each in trial runs at the order and refill sizes left the clean runs passing. The close condition "the update in RC is not parking on it" cannot trigger, because an entry closes in the cycle after its last parked update issues, when RC holds that update. Parking a new update on an INSTALLED entry never changes the result, because ready parked updates issue ahead of the bank queue. We keep both, because two banks and response credits are left out of the model and can break the timing these arguments rely on.
- The case of design review DR-16 cannot be reached with one bank and one set. Every open entry other than WAIT_WAY holds a way of the set, so entries run out only across sets, and a ready parked update issues before any new request of its bank. A trial variant in which WAIT_WAY owners hold no entry ran through two sizes without an error. DR-16 needs two banks sharing the miss entries, which we leave to the bench test ``test=credits``. For the third known fault we instead remove the reservation for requests not yet past RC (DR-04), which gives the same symptom, a miss with no free entry.

Counterexamples and bench tests
-------------------------------

Every faulty variant is switched on by the constant FAULT in its model, and the Makefile sets it. Trace lengths are counted in cycles for the pipeline model and in protocol steps for the link model. Queues A, B and C below share one set of one bank of one slice, so they differ only in qid[16:12]. A bench with four ways needs three queues where the model uses one to block the other way, and the stimulus says so.

.. list-table::
   :header-rows: 1
   :widths: 14 10 38 38

   * - Variant
     - Review
     - Counterexample
     - Bench test
   * - pipeline_way_forward (FAULT 1, forward also matches on way)
     - DR-15
     - 10 cycles. A and B miss back to back into ways 0 and 1, and both fills return. A's install is in W while B's install is in RC. The ways differ, so B takes no forward and writes a tag word with A's way still fill pending, and A's INSTALLED entry has lost its way.
     - On an empty set, read A and B, return both fills in consecutive cycles so the installs issue two cycles apart, then enqueue to A and expect a hit. The case of the review is an enqueue to A and a read of B, both missing, with the replays back to back. Then evict A with misses to three more queues of the set and read A. The tail must be the enqueued one.
   * - pipeline_victim_kept (FAULT 2, victim keeps tag, valid and dirty)
     - DR-18
     - 14 cycles. A is read and installed in way 0, B's fill is held so way 1 stays pending. C misses and takes way 0, which keeps A's tag and valid bit. A read of A two cycles later hits way 0 while C's fill is pending.
     - Install A, hold the fills of three more queues of the set, miss on C (evicting A), and enqueue to A before C's fill returns. A must answer with the miss bit set, and after all fills return A's count and tail must include the enqueue.
   * - pipeline_credit (FAULT 3, no pending reservation for miss entries)
     - DR-04
     - 8 cycles with 2 entries. A misses and holds one entry. The slice grants two credits against the one free entry, B and C miss back to back, and C finds no entry.
     - Withhold fills, then send misses to distinct queues of one slice from all four ports as fast as credits allow. The slice must stop granting at eight open entries less the requests in flight, and every request must answer after the fills are released.
   * - pipeline_no_data_forward (FAULT 4)
     - DR-01
     - 11 cycles. A single read of A misses, the fill returns, and the owner replays two cycles after the install. Its data was read before the install wrote the way, and without the held word it returns a stale word.
     - Read a queue whose memory word is non-zero and return the fill at once. The response must carry the memory word's head. Then two enqueues to an empty queue with an operation of the other bank between them.
   * - pipeline_victim_from_macro (FAULT 5)
     - DR-02
     - 14 cycles. A (enqueue) misses, B's fill is held. A installs and its enqueue is in W when C's miss in RC takes A's way. The write-back carries the word read before the enqueue, and memory misses the update.
     - With three other ways of the set fill pending, enqueue to A and miss on C two cycles apart in one bank. After the traffic drains, read A. The enqueue must be there.
   * - pipeline_no_wait_way_slot (FAULT 6, one write-back entry)
     - DR-16
     - 24 cycles. A and B (enqueues) miss into both ways, C misses with no victim (WAIT_WAY). A installs and is updated, C's retry evicts dirty A into the only write-back entry, B installs and is updated, and a new miss of A evicts dirty B and finds no write-back slot.
     - WB_DEPTH of 8 and message credits withheld, so nothing drains. Evict dirty queues until the buffer is nearly full while a miss to a set whose ways are all fill pending waits in WAIT_WAY. Every request must answer once credits return, and memory must hold every update.
   * - pipeline_no_retry (FAULT 7, WAIT_WAY owners never retry)
     - DR-11
     - Liveness fails after 14 cycles. C waits in WAIT_WAY while A installs and closes, C never tries again and its request is never answered.
     - Five misses to one set within a memory round trip. The fifth must answer after an install or close in the set.
   * - pipeline_park_at_tail (FAULT 8, failed owner parks at the tail)
     - DR-19
     - 31 cycles. A and B miss into both ways, C misses without a victim, and second updates of A and C park behind their entries. A installs, C's try fails because A's way is held for A's second update, and C parks again behind its own second update, which is later applied first.
     - Four queues fill the set (fills held), a fifth queue C misses, then a second update each to A and C. Release A's fill only. The responses for C must show its two updates in the order sent (the second enqueue returns the first one's pointer as old tail).
   * - pipeline_no_close_retry (FAULT 9, only an install wakes a WAIT_WAY owner)
     - DR-11
     - Liveness fails after 22 cycles. A and B miss into both ways, C waits in WAIT_WAY, and second updates of A and B park behind their entries. The installs wake C while both ways are still held, its try fails, and nothing wakes it once A and B close.
     - Four queues fill the set with fills held, a fifth queue misses, and each of the four gets a second update. Release the fills. The fifth queue's request must answer.
   * - link_early_credit (FAULT 1, first credit sent at release)
     - DR-17
     - 2 steps. The block leaves reset one cycle before the controller, grants a fill credit at once, and the pulse reaches the controller while it is still in reset. One fill credit is lost for good.
     - Release the controller's reset up to 15 cycles after the block's, in every skew, and check that the controller counts eight fill credits and the block counts every message credit. Then run misses until the fill buffer has been full.
   * - link_no_local_fill (FAULT 2, no fill from an unsent write-back)
     - none
     - 39 steps. A is updated and evicted, and its write-back waits in the buffer. A misses again, and its fill request goes ahead of the write-back. The controller answers from stale memory and then receives A's write-back while A's fill is still owed.
     - Throttle message credits so that A's write-back is still in the buffer when A is requested again. LOCAL_FILLS must count one, FILL_REQUESTS must not, and A's word must be current.
   * - link_any_order (FAULT 3, controller ignores link order)
     - none
     - 39 steps. A's write-back waits in the controller's buffer, A's fill request arrives behind it and is taken first, and A is filled with the stale word.
     - The bench's controller checks that it takes messages of one queue in link order, with A's write-back and fill request both in its buffer.

Left out
--------

- Both models hold one slice. The link unit's round robin across slices and the slice number on the link are not modelled.
- The link model applies a request in one step, so it has no forwards, and it picks any eligible victim in place of the lowest rank. Its slice FIFO and the link unit's queue are one FIFO, and the wire takes any number of steps.
- The pipeline model has one bank and one set, so the bank and set compare of the forwards is always true, and DR-16 cannot be reached (above).
- Epochs and the rank shift, scrubbing, tag initialisation, BIST and statistics are left out of both. Ranks count 0 to 1.
- Response credits and the return path are left out, so W never waits and a replay is never held for a credit.
- Count, parity and opcode errors are left out. An operation is a read or an update of its version.
- Link errors (a wrong type or spare bits) are not sent. An unexpected message is a model error, where the RTL counts and drops it.
- The reset is asserted at both ends together, once a run, and never during the release window.
- Sizes are far below the design's (8 entries, 16 parking slots, 16 write-back entries, 4 ways, 8 fill credits), and each run is bounded to 4 to 6 requests. A fault that needs more requests in flight than that is not found.
