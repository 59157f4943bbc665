# Hardwood-QSC

Hardwood-QSC is the queue-state cache of a switch traffic manager. It holds the 64-bit state words (head, tail, packet and byte counts, parity) of the 16K most active of 128K egress queues, takes read, enqueue and dequeue updates on four valid/ready ports at up to four a cycle, and fills and writes back lines over a 96-bit credit link to the queue-state memory controller. It is built in ASAP7 at 1.0 GHz as one top level, `qsc_top`, with eight copies of one hardened slice, `qsc_slice`, and 80 `fakeram_256x64` macros.

<img src="runs/img/qsc_top_route_34.png" width="240" alt="routed qsc_top, run 34"> <img src="runs/img/qsc_slice_route_34.png" width="120" alt="routed qsc_slice, run 34">

The top after its ECO and threshold round and the slice after its ECO and threshold round, both of run 34.

## Status

Release 1.0 is not made yet. After run 35 the RTL and the top's constraints changed: the AXI4-Lite port now closes at every clk_cfg edge after the logic behind it has taken its reset (commit a3b50c8, test=reset_ports), and the crossings between clk_cfg and clk_core carry a phase error of 50 ps either way at the pins (commit 79f999e). The top has not been laid out to the end with them yet. Run 36 placed it three times with different scan chain tails; the third (commit 5035509), each chain ended at the end of its own part nearest the scan_out pins, reads +19.9 ps after placement (against -74.9 ps with run 35's stitch). Its global routing overflowed in the spine until the hold repair was given the RVT hold cells HB1xp67 to HB4xp67 (commit bbe1ff4: 6,437 hold cells in place of 10,564, the tree's repair no longer stops at its buffer limit) and repair buffers were kept in one channel with more routing resources kept free (commit 591b4ef); it then ended with no overflow. Detailed routing ended with no violations after 22 iterations (4 h 48 min on 14 threads), and the base flow's final report reads -95.94 ps before the ECO. The ECO's repair then read setup +11.5 ps and hold +9.8 ps in its own reading, before routing (runs/36_axi_reset_cfg_phase.rst). The top's ECO now runs in four stages: repair, global routing, detailed routing, final report and GDS, so that a routing stopped at a session's end starts again from the stage before it (commit eb2b894). Its global routing is the base flow's own, from scratch and with the same routing resources: the incremental global routing that the ECO used up to run 36 did not end in about three hours on this placement. With it the ECO's global routing ended with no overflow in 4 min 6 s, and its detailed routing with no violations after 14 iterations (3 h 47 min on 14 threads). The threshold round on that layout read setup +5.1 ps and hold -12.8 ps in its own session; its final report reads -8.81 ps setup on an input port and -14.27 ps hold at u_crossbar.g_slice[0].credits[0]/SI (run 36, fourth session). The top's sign-off on that layout (commit e727050's flow) fails slack alone among the checks that had ended when this status was written (levels and drc were still running): setup -0.6 ps on the input port path upd2_req_data[18] at SS, and hold -12.6 ps at FF on four scan inputs, worst u_crossbar.g_slice[0].credits[0]/SI. So the top needs one more hold round on the routed database. The top's figures in the table below come from runs 34 and 35, on the RTL and constraints before those changes, so they do not describe the present design. The slice's RTL and constraints did not change, and run 36 signed it off again: SIGNOFF PASS (setup +5.19 ps, hold +5.35 ps at FF), as in run 35. Each slice takes 0.99217 updates a cycle under sustained load with alternating banks, not one (pending row, not met). Flat timing failed in run 35 (-9.4 ps setup at SS on scan_out[0], -0.3 ps hold at FF on slice outputs into the top); the top ECO's margins for both are committed and not yet run.

| Target | Measured | Run, commit |
| --- | --- | --- |
| hit rate: 4 updates a cycle | 4.0 (bench `test=hits`, sign-off) | 21, 00c6805; 31, 7bfb40d |
| hit latency at most 12 cycles | 10 cycles | 21; 31 |
| each slice one update a cycle when its banks alternate (sustained load) | 0.99217 (bench test=hits, its slice_hits part): not met, each bank's forced scrub takes one read slot in 256 | 36, a61bca9 |
| clk_core 1.0 GHz at SS with OCV, slice | setup +5.19 ps (sign-off, extracted; +5.2 in run 35) | 36, ade830a; 35, 030b75f |
| clk_core 1.0 GHz at SS with OCV, top | setup +7.7 ps, scan_out included (sign-off, extracted), on the RTL and constraints before commits a3b50c8 and 79f999e; not yet laid out with them | 34, 1beae72 |
| hold at SS and FF | slice +5.35 ps at FF (runs 35 and 36), top +5.6 ps at FF (run 34), on the constraints before commit 79f999e (sign-off) | 36; 35; 34 |
| flat timing across both levels, both modes, both corners | func SS setup -9.4 ps (scan_out[0]), func and shift FF hold -0.3 ps (u_slice_7 rsp_data[16] into the top), shift SS passes: not met | 34; 35 |
| SLVT at most 25% of cells | slice 8.1% of 33,530 (run 35), top 6.9% of 48,005 (run 34) of the results' standard cells | 35; 34 |
| slice at 56% utilization, rectangular | 55.4% after placement and 60.1% at the end (scripts/layout_figures.py, run 35); core 89.856 x 216.0 um (19,408.9 um2), die 94.176 x 220.32 um (20,748.9 um2, goal 20,800) | 35 |
| slice cells about 26,000 | 33,530 standard cells from 22,864 synthesized (run 28: 32,630, 6,073 of them hold buffers and 1,754 scan-input buffers, runs/29_hold_buffers.rst) | 35; 28 |
| top: 2 x 4 slices, channels at most 10 um | 8.64 um channels, south row mirrored, 51.84 um spine; core 404.352 x 501.12 um (202,628.9 um2), die 408.672 x 505.44 um (206,559.2 um2, goal 207,000); 85.5% with the slices; 47,808 standard cells (run 32: 44,065; run 31: 43,413, 10,322 of them hold buffers and 2,123 scan-input buffers) | 33; 31 |
| IR drop under 3% at 1.25 x peak (0.4% slice, 1.9% top) | slice 0.378% at 67.8 mW (sign-off passes, runs 34 and 35); top passes its ir check in run 34 (run 33: 1.219% at 560.4 mW, 80 bumps); 1.98% at 1.25 x peak in all in doc/ir_report.rst, from run 28's figures | 34 |
| routing, DRC, LVS | 0 router violations, DRC and LVS pass at both levels | 34 |
| line and branch coverage 90% | 100% of lines and branches at both levels (top again on the present RTL and bench, run 36) | 19; 31; 36 |
| mutants | top 93.3% of all and 95% of control (survivors 8, 29, 90; the same on the present RTL and bench, run 36, a61bca9), slice survivors 11 and 105, with the DR-04 share check (at least 85% and 70%) | 33, 52b66a3; 36 |
| scan shift through every chain | slice 2 of 2 chains (4,896 scan flops) on run 35's final netlist; top 9 of 9 chains (46,780 scan flops and 8 head registers) on run 34's | 35; 34 |
| BIST on final netlists | test=bist, with a fault in one macro, passes on both levels' synthesized and final netlists in run 33's gatesim (24 of 24 runs at each level, test=credits included) | 33 |

Closed: the specification, interface, integration notes, IR report and review table (`doc/`); the protocol models (`make model`); the RTL of both levels; the self-checking bench (twelve runs, 100% line and branch coverage); the four-state run; the scan shift simulation; the floorplans of both levels; the reset distribution and the slice views against flat timing (run 31); the link unit's message pick (run 32: +4.6 ps internal setup at the top); the clk_cfg tree (run 32); the top's setup with scan_out, the slice clock trunk's slew, the pick leaf's clock slew and the bench's DR-04 premise at the top (run 33).

Open: the top's layout and sign-off with the present RTL and constraints (run 36's base flow is routed with no violations and its ECO repaired; the ECO and the threshold round are routed with no violations and miss hold by 12.8 to 14.3 ps on their own readings; a hold round and the sign-off are still to come); the slice's sustained rate (`qsc_top:goals:bench_slice_hit_updates_per_cycle`: 0.99217 against 1.0). Also open (`signoff/pending`): flat timing across both levels (`flat_timing`: -9.4 ps setup at SS on scan_out[0], -0.3 ps hold at FF on slice outputs into the top, runs 34 and 35); the slice's utilisation on its final layout (60.1% against 56 +- 3%, `slice_floorplan_final`); the hold-buffer share (runs/29_hold_buffers.rst, `slice_cell_count`) and the top's hold repair on scan inputs (`top_scan_hold`: with the HB cells the tree's repair ends without its buffer limit, not yet through routing and sign-off); the macros' typical-only timing and power view, so that every IR and power figure that includes the macros is an estimate (doc/ir_report.rst); mutant survivors (`bench_mutant_survivors`: slice #11 equivalent under the specification, top #8, #29, #90 and slice #105 not visible at the ports); the slice's counter pipeline placement (`slice_pipeline_placement`). Closed in run 34: the top's input-port hold and port skew, the slice's IR drop and the top's DRC.

