36 AXI4-Lite reset closing, clk_cfg phase error, scan chain tails (in progress)
=================================================================================

The build folder was empty at the start (a new machine), so both levels are being built again by make from the committed files. This run carries two changes that the top must be laid out with: the AXI4-Lite port's closing under reset (RTL, commit a3b50c8) and the phase error of clk_cfg against clk_core (the top's SDC, commit 79f999e). It also carries the top ECO's margins for flat timing (commit 9174549) and, after the first placement, new scan chain tails at the top (commit 2a37ccb). The slice's RTL and constraints are unchanged. The top was placed three times in this run, each time with another scan chain tail rule. The run was not finished in this session: the figures below are those reached, and sign-off and flat timing were not run.

Changes
-------

- RTL: the AXI4-Lite readies are cleared by the synchronized resets themselves, and the statistics counters, the BIST controller and the configuration copy take the core reset from a copy register one clk_core edge later (``ctl_rst_n``), as the slices do. The port is then closed at every clk_cfg edge after the logic behind it has taken its reset, with either phase of clk_cfg. Reopening is unchanged. Reason: the port took transfers at the clk_cfg edges on clk_core edges 3 and 5 (4 and 6 with the other phase) after rst_core_n fell, and at clk_cfg edges 1 to 4 after rst_cfg_n fell. With a readies gate after the registers, the path from the core reset register to the cfg_* outputs would have had no time left in the outputs' 1.0 ns budget, so the gate acts on the ready registers' inputs.
- SDC: clk_cfg may reach its pin 50 ps before or after its clk_core edge. The crossings carry it in both modes as uncertainty between the two clocks (80 ps setup, 58 ps hold, each clock's own 30 and 8 ps included).
- Top ECO (flow/top_eco.tcl): scan_out[0..7] repaired against a budget 20 ps tighter, and hold on paths out of the slices repaired with their views' early delays 4% lower (run 35's flat timing causes). Not yet run.
- Top scan stitch (flow/scan_stitch.tcl with SCAN_TAIL_POINT in the top's configuration, commit 5035509): each chain ends at the end of its own part nearest the middle of the north edge, where the scan_out pins stand. Its columns run towards that point and the last one ends north. The slice does not set SCAN_TAIL_POINT and is stitched as before. (Commit 2a37ccb, the second placement below, ended every chain on the flops nearest that point instead.)
- Bench: test=resets goes on with reset_ports, which samples the readies at every clk_cfg edge from each reset's assertion to the first transfer after release (both clk_cfg phases, least and longer lengths), and test=hits goes on with slice_hits, which feeds slices 0 to 3 from their own ports with alternating banks and prints FIGURE slice_hit_updates_per_cycle. The sign-off command allows at most 12 bench runs, so neither is a run of its own.

Function
--------

``make function-top`` at commit a61bca9: lock, design, bench (16 of 16), coverage and mutants pass; survivors 8, 29 and 90, as before. Figures::

   bench_hit_updates_per_cycle        4
   bench_slice_hit_updates_per_cycle  0.99217   (goal at least 1.0: not met, pending row)
   bench_hit_latency_max_cycles       10

test=reset_ports on the RTL before commit a3b50c8 fails at 8 edges (rst_core_n: clk_core edge 5 or 6 after the fall, by phase; rst_cfg_n: clk_cfg edge 4 after the fall), and passes after it; the old RTL passes the existing test=resets. ``make four-state`` passes (741 cycles). ``make early-top`` on the new top netlist passes lock, sdc, constrained and exceptions with the new uncertainty.

Slice
-----

Base flow (``make slice-final``, 8 threads): final report -36.08 ps, TNS -1,206.42 ps, as in run 35. It took 9,304 s in the flow's stage total on this machine, against 80 minutes in run 35. The ECO and its threshold round (at a lower priority than the top) repeat run 35: 84 threshold swaps, final report +5.19 ps. The views were written, and sign-off was running at the end of the session (15 checks passed so far, among them slack, lvs, equiv and routing).

Top
---

First placement, chains stitched as in run 35: setup -74.89 ps at scan_out[7] after detailed placement (ideal clocks), run 33: -6.2. Chain 7 ended in its own part on u_return_path.g_slice[7].middle_data[14] at (372.8, 243.3), 390 um from its pin at (243.7, 505.4), behind 10 wire buffers (595 ps). Chains 0 and 3 ended 370 and 380 um from theirs. The parts are cut by flop count and the netlist changed, so the tails differ from run 35's (chain 0 ended on u_return_path.g_slice[4].middle_data[36] there). No flop of the top stands nearer than about 229 um to a scan_out pin.

Second placement, every chain ended on one of the flops nearest the middle of the north edge (commit 2a37ccb): chain tails at u_return_path.g_slice[1] queue entries, u_bist_controller.fail_seen[2] and u_link_unit.pick_head[198] on clk_core, and u_axi_regs.cfg_rdata[2] on clk_cfg. Setup after detailed placement +24.0 ps, TNS 0. After the tree and its repair: setup +0.4 ps in the repair's own reading; hold repair stopped at its buffer limit (RSZ-0060, 5,949 buffers, -69.9 ps at u_crossbar.slice_data[287]/SI), as in runs 31 and 32 (row top_scan_hold). Of those buffers, about 110 serve the crossings between clk_cfg and clk_core.

.. image:: img/qsc_top_place_36.png
   :width: 240

Global routing did not converge in the session: after 30 extra rounds it still had overflow, dropped the non-default rule of one clock net and began 30 more, with total overflow of 304, 236 and 270 after 5, 10 and 15 of them. The overflow is horizontal and lies in the spine between x = 150 and 180 um (y = 220 to 280 um), where the spine's cells are densest (about 4,300 cells, 420 to 700 of them hold buffers, in each 20 um column). The cause was not found: the clock crossings' hold buffers are about 125 of the 800 hold buffers in that box, and runs 31 and 32 reached global routing without overflow. Six of the nine chain tails stood within 10 um of each other at x = 169 to 177 um, y = 262 to 272 um, inside that box, and their scan inputs came over long hops from the parts' far ends (from x = 100, 156, 227 and 342 um), so the run was stopped after 20 rounds of the second set and the top placed again.

Third placement, each chain ended at the end of its own part nearest that point (commit 5035509): setup +19.9 ps after detailed placement, TNS 0. The tails are spread from x = 108 to 364 um along the spine's north side, each fed from its neighbour in the same column, 6 to 9 buffers from its pin. After the tree: setup +0.8 ps in the repair's own reading, and the hold repair ended with every endpoint at its 15 ps margin with 2,589 buffers, where the second placement's and runs 31 to 35's stopped at the buffer limit. Global routing began as the session ended.

Second session
--------------

The machine and its build folder were kept, so make went on from the stages that had completed. The top's tree stage of the third placement had been stopped in its final report at the end of the first session, and was run again.

Slice sign-off (``signoff run signoff/qsc_slice.toml -j 6 --record``, at a lower priority beside the top's tree): SIGNOFF PASS qsc_slice, 28 checks passed, 4,126 s. Setup +5.19 ps, hold +5.35 ps, 67.85 mW, as in run 35. runs/signoff.csv now also holds the slice's figure bench_slice_hit_updates_per_cycle = 0.99217.

Top, third placement, tree as before (BUFx2 hold cells): the hold repair met every endpoint at its margin, and placed 10,564 BUFx2_ASAP7_75t_R hold cells (the repair's own count reads 2,589). Global routing overflowed, all but a few horizontally: 4,199, 3,479, 3,424 and 5,487 units after 5, 10, 15 and 20 extra rounds, nearly all in the spine between x = 140 and 180 um. It was stopped. What the database and the congestion reports showed:

- Of the hold cells and scan-input buffers, about 9,000 of 12,600 serve scan inputs (shift mode), 2,057 of them in the spine between x = 140 and 180 um. The crossings between clk_cfg and clk_core account for a few hundred at most.
- About 1,700 nets cross the vertical cut at x = 145 to 160 um within the spine's height, against some 2,100 horizontal tracks there after the adjustments (M2 0.50, M4 to M7 0.25); 1,000 to 1,200 cross at x = 60 to 100 um and 800 to 900 at x = 300 to 340 um.
- Four port nets (scan_out[0], scan_out[3], scan_in[1], cfg_araddr[2]) had wire buffers legalised into the channels on either side of a slice, such as wire1714 at x = 103 um and wire1713 at x = 200 um, at y = 406 to 437 um. No horizontal layer crosses a slice, so each of these nets overflowed in about 158 gcells of capacity 0 in every round. The router searches only near a net's pins, so it never took them round.

Changes, each judged at global routing:

- Commit bbe1ff4: the tree's hold repair, and the ECO's, may use the RVT hold cells HB1xp67 to HB4xp67. The tree was built again. Its hold repair placed 6,437 HB4xp67_ASAP7_75t_R and 1 BUFx2. It ended at -8.6 ps, TNS -24.9 ps, on u_axi_regs.cfg_rdata[1], a path from clk_core to clk_cfg whose setup is near its limit, and it was not stopped by the buffer limit. Setup after the tree's repair reads +0.8 ps, as before. Global routing with the old adjustments: 3,753 after 5 rounds, 3,262 after 10. Stopped.
- Trials on the first tree: with M2 at 0.40, the overflow read 1,775 after 5 rounds. On the second tree, with M2 0.45 and M4 to M7 0.15 (a flow run), it read 993 and 820 after 5 and 10 rounds and 844 after 15. With M2 0.40 and M4 to M7 0.15 (a trial), it read 662 and 666. In each, 631 units were the four port nets.
- Commit 591b4ef: those buffers go back into one channel before global routing (flow/top_channel_buffers.tcl; five moves, legalised within 0.5 um). Global routing keeps 40% of M2, 35% of M3 and 10% of M4 to M7. The overflow then read 11 after 5 rounds and 8 after 25, and global routing ended with no overflow (15 min 44 s, 743,698 um).

.. image:: img/qsc_top_grt_36.png
   :width: 240

The repair after global routing ended with setup +20.3 ps and hold +5.0 ps by its own reading (24 setup buffers and 104 hold buffers). The stage's report, after the incremental routes, reads setup -94.05 ps, TNS -2,244 ps. The worst path runs through net13565, 94 um from the repair's rebuffer13575 (BUFx6f at x = 229 um) to _35728_ at x = 135 um, with 351 ps of slew. Detailed routing began at 04:29 (14 threads). It read 21,568, 5,640, 4,738 and 812 violations after iterations 0 to 3 (run 35: 16,632, 2,627 and 1,986 after 0 to 2), and was in iteration 4 at the landing (580 at 60% of it). The chain then runs the base flow's final stage, the ECO, the threshold round, the views, the bump points, the top's sign-off and flat timing (make top-final, top-eco-vt, top-views, top-bumps), which resume from the last stage written.

Third session
-------------

The checkout was new and the build folder was kept. Each committed file's date was set to that of its last commit, and ``make -n`` then showed only the top's detailed routing and the stages after it to run. Detailed routing of the third placement was started again from 5_1_grt, since the last session's run had been stopped in its fifth iteration. On 14 threads it repeated that run's counts and went on to none: 21,568, 5,640, 4,738, 812, 406, 213, 129, 61, 32, 32, 12, 10, 10, 2, 2, 1, 1, 1, 1, 1, 1 and 0 violations after iterations 0 to 21, 17,275 s (4 h 48 min) in all, 651,747 um of wire. Iterations 0 to 3 took 34, 54, 28 and 22 minutes, and each one from the eighth on took 2 to 15 minutes on about one thread. From the tenth iteration on, the violations left lay in one spot of the spine, at x = 156 to 168 um and y = 235 to 238 um, on the clock net clknet_0_u_return_path.g_slice[5].u_queue.g_entry[6].gated_clk, scan_enable_1_17 and the rails. The last of them, an M3 spacing between VSS and scan_enable_1_17 at (159.11, 237.60) (5_route_drc.rpt-15), held for six iterations.

The base flow's final report (6_finish.rpt, on its own extraction) reads setup -95.94 ps, TNS -1,664.42 ps; its final stage took 373 s. The base layout:

.. image:: img/qsc_top_base_route_36.png
   :width: 240

The ECO (``make top-eco-vt``, its first stage) read -95.9 ps setup, -1.4 ps hold and TNS -1,664.6 ps before its repair, on the base layout's extracted parasitics. It moved 3 port registers to another leaf. It mended 187 slew violations (242 buffers, 4 resized), setup on 65 endpoints (11 buffers, 32 cells resized, 20 of them by threshold) and hold on 130 endpoints (135 hold buffers; the repair reports that not every hold check reached its 10 ps margin). channel_buffers_align moved no buffer. After the repair, before routing: setup +11.5 ps, hold +9.8 ps, TNS 0, by the ECO's own reading; 421 cells new, resized or moved, and 43,495 wires removed for routing again.

Commit eb2b894 splits the top's ECO into three stages: the repair and the changed nets' global routes (flow/top_eco.tcl, which writes 6_eco_grt with the global routes and no signal wires), detailed routing of every net (flow/top_eco_route.tcl, which writes 6_1_fill), and the final report and GDS. The ECO's detailed routing is as long as the base flow's, over three hours on this machine, so a routing stopped at a session's end now starts again from the global routes, not from the repair. The router's call is unchanged. The route stage's loading of a globally routed database, with its check for global routes, was tried on this run's 5_1_grt.

flow/top_eco.tcl up to its repair, with the routing commands taken out, ran on 5_1_grt with placement parasitics in place of the extracted ones, as a check for Tcl errors in the lines added since run 35. It ended without an error: 15 port registers moved to another leaf, the scan_out budget set to 470 ps and back to 450, the slice early derate changed and restored, the HB cells allowed and barred again, and no buffer moved by channel_buffers_align. Its slacks come from placement parasitics and are not recorded as results.

At the landing the ECO's first stage was in its global routing, and so was a trial in a folder outside the build's flow that ran the same repair and then routed only the nets of the changed cells (382 wires removed), keeping the base layout's wires of every other net. A watcher was to stop the chain once 6_eco_grt was written, since the full detailed routing could not end before the session's end.

Fourth session
--------------

The checkout was new and the build folder was kept; each committed file's date was set to that of its last commit, and ``make -n top-eco`` showed only the ECO's stages to run. Neither global routing of the last session had ended. The ECO's log ends at its removal of the wires (13:29 UTC), the trial's at its second GRT-0273 warning (a clock net's non-default rule dropped to relieve congestion, 13:58), and neither wrote a database before the session's end at about 16:20. Both used global_route -end_incremental after -start_incremental on the routed database. The trial's detailed routing, and so the DRT-1231 question for the top, was never reached.

Commit e727050 gives the ECO's global routing a stage of its own, flow/top_eco_grt.tcl: it loads the repair's result (6_eco_repair, now written with its SDC by flow/top_eco.tcl, which no longer starts an incremental global routing), removes every signal wire, sources flow/top_pre_grt.tcl for the base flow's routing resources (40% of M2, 35% of M3 and 10% of M4 to M7 kept free) and its channel buffer step, and then runs pin_access and the flow's global_route call (-congestion_iterations 30 -congestion_report_iter_step 5). The repair ran again from the committed files in 6 minutes with the same figures as before: 3 port registers moved, setup +11.5 ps, hold +9.8 ps, TNS 0 in its own reading, 421 cells new, resized or moved. The new stage removed 43,495 signal wires and moved no channel buffer. Its global routing (14 threads) took 11 extra rounds to remove overflow and ended with none, in 4 min 6 s (GRT-0303), with 738,099 um on 43,883 nets; M2 to M7 were 20.4, 18.6, 23.0, 7.7, 17.0 and 1.0% used. The same stage, run at 6 threads in a folder outside the build on the trial's repair result (the same repair), also ended with no overflow, in 3 min 57 s with 737,888 um.

On that trial's global routes, with global-route parasitics (estimate_parasitics -global_routing, both corners loaded, one session): setup -2.1 ps (TNS -2.1 ps) on the enable of g_port[2].u_ingress.u_skid_gate.u_icg, the next endpoint +5.5 ps (u_crossbar.slice_data[211]); hold -4.8 ps at g_port[2].u_ingress.skid_data[35], then -3.5 ps at u_link_unit.fill_in_data[34] and -3.2 ps at the SI of u_return_path.g_port[2].u_output.out_data[21]. clk_cfg: setup +53.3 ps (cfg_rdata[10]), hold +6.0 ps (cfg_rdata[12]). The base flow read -94.05 ps at the same point. The ECO's detailed routing (flow/top_eco_route.tcl, 14 threads) began at 15:23 UTC.

The ECO's detailed routing ended with no violations after 14 iterations: 20,329, 5,171, 4,224, 606, 161, 44, 9, 6, 5, 5, 3, 3, 2 and 0 after iterations 0 to 13, in 3 h 47 min on 14 threads (the base flow's: 21,568 ... 0 after 22 iterations, 4 h 48 min), with 648,713 um of wire and 538,975 vias. Its final report (6_finish.rpt, the flow's own extraction, timed with the routed stage's SDC as the flow's final step does) reads setup -34.02 ps, TNS -218.95 ps, at the enable of u_return_path.g_port[2].u_output.u_skid_gate.u_icg from u_return_path.g_slice[7].u_queue.write_pointer[3]; hold -21.15 ps at the SI of u_crossbar.g_slice[0].credits[0] from g_port[2].u_ingress.out_data[17] through the repair's load_slew14697 (BUFx3, SLVT). The repair had read +11.5 ps and +9.8 ps before routing, on the base layout's parasitics for every net it did not change; every net has been routed again since.

Threshold round (``make top-eco-vt``, its choosing and applying sessions on the committed SDC): before, setup -35.2 ps, hold -19.7 ps, TNS -285.1 ps. Four flops were made SLVT for slew. 41 endpoints stood under 8 ps of hold; 63 cells were slowed, which raised all 41, and 8 stayed under 8 ps. Two changes that were not threshold swaps (hold8562 and hold8624, HB4xp67 to BUFx4) were left out, and 94 threshold swaps were applied with every wire kept. After the swaps, in the choosing session: setup +5.1 ps, hold -12.8 ps, TNS 0. The round's final report (6_finish.rpt, routed stage's SDC) reads setup -8.81 ps, TNS -8.81 ps, on the input port upd2_req_data[18] into g_port[2].u_ingress.out_data[18], and hold -14.27 ps at u_crossbar.g_slice[0].credits[0]/SI as above; max slew slack +6.05 ps against 320 ps. The threshold round's layout:

.. image:: img/qsc_top_eco_vt_36.png
   :width: 240

So the top does not meet hold after this ECO: the threshold round cannot raise a path of a flop and one buffer by 12 to 20 ps. Another hold round on the routed database is needed, with hold buffers on the endpoints left and only their nets routed again. A trial of that form (outside the build: repair_timing -hold with a 10 ps margin on the threshold round's layout, the changed cells' nets' wires removed, global_route -end_incremental -allow_congestion and detailed_route) was started beside the chain, so that the next session knows whether an incremental route ends on the top and how long it takes.

Top sign-off on the threshold round's layout (``signoff run signoff/qsc_top.toml -j 12 --record``, build/signoff/qsc_top, started at 19:41 UTC): when this record was written, every check had ended except levels and drc. slack fails; lock, size, placement, design, structure, grid, parasitics, electrical, crossings, corners, macros, lvs, equiv, exceptions, clocks, constrained, sdc, coverage, bench, power, rtl, gatesim, ir, routing and mutants pass. slack, 25 of 30 items:

- setup func SS: -0.6 ps, upd2_req_data[18] into g_port[2].u_ingress.out_data[18], 1 of 16,694 endpoints;
- hold func and shift FF: -12.6 ps, g_port[2].u_ingress.out_data[17] into the SI of u_crossbar.g_slice[0].credits[0], 4 of 16,692 endpoints, -25.1 ps in all; the others are the SI of u_statistics.count[59] (-8.6 ps, from u_link_unit.pick_head[334]) and count[92] (-2.9 ps, from pick_head[379]);
- hold func and shift TT: -2.3 ps, the same credits[0] path, 1 endpoint.

The trial hold round (outside the build, 3 threads) read, on the threshold round's layout with the committed SDC and the flow's extraction, setup +2.9 ps and hold -12.6 ps with the same three SI endpoints below zero. repair_timing -hold with a 10 ps margin changed 47 cells (93 nets, whose wires the resizer had already taken) and left hold at +0.4 ps in its reading. Incremental global routing of those nets ended in 2 s. Detailed routing passed pin access in 11 min and was at 30% of its first iteration with 609 violations at 20:27 UTC, 44 minutes into it: the router works through the whole die even for these nets. No DRT-1231 had appeared by then. The trial had not ended when this record was written.

Not done
--------

The top is not signed off: sign-off misses setup by 0.6 ps on one input port path and hold by up to 12.6 ps on four scan inputs. Next: a hold round on the routed threshold-round layout as a flow stage of its own (hold buffers on those endpoints and a setup margin on the input port path, only their nets routed again), then its views, sign-off and flat timing. Flat timing (make flat-timing, both modes, both corners) runs in the chain after this sign-off and had not run when this record was written.
