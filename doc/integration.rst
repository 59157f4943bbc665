Integration notes
=================

These notes are for the chip team that places qsc_top beside the traffic manager's engines and the queue-state memory controller.

Clocks
------

- clk_core runs at 1.0 GHz. clk_cfg runs at 500 MHz and must be divided from clk_core outside the block so that every rising edge of clk_cfg coincides with a rising edge of clk_core. The block times paths between the two clocks as synchronous paths of one clk_core period, with no synchronizer. A clk_cfg that is not edge-aligned breaks those paths.
- Both clocks enter at the north edge near the centre channel. The clk_core tree is balanced against the slices' insertion delay, so the port registers of the update ports, the link and the AXI4-Lite port meet their budgets as given in the interface note.
- In scan shift both clocks are driven by the tester at up to 100 MHz.

Resets
------

- rst_core_n and rst_cfg_n are asynchronous and are synchronized inside. Each may be asserted alone. Assert either for at least four cycles of its clock.
- The memory controller's end of the link must be reset by rst_core_n, because a core reset alone restarts the block's credit counters at zero and discards every cached line, dirty ones included, and every message in flight. A controller that keeps its link state across a core reset would count credits that the block no longer holds.
- Link credits start at zero at both ends. Each end sends its first credit pulse no earlier than 16 clk_core cycles after its own reset release. The two ends are synchronized separately, so their release may differ by a few cycles. The skew between the two releases must stay below 16 cycles, or the first credit pulses of the end that leaves reset first can arrive while the other is still in reset and be lost.
- After a core reset the update ports stay closed for the 512-cycle tag initialisation. An engine must wait for updN_req_ready.

Memory controller
-----------------

- The controller must process messages of one queue in link order. A fill request that follows a write-back of the same queue must be answered with the written-back word.
- The controller may answer fill requests of different queues in any order.
- It may send a fill only while it holds a fill credit. The block grants eight after its tag initialisation and one for each fill that it has taken.
- It must not hold more than 255 message credits out at the block beyond the messages received.
- Messages of type 1 (fill request) and 2 (write-back) are sent by the block only while it holds a message credit.

Update engines
--------------

- Responses on a port return out of order across queues and in order for one queue. An engine that sends updates to one queue from two ports must wait for the first response before it relies on the order.
- An engine that holds rsp_ready low also blocks responses to the other ports that sit behind its own in a slice's response queue. Hold it low only briefly.

Configuration and BIST
----------------------

- A reset of one domain alone leaves EPOCH_INTERVAL and the slices' copy of it different. Write the register again after either reset alone to make the two agree.
- BIST may be started only after a core reset and before the first update request. It destroys the cached contents, so it is a power-on or maintenance step.

Scan
----

- Chains 0 to 7 are on clk_core and chain N runs through slice N, after one plain register at the top (scan_head_q[N]) that shifts in every mode. Chain 8 holds the clk_cfg flip-flops. Scan flip-flops invert their scan data (ASAP7's scan flip-flop has only an inverted output), so a chain's length and the polarity of each flip-flop come with the scan description that the flow writes.
