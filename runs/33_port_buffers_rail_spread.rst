33 Both levels rebuilt: port buffers by their pins, a denser slice clock trunk, clock cells apart on the slice rails
===================================================================================================================

Run 32 left the top's scan_out[7], the slice clock trunk's slew and the slice's IR drop open, and the bench's DR-04 check failed from seed 3 on a premise that its stimulus did not make sure of. This run rebuilds both levels from an empty build folder with a fix for each (flow at commits f4e8acb and d017b8c, the slice's threshold round at a7c6cc3, the bench at 52b66a3).

Changes
-------

- Slice ECO (flow/clock_rail_spread.tcl): large cells of the ungated clock tree (BUFx24, BUFx16f, BUFx12f) that share a supply rail within one M5 strap pitch (5.4 um) are moved apart to the nearest free site three or more rows away. In this run: 9 pairs, 8 moved by up to 10 um, 1 pair left after legalisation (clkbuf_leaf_3_clk_core_regs beside a memory clock buffer that the ECO had just moved).
- Slice threshold round: a resize that is not a threshold swap is left out of the list instead of stopping the round (place7691, BUFx10 to BUFx12f, stopped it). The swaps alone then left -0.52 ps at u_miss_handler.replay_entry[1], with every logic cell on the path already SLVT, so the launch flops of paths under the 5 ps margin now take their SLVT flavour where 5 ps of hold stays on their own paths (slot_entry_q[50] and [51], hold 45.6 and 32.2 ps). The first form of that step read the paths after a swap and crashed in PathExpanded; it now reads them first.
- Top placement (flow/top_port_buffers.tcl, after global placement): every port buffer more than 20 um from its pin moves to the nearest row point beside the pin, so that repair buffers the long wire as an internal net. 583 of 674 port buffers moved, among them the AXI4-Lite buffers, which stood 230 to 270 um from their north pins.
- Top clock trunk: a buffer every 50 um instead of 100 um (140 trunk and delay buffers). The eight slice clocks arrive at 420.1 to 430.3 ps against a target of 427.2 ps.
- Bench, DR-04: the fairness check judges each slice by what it owes the link at release (min(owed, 3) of the first 32 messages), and bounds each slice's share of the first 16 messages from the others' owed counts. The first change let the top's mutant 16 (the round robin's after_last bit 0 stuck at 0) survive; the second kills it (16 of 20 seeds fail with the mutation).

Slice
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Other figures
   * - base final report
     - -36.1, TNS -1,206
     - same as run 32; hold +10.2
   * - ECO
     - final report -8.4
     - 152 threshold swaps, 10 memory clock buffers and 8 clock cells moved, every net routed again
   * - threshold round (result)
     - final report +0.24
     - 20 swaps, 1 resize left out, every wire kept; 33,530 standard cells, 60.1% of the core, SLVT 7.9%

The slice's result views did not change in content, so the top's ECO took them as they were. Sign-off of the slice in two parts (``--only logic,layout,decks,timing``, then ``--only function``):

::

   PASS  slack        36 of 36 items passed
   FAIL  ir
           fail drop/VDD: 0.415 % (at most 0.4), 2.9 mV at clkbuf_2_2__f_clk_core_regs (43.092, 117.45)
           fail drop/VSS: 0.40129 % (at most 0.4), 2.81 mV at clkbuf_2_1__f_clk_core_regs (53.568, 51.84)

- function: bench 15 of 15, coverage, mutants (survivors 11 and 105, as before) and gatesim 24 of 24 pass, test=credits included (row qsc_slice:gatesim removed).
- slack: setup +2.0 ps at SS, hold +3.3 ps at FF. Power 67.8 mW. DRC, LVS, equivalence, rtl, routing, electrical and clocks pass.
- ir: the VSS peak of run 32 (0.447% at the clkload2 pair) is gone; what is left is a single BUFx24 of the register tree on rails that reach the nearest M5 strap after up to 2.7 um. Row qsc_slice:ir gives the next step.
- Own checks on the result: scan shift 2 of 2 chains; Vt share 7.9% SLVT; floorplan fails utilisation only (60.1% against 56 +- 3%).

