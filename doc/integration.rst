Integration notes
=================

These notes are for the chip team that places qsc_top beside the traffic manager's engines and the queue-state memory controller.

Clocks
------

- clk_core runs at 1.0 GHz. clk_cfg runs at 500 MHz and must be divided from clk_core outside the block so that every rising edge of clk_cfg coincides with a rising edge of clk_core. The block times paths between the two clocks as synchronous paths of one clk_core period, with no synchronizer. At the block's pins, each rising edge of clk_cfg may arrive up to 50 ps before or after the clk_core edge that it coincides with; the block's constraints time every crossing with that phase error, in both directions and in both modes. A chip that divides clk_core by a flip-flop must balance the divider and its buffers against clk_core's own path to within 50 ps. A larger phase error breaks those paths.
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
- A message that waits for a credit leaves four clk_core cycles after the credit arrives: the block registers the credit, counts it, and picks the message in two cycles (grant, then select into the message register). A controller that sizes its credit pool from the round trip should count those four cycles.
- Messages of type 1 (fill request) and 2 (write-back) are sent by the block only while it holds a message credit.

Update engines
--------------

- Responses on a port return out of order across queues and in order for one queue. An engine that sends updates to one queue from two ports must wait for the first response before it relies on the order.
- An engine that holds rsp_ready low also blocks responses to the other ports that sit behind its own in a slice's response queue. Hold it low only briefly.

Configuration and BIST
----------------------

- A reset of one domain alone leaves EPOCH_INTERVAL and the slices' copy of it different. Write the register again after either reset alone to make the two agree.
- BIST may be started only after a core reset and before the first update request. It destroys the cached contents, so it is a power-on or maintenance step.

Hand-off views
--------------

``make views`` builds both levels from a clean checkout and collects their views in ``build/handoff/``. Each timing view is written in a session of its own, one corner at a time, from the final layout with its extracted parasitics.

.. list-table::
   :header-rows: 1

   * - File
     - qsc_top
     - qsc_slice
   * - Layout
     - ``qsc_top.gds``, with the slices merged
     - ``qsc_slice.gds``
   * - Abstract
     - ``qsc_top.lef``
     - ``qsc_slice.lef``
   * - Timing views
     - ``qsc_top_slow.lib``, ``qsc_top_typical.lib``, ``qsc_top_fast.lib``
     - ``qsc_slice_slow.lib``, ``qsc_slice_typical.lib``, ``qsc_slice_fast.lib``
   * - Netlist
     - ``qsc_top.v``
     - ``qsc_slice.v``
   * - Parasitics
     - ``qsc_top.spef``
     - ``qsc_slice.spef``
   * - Constraints
     - ``qsc_top_func.sdc``, ``qsc_top_shift.sdc``
     - ``qsc_slice_func.sdc``, ``qsc_slice_shift.sdc``

The timing views are written with no driving cell on the inputs and the SDC's 4 fF on the outputs. Their setup times are read at an input slew of 150 ps and their hold times at an ideal input slew, and every input carries a max_transition of 150 ps, so a parent that keeps its pins under that slew gets setup and hold times that are not optimistic. Each output has one delay table, the latest path with the block's own late derate of 1.05. A parent must take an early derate of 0.95 / 1.05 on the block (as ``constraints/qsc_top.sdc`` does for the slices) and keep its own late derate, which then counts the block's twice on setup.

The slice's clock insertion delay, from its clk_core pin to its registers and macros:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest (ps)
     - Latest (ps)
   * - slow (SS)
     - 208.6
     - 310.9
   * - typical (TT)
     - 162.9
     - 252.3
   * - fast (FF)
     - 136.3
     - 218.9

The slice's mean register latency at the slow corner is 302 ps (sign-off), and the top's trunk brings every slice's clock pin to the top's register tree less that mean.

Scan
----

- In shift mode scan_en and test_mode have one 10 ns cycle between levels. The tester drives them within 450 ps of clk_core at the ports, the top's tree brings them to every slice pin within 1,500 ps of the port, and the slice's view times the rest against its own setup arcs. Sign-off holds both pins in every mode, so ``scripts/scan_enable_budget.tcl`` checks this budget on the top's layout in ``make signoff``.

- Chains 0 to 7 are on clk_core and chain N runs through slice N, after one plain register at the top (scan_head_q[N]) that shifts in every mode. Chain 8 holds the clk_cfg flip-flops. Scan flip-flops invert their scan data (ASAP7's scan flip-flop has only an inverted output), so a chain's length and the polarity of each flip-flop come with the scan description that the flow writes.

Supplies and bumps
------------------

- qsc_top has one supply pair, VDD (0.7 V) and VSS, brought in from 80 bumps in an 8 x 10 array on a 50 um pitch, VDD and VSS alternating, over M9 straps of 1.92 um on a 6.0 um pitch for each net. The M8 and M9 grid is drawn in the top's own layout; the package must land one bump on every site of ``signoff/qsc_top_bumps.toml``.
- The top's static drop budget is 1.9% and the slice's 0.4% at peak, 2.3% in all, which is 2.9% at 1.25 times peak against the chip's 3%. doc/ir_report.rst gives the measured drops, the power they rest on and the workload.

Power
-----

- At the peak workload (four update ports offered every cycle, 3.34 updates and 0.91 link messages a cycle taken) the block draws about 555 mW at the typical corner (555.3 mW in run 31, 558.5 mW in run 32), 541 mW of it in the eight slices. Most of it is in the 80 macros, whose view is typical only and whose figure includes the specification's 3 mW estimate for each, so the figure is an estimate.

Known weaknesses
----------------

- Hardwood-QSC is not signed off as a whole, and the top has not yet been laid out with the present RTL (the AXI4-Lite port's closing under reset) and constraints (the 50 ps phase error of clk_cfg). In run 35, before those changes, the slice says SIGNOFF PASS (setup +5.2 ps, hold +5.3 ps at FF, IR 0.378% against 0.4%), and the top passes its timing, LVS and clock checks (setup +7.7 ps, hold +5.6 ps at FF). Flat timing across both levels (``make flat-timing``) fails by -9.4 ps of setup at SS on scan_out[0] and -0.3 ps of hold at FF from u_slice_7's and u_slice_2's rsp_data[16] into the top. The first comes from the port budget's reference register, which is a slice register in the flat netlist and a top register in the top's own timing; the second from the slice's view, whose early clock-to-output on that pin is about 8 ps later than the flat path. runs/35_clean_rebuild.rst and signoff/pending give the figures.
- Each slice takes 0.99217 updates a cycle under sustained load with alternating banks, not one (bench test=hits, its slice_hits part), because each bank's forced scrub takes one read slot in 256 and the two banks' scrubs fall in different cycles.
- The bench's clocks are ideal: clk_cfg's edges fall exactly on clk_core's, and the 50 ps phase error that the block allows is covered by the constraints alone, not by simulation. The bench's AXI4-Lite master checks the readies during a reset only from its fourth clk_cfg edge on, and takes clk_cfg edge 3 after a core release as the first on which the port may accept, one edge early; test=reset_ports checks the documented edges.
- About 60,000 of the design's some 305,000 placed cells are hold and scan-input buffers (runs/29_hold_buffers.rst).
- The macros have a typical-only timing and power view. Their timing carries a wider derate (0.90 / 1.10) in both levels' SDCs, and every power and IR figure that includes them is an estimate.
- The hierarchical reading puts a slice's clock about 5 ps later than flat timing, because the top's timing lumps the slice's 16 fF clock pin. Flat timing (``make flat-timing``) reads both levels together and is the reference for paths that cross a slice edge.
