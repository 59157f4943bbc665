34 ECOs again: slice clock buffers under the straps, top ECO on fresh port budgets
==================================================================================

Run 33 left the slice's IR drop (0.415% on VDD, 0.401% on VSS against 0.4%), the top's hold on input ports (-16.3 ps at FF) and the port skew of scan_head_q[5] (54.8 ps against 50) open. This run repeats the ECOs of both levels from run 33's routed databases (base variants unchanged, same machine), with the flow at commits bb66f25 to ded68f7 and 1beae72 and the threshold round at the commit named below.

Causes read
-----------

- Input-port hold at the top: the ECO loaded the SDC that the routed stage had written, whose port budgets keep the reference pin that ``at_mean_arrival`` chose when the tree was built. In run 33 that pin, u_crossbar.slice_data[239], was clocked 24 ps after the pin that sign-off chose at FF on the final layout (u_return_path.g_slice[6].middle_data[20]: 372.3 ps early arrival against 396.2). The ECO read the worst input-port hold at +7.6 ps (u_link_unit.fill_in_data[10]) where sign-off read -16.3 ps; the clock paths of the two readings agreed to 0.1 ps. Sourced afresh on run 33's result, the SDC's mean at the fast corner was 399.3 ps, as in sign-off.
- Port skew at the top: scan_head_q[5] stood on clkbuf_leaf_74, whose 17-buffer delay chain balances it to later registers (0.700 ns at SS against a mean of 0.648).
- IR drop in the slice: the memories beside the peaks read 0.34%, so the rest was the peak cells' own stretch of M1 and M2 rail; clkbuf_2_2__f's centre lay 2.0 um from the nearest pair of M5 straps (a VDD and a VSS strap 0.192 um apart, a pair every 5.4 um).

Changes
-------

- Slice ECO (flow/clock_rail_spread.tcl, ``clock_strap_align``): the register tree's four second-level buffers (clkbuf_2_*__f_clk_core_regs) move onto the site nearest the middle of an M5 strap pair if they stand more than 0.8 um from one; the ordinary cells under and beside the new site are set free for the legaliser while the aligned cells are held. In this run 3 moved (by 1.37 to 2.66 um), 72 ordinary cells were set free, and no pair of large clock cells shares a rail within the pitch but one, as in run 33. A first form aligned every large cell of the ungated tree (55 moved); the clock of u_miss_handler.g_slot[3] then came 6 ps later (clkbuf_1_1__f_clk_core moved 2.66 um) and the capture of replay_entry[1] 2.5 ps earlier, and the slice's final report read -6.3 ps. That form was dropped before sign-off.
- Slice threshold round (flow/slice_eco_vt.tcl): changes that are not threshold swaps are undone in the choosing session before the flops are judged (it had judged them with a resized OR3 that the apply session leaves out, -4.9 against -6.3 ps); capture flops of paths under the margin take SLVT too; paths are read over up to 100 paths an endpoint; and the flop step repeats until a pass swaps nothing (at most eight). With three passes, sign-off read -0.7 ps at g_slot[14].slot_entry_q[51] to replay_entry[1]; the eight passes of the result swapped 10, 4, 7 and then one flop a pass, and the final report read +5.19 ps. The slice's views did not change in content through these rounds, so the top's ECO, which started on the first round's views, times the final slice.
- Top ECO (flow/top_eco.tcl): the committed SDC is sourced afresh on the routed tree, after the extracted parasitics are read, and the parasitics are read again after it; the ECO rule depends on the SDC's content. Registers on clk_core port paths clocked more than 45 ps from the reference (latest arrival at SS or earliest at FF) move to a leaf within 60 um that is at least 20 ps nearer (9 moved: scan_head_q[4] and [5], six ingress registers and u_bist_controller.traffic_seen; scan_head_q[0], at 50.5 ps, found no such leaf). With the fresh budgets, the setup repair took scan_out[0] from -3.7 to -28.5 ps and a second repair left -24.3 (trials on run 33's routed top): its path runs 522 ps in wire buffers from chain 0's last flop, u_return_path.g_slice[4].middle_data[36], to the north edge. The launch register of each output path under the 10 ps margin therefore moves to the leaf that clocks it earliest within 30 ps of the reference (middle_data[36], 33.2 ps earlier). Each leaf takes at most four moved registers. The moved clock pins stopped repair_design (EST-0104) until every net was estimated and the extracted parasitics read again.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Other figures
   * - base final report
     - -36.1
     - run 33's routed slice
   * - ECO
     - final report -5.7
     - 152 threshold swaps, 10 memory clock buffers, 8 clock cells apart and 3 under the straps, every net routed again
   * - threshold round (result)
     - final report +5.19
     - 79 swaps (26 of them flops), every wire kept; 33,530 standard cells, 60.1% of the core, SLVT 8.1%

