10 Top clock tree with repair, and routing
==========================================

The top was placed again on the routed slice's views (views_6_final, run 08) and its tree built with ``flow/top_post_cts.tcl``, ``top_clock_trunk.tcl`` and ``top_clock_leaves.tcl`` (commit 00dda78 for the repair settings), 7 and 8 threads. The RTL checks change (d7aa8bd) touched three top modules, so a make of the top would have gone back to synthesis; the netlist differs from the placed one only in names, and the tree, routing and finishing steps were run on the existing placement with the flow's ``do-`` targets (``do-4_1_cts``, ``do-route`` with ``SKIP_INCREMENTAL_REPAIR=1``, ``do-finish``, ``do-gds``). Repair after global routing was skipped because the repair after the tree had stalled (below).

Clock, slow corner, placement parasitics:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - trunk
     - slices 305 to 419 ps before balancing, 476 to 485 ps after
   * - register tree root delay
     - clk_core register mean 740 ps, clk_cfg delayed to 738 ps
   * - leaf balance
     - 409 delay cells, clk_core register mean then 814 ps
   * - trunk, buffers and delay cells
     - 95

Flow timing after the tree and repair (both corners loaded, test pins free): setup WNS -200.5 ps (22 endpoints, TNS -2,410 ps), hold WNS -103.9 ps (873 endpoints). The hold repair first isolated 1,345 scan inputs on buffers of their own, then stalled at -103.8 ps and stopped at its limit of 12% buffers (5,450 hold buffers, RSZ-0060).

The two worst paths show that the tree is not yet balanced where it matters:

- Setup, mem_req_credit to u_link_unit.message_credits[7], -197.9 ps. The input's budget counts from the register mean (834 ps at the reference register), and the input crosses 147 ps of wire from the east edge, but the capturing register sits on an ungated leaf clocked at 652 ps, 180 ps before the mean. Three quarters of the registers are behind clock gates, whose subtrees add about 70 ps, so the mean lies with them, and the leaf balance, which aimed at the first mean (740 ps) and stopped after 12 rounds, left the ungated leaves short.
- Hold, u_slice_5/scan_out[1] to u_link_unit.g_slice[5].u_queue.g_entry[1].data[74]/SI, fast corner. The slice pin is clocked at 245 ps and its scan output arrives 206 ps later, while the top register behind a clock gate is clocked at 500 ps. The trunk assumed 330 ps of slice register latency where the routed slice has 285 ps (run 08), and the gated register is late on top of that.

The next tree should balance every leaf, gated subtrees included, against the mean as it moves, with more than one delay cell a round where a leaf is far off, and take the slice latency (285 ps) from the routed slice's sign-off.

Routing: global routing had no overflow (M2 17.6%, M3 12.7%, M4 21.3%, M5 6.9%, M6 20.8%, M7 0.3% of capacity). The first pass of detailed routing ended with 15,806 violations after about 40 minutes, and routing had not ended when this record was written, so no sign-off run of the top's layout exists. The spine holds the top's logic at about 85% of its area with 5,450 hold buffers and 409 clock delay cells added, and a better-balanced tree, with far fewer hold buffers, should come before the next routing attempt.