## RTL freeze

RTL is frozen at commit d7aa8bd. The last two changes before it came from reports: the scan chain head registers at the top (a func-mode miss of 300.9 ps on scan_in[7] to u_slice_7 after the top's tree, commit 28b696c) and the RTL checks that wait for a reset (sign-off gatesim of the slice, 0 of 24 runs, commit d7aa8bd). Four changes came after the freeze, each with its report. The link unit's two-cycle message pick (commit 1a4f1dc), after run 31's top missed setup by 16.0 ps at the slow corner from u_link_unit.g_slice[1].u_queue.read_pointer[0] to u_link_unit.out_word[57] with margins and a threshold round tried first; and in the same commit the RTL checks' four-cycle reset rule, after run 31's top gatesim failed at qsc_issue.sv:135 in u_slice_4 under one random initialisation (check code only, though it moves the slice's synthesis by 1%). The first was the link input registers in the link unit (commit 6bc656e), after the balanced top tree missed setup at the slow corner by 73.0 ps at u_link_unit.u_fill_buffer.g_entry[7].u_gate.u_icg/ENA from mem_rsp_valid and by 43.1 ps at message_credits[7] from mem_req_credit (run 12). The top's bench, mutants and coverage passed on each of those commits. The fourth, at the top only, is the AXI4-Lite port's closing under reset (commit a3b50c8): the port took transfers at the clk_cfg edges on clk_core edges 3 and 5 (4 and 6 with the other phase) after rst_core_n fell, while the statistics counters, the BIST controller and the configuration copy were already in reset, and at clk_cfg edges 1 to 4 after rst_cfg_n fell; test=reset_ports fails at 8 edges before it and passes after it. An RTL change needs a reason from a report, a review or a failing test. CI runs coverage.