Sign-off of the slice (figures from a whole run that was stopped after its ir check, which passed its items but failed on the pending row qsc_slice:ir, as a passing item under a pending row must; the row is removed and the whole run repeated, below):

::

   PASS  slack        36 of 36 items passed
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row qsc_slice:ir: remove the row

- ir: 0.378% on VDD (at FILLER_473_674, beside clkbuf_leaf_6_clk_core_regs, 38.58 129.87) and 0.377% on VSS (clkbuf_leaf_6_clk_core_regs) against 0.4%; run 33 read 0.415% and 0.401%.
- Own checks on the result: scan shift 2 of 2 chains; Vt share 8.1% SLVT; floorplan fails utilisation only (60.1% against 56 +- 3%); the four-state run passes (741 cycles).

Picture of the routed slice: ``runs/img/qsc_slice_route_34.png``.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Other figures
   * - ECO, after repair (before routing)
     - +10.2; hold +10.0
     - 114 slew buffers, 11 setup buffers, 215 hold buffers; 2,584 cells new, resized or moved; 0 router violations
   * - ECO, final report
     - -15.8
     -
   * - threshold round (result)
     - final report +7.75; hold +3.79
     - 5 swaps, every wire kept, no slew or capacitance violator; 48,005 standard cells, SLVT 6.9%

Sign-off's timing checks alone (``--only timing``, build/signoff/r34_top_timing, beside the slice's whole run):

::

   FAIL  slack        30 of 31 items passed
           fail pending/*: nothing fails under the pending row qsc_top:slack: remove the row
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row qsc_top:clocks: remove the row

- slack: setup +7.7 ps at SS (u_return_path.g_slice[2].u_queue.read_pointer[2] to slice_credit[3]), hold +10.8 ps at SS, +11.4 ps at TT and +5.6 ps at FF (upd3_rsp_ready to u_return_path.g_port[3].u_output.skid_valid), the same in shift mode; run 33 read -16.3 ps at FF on 91 input-port endpoints. Rows qsc_top:slack and qsc_top:clocks are removed.
- clocks: port skew 41.7 ps at SS (scan_head_q[0] at 0.690 ns, mean 0.648), 35.1 ps at TT, 37.0 ps at FF (u_link_unit.out_word[24], early), against 50; clock slew 57.2 ps at TT against 60.

Own checks on the result: scan shift 9 of 9 chains (46,780 scan flops and 8 head registers); floorplan passes; Vt share 6.9% SLVT; the bump source points (make top-bumps) are unchanged.

Picture of the routed top: ``runs/img/qsc_top_route_34.png``.

Whole sign-off
--------------

- Slice (build/signoff/qsc_slice, -j 12, after row qsc_slice:ir was removed): SIGNOFF PASS, 29 passed. Setup +5.2 ps at SS (g_slot[8].slot_entry_q[50] to replay_entry[1]), hold +0.24 ps at FF on a shift path (u_input.entry_q[663] to write_ptr_q[2]/SI), IR 0.378% VDD and 0.377% VSS, power 67.8 mW, DRC, LVS, bench 15 of 15, gatesim 24 of 24, mutants 96.7% and 95%, record pass.
- Top (build/signoff/qsc_top, -j 12, with DRC, after the slice's pass): SIGNOFF FAIL on record alone; every other check passes, levels and DRC included:

::

   FAIL  record       19 of 23 items passed
           fail cell_area_um2: 6776.3, recorded as 5904.9 (within 118)
           fail synth_cells: 25645, recorded as 25041 (within 501)
           fail timed_endpoints: 33966, recorded as 31362 (within 627)
           fail wire_length_um: 5.8139e+05, recorded as 4.9895e+05 (within 9.98e+03)

  runs/signoff.csv still holds run 28's figures; renewing it needs a run with --record (SIGNOFF_RECORD=1), row qsc_top:record.
- Flat timing (make flat-timing on these sign-off results): func SS setup -9.4 ps, func FF and shift FF hold -0.3 ps, shift SS passes; not met (row flat_timing). The endpoints were not read in this session.
- Scan enable budget: passes (7,732 endpoints, worst slack 8,357.5 ps at the 10 ns shift period).

These runs used the build folder's results step by step (the steps of tests/signoff.sh, one by one), not ``make signoff`` from a clean checkout.