Picture of the routed slice: ``runs/img/qsc_slice_route_33.png``.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Other figures
   * - detailed placement
     - -6.2 (scan_out[6], ideal clocks)
     - run 32: +28.4
   * - after the tree's repair
     - +5.0
     - the regroup dealt the 80 pick registers out to 8 leaves
   * - global route
     - -25.6 (a return-path clock gate enable)
     - hold -9.7
   * - detailed route
     - 
     - 16,632, 2,627, 1,986, 57, 5, 5, 0 violations
   * - final report (base)
     - -37.8, TNS -94.3
     - worst g_port[1].u_ingress.out_valid to u_crossbar.slice_data[127]; hold -18.1
   * - ECO
     - final report +4.8, TNS 0
     - 2,391 cells new, resized or moved; 0 router violations; hold +3.8; no slew or capacitance violator
   * - threshold round (result)
     - 
     - 1 swap, every wire kept

The result holds 47,808 standard cells (run 32: 44,065), 6.9% of them SLVT, 85.5% of the core with the slices; 9 chains with 7,612 scan flops in the top (scripts/layout_figures.py). The added cells are mostly the buffers on the long nets behind the moved port buffers, which the count of run 32 did not have.

Sign-off of the top's result, every check but DRC and record (``--out build/signoff/r33_top``):

::

   FAIL  slack
           fail hold/func/SS: -0.000595 ns (at least 0), mem_rsp_data[34] to u_link_unit.fill_in_data[34]$_DFF_P_/D; 1 of 16690 endpoints miss
           fail hold/func/TT: -0.007371 ns (at least 0), upd3_req_valid to u_bist_controller.traffic_seen$_SDFF_PN0_/D; 24 of 16690 endpoints miss
           fail hold/func/FF: -0.01626 ns (at least 0), mem_rsp_data[10] to u_link_unit.fill_in_data[10]$_DFF_P_/D; 91 of 16690 endpoints miss
   FAIL  clocks
           fail port_skew/func/SS/clk_core: 0.0548 ns (at most 0.05), scan_head_q[5]$_DFF_P_/CLK at 0.7026, mean 0.6478

- Setup is met everywhere, scan_out included: +4.5 ps at SS in func mode. Run 32's -85.5 ps at scan_out[7] came from the unbuffered port net.
- Passed among others: LVS, equivalence, rtl, routing, grid, bench, coverage, mutants (93.3% / 95%, survivors 8, 29 and 90), gatesim (24 of 24 runs, test=credits included; row qsc_top:gatesim removed), faults, goals, power 560.4 mW, IR 1.219% (at most 1.9%). levels fails, since the slice did not pass a whole run.
- electrical passes: the trunk's slew is mended (row qsc_top:electrical removed).
- clocks: the pick leaf's slew is mended by the regroup, in its first flow run. The head registers' port skew fell from 71.4 to 54.8 ps.
- New: hold misses on input ports at every corner. The port buffer move took away the delay of the long port nets, and the ECO's hold repair, which reads +3.8 ps, does not apply sign-off's 5% derate to the capture clock's latency.
- DRC was not run. The top's own checks on the result: scan shift 9 of 9 chains (46,780 scan flops, 8 head registers, 592 clock gates with SE checked), floorplan check passes, Vt share 6.9% SLVT. Flat timing was not run in this session.

Picture of the routed top: ``runs/img/qsc_top_route_33.png``.

Next
----

Hold repair in the top's ECO with a margin of the derate on the capture latency for endpoints fed from input ports; a leaf for the scan head registers; the slice's large clock buffers under the M5 straps, or a denser M5 grid in the slice.