## Rebuild

Every result is rebuilt by make from committed files, with `FLOW_HOME` pointing at OpenROAD-flow-scripts:

    make signoff

It runs `make views` (both levels to GDS and the hand-off views in `build/handoff/`), then `tests/signoff.sh`: `signoff` on the slice and then on the top, the bump source points, the four-state run, the scan shift simulation, flat timing in both modes at both corners, the scan enable budget, and the floorplan and Vt checks. Only SIGNOFF PASS at both levels and every own check passing counts. After a change that moves the main figures, `SIGNOFF_RECORD=1 make signoff` renews `runs/signoff.csv`.

On the machine of run 36 (15 cores at 2.0 GHz) the slice took 9,304 s (2 h 35 min) to its base GDS, about twice run 35's 80 minutes. On the machine of run 28 (15 cores), from an empty build folder, the slice takes about 70 minutes to its base GDS and 2 h 6 min to its result views (run 28; 2 h 13 min in run 32 beside other runs), and the top 2 h 34 min from synthesis to its result on 14 threads (run 31; in run 32, 3 h 1 min from synthesis to its ECO, started after the slice's routed views and beside the slice's ECO and sign-off). Sign-off takes about 47 minutes for the slice and 56 for the top (DRC most of it), one after the other.

| Target | What it does |
| --- | --- |
| `make slice-final` | the slice to GDS (variant `base`) |
| `make slice-eco` | the ECO on the routed slice (variant `eco`): memory clock buffers moved halfway to their memories, setup by threshold swaps, then every net routed again from the global routes |
| `make slice-eco-vt` | the threshold round on the ECO's layout (variant `eco_vt`, the slice's result): setup and slew by threshold swaps alone, no wire changed |
| `make slice-views` | the slice's views (LEF, Liberty at three corners; `slice-sdc` one SDC a mode), each corner in a session of its own, installed only when their content changes |
| `make top-final` | the top to GDS, on the routed slice's views, 14 threads |
| `make top-eco` | the ECO on the routed top (variant `eco`), timed with the slice's result views: slew, setup and hold (`6_eco_repair`), then every net routed again, globally with the base flow's routing resources (`6_eco_grt`) and in detail (`6_1_fill`), each in a stage of its own |
| `make top-eco-vt` | the threshold round and grid on the ECO's layout (variant `eco_vt`, the top's result): setup by threshold swaps, M8 and M9 drawn again and an M7 strap of each net over each slice's centre, no signal wire changed |
| `make top-bumps` | the bump source points of the top's sign-off configuration, from the M9 straps of the top's result |
| `make top-views` | the top's views from the top's result |
| `make views` | both levels to GDS and the hand-off views in `build/handoff/` (GDS, LEF, Liberty at three corners, netlist, SPEF, one SDC a mode) |
| `make signoff` | `make views`, then `tests/signoff.sh` |
| `make flat-timing` | flat timing of one mode and corner (`FLAT_MODE`, `FLAT_CORNER`) on sign-off's netlists and parasitics |
| `make model` | the protocol models |

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only SIGNOFF PASS signs a level off. It also uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, OpenSTA, Python 3 and, for `make model` only, rumur from Debian.

## Test

The test command, which `.ci/run` calls:

    make test

It runs nine steps, the independent ones side by side: `signoff run --only lock,design,bench,mutants,coverage` on each level, the four-state run, the slice through global placement with the floorplan, flow and Vt checks, the slice's abstract and the top's synthesis, and `signoff run --early` on each level. CI passed on the ninth session's landing in 34 minutes, with the steps one after the other; with the steps side by side (commit 2541919 on) it passed in 785 s on the tenth session's landing (commit 7557c2b) and in 871 s on the landing at commit 4088aa0, as the issue tracker reports for its CI run of `.ci/run`.

## Layout

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | bench, reference model, macro model, protocol models |
| `constraints/` | SDC for both levels, func and shift modes |
| `flow/` | ORFS configurations and hooks (floorplan, grid, scan, placement, clock, ECO, views) |
| `scripts/`, `tests/` | own checks and reports: floorplan, Vt share, layout figures, bump points, flat timing, timing by class, scan enable budget, hold buffers, IR report, four-state and scan shift runs |
| `signoff/` | sign-off configurations, locked limits, bump source points (generated by `scripts/bump_sources.tcl`), pending list |
| `doc/` | specification, interface, integration notes, IR report, design review, protocol models |
| `runs/` | run table and records |
