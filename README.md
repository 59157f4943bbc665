# Hardwood-QSC

Hardwood-QSC is the queue-state cache of a switch traffic manager. It holds the 64-bit state words (head, tail, packet and byte counts, parity) of the 16K most active of 128K egress queues, takes read, enqueue and dequeue updates on four valid/ready ports at up to four a cycle, and fills and writes back lines over a 96-bit credit link to the queue-state memory controller. It is built in ASAP7 at 1.0 GHz as one top level, `qsc_top`, with eight copies of one hardened slice, `qsc_slice`, and 80 `fakeram_256x64` macros.

<img src="runs/img/qsc_top_route_31.png" width="240" alt="routed qsc_top, run 31"> <img src="runs/img/qsc_slice_route_21.png" width="120" alt="routed qsc_slice">

The top after its ECO and threshold round (run 31) and the slice after its ECO (run 21; run 28 rebuilt it to the same picture).

## Status

Release 1.0 is not made yet: the slice is signed off, the top is not. The top was rebuilt in run 31 (commit 7bfb40d) with one reset register beside each slice and the slice's views written at realistic input slews, and flat timing across both levels now reads what the top's sign-off reads. The top's sign-off (run 31) fails on three items: the link unit's message pick misses setup by 16.0 ps at the slow corner on 7 endpoints into `u_link_unit.out_word`, in both readings; 67 clk_cfg register clock pins have up to 102.5 ps of slew at the typical corner against 60 ps; and the bench fails on the top's synthesized netlist under one random initialisation, at an RTL check during the first reset cycles. Its levels and record items failed as well, because that run took the slice's sign-off side by side (see run 31). Two placement and repair attempts and a threshold round did not close the pick (run 31), since it crosses the die in one cycle; the next attempt on the pick is a change of the RTL's link pick, which needs a report line and the specification's link timing. Run 28's top (commit b6227ca) said SIGNOFF PASS but failed flat timing, so it is not the release either.

| Target | Measured | Run, commit |
| --- | --- | --- |
| hit rate: 4 updates a cycle | 4.0 (bench `test=hits`, sign-off) | 21, 00c6805; 31, 7bfb40d |
| hit latency at most 12 cycles | 10 cycles | 21; 31 |
| clk_core 1.0 GHz at SS with OCV, slice | setup +6.2 ps (sign-off, extracted) | 21, 00c6805; 28; 31 |
| clk_core 1.0 GHz at SS with OCV, top | setup -16.0 ps on 7 endpoints, TNS -42.7 ps (sign-off, extracted): not met | 31, 7bfb40d |
| hold at SS and FF | slice +7.6 ps; top +6.7 ps, the worst of both corners and modes (sign-off) | 21; 31 |
| flat timing across both levels, both modes, both corners | setup -16.0 ps at SS in func mode (the same gather); hold +5.3 ps at SS and +6.6 ps at FF in func mode, shift mode met at both corners; run 28 read -44.3 / -9.3 / -7.1 ps | 31, 7bfb40d |
| SLVT at most 25% of cells | slice 6.95%, top 8.27% of the final layouts' standard cells | 28 (slice); 31 (top) |
| slice at 56% utilization, rectangular | 55.3% after placement, 59.7% at the end; core 89.856 x 216.0 um (19,408.9 um2), die 94.176 x 220.32 um (20,748.9 um2, goal 20,800) | 28 |
| slice cells about 26,000 | 32,630 standard cells, 6,073 of them hold buffers and 1,754 scan-input buffers (runs/29_hold_buffers.rst) | 28 |
| top: 2 x 4 slices, channels at most 10 um | 8.64 um channels, south row mirrored, 51.84 um spine; core 404.352 x 501.12 um (202,628.9 um2), die 408.672 x 505.44 um (206,559.2 um2, goal 207,000); 85.2% with the slices; 43,413 standard cells, 10,322 of them hold buffers and 2,123 scan-input buffers | 31, 7bfb40d |
| IR drop under 3% at 1.25 x peak (0.4% slice, 1.9% top) | slice 0.363% on VDD and 0.367% on VSS at 67.6 mW; top 1.198% on VDD and 1.216% on VSS at 555.3 mW (`signoff run --only levels,power,ir` after the slice's run), 80 bumps; 1.98% at 1.25 x peak in all (doc/ir_report.rst, from run 28's 555.7 mW) | 28 and 31 (slice); 31 (top) |
| routing, DRC, LVS | slice: 0 router violations, DRC and LVS pass; top: 0 router violations, DRC (56 minutes) and LVS pass | 28; 31 |
| line and branch coverage 90% | 100% of lines and branches at both levels | 19; 31 |
| mutants | top 93.3% of all and 95% of control, slice 96.7% and 95% (at least 85% and 70%) | 31, 7bfb40d |
| scan shift through every chain | slice: 2 of 2 chains; top: 9 of 9 chains (46,140 scan flops and 8 head registers), on the final netlists | 31 |
| BIST on final netlists | test=bist, with a fault in one macro, passes on the slice's synthesized and final netlists (gatesim 24 of 24) and on the top's final netlist; on the top's synthesized netlist every run fails with the third random initialisation (`qsc_top:gatesim`) | 31 |

Closed: the specification, interface, integration notes, IR report and review table (`doc/`); the protocol models (`make model`); the RTL of both levels; the self-checking bench (twelve runs, 100% line and branch coverage, the default epoch interval timed against a second boundary and an AXI4-Lite access on the first permitted edge after each reset since run 30); the four-state run; the scan shift simulation; the floorplans of both levels; the slice, signed off in runs 21 and 28 on its present layout; the reset distribution and the slice views against flat timing (run 31).

Open (`signoff/pending`): the top's setup on the link unit's message pick (`qsc_top:slack`); clock slew on 67 clk_cfg register pins at the typical corner (`qsc_top:clocks`); the top's synthesized-netlist runs under one random initialisation (`qsc_top:gatesim`); the slice's utilisation on its final layout (59.7% against 56 +- 3%); the hold-buffer share (about 60,000 of some 305,000 placed cells serve hold, runs/29_hold_buffers.rst) and the top tree's hold repair that still stops at its buffer limit; the macros' typical-only timing and power view, so that every IR and power figure that includes the macros is an estimate (doc/ir_report.rst); mutant survivors (slice #11 equivalent under the specification, top #8, #29, #90 and slice #105 not visible at the ports); the slice's counter pipeline placement. The hierarchical reading of hold into and out of the slices is still up to 15 ps better than flat timing's (runs/31_top_reset_views.rst).

## RTL freeze

RTL is frozen at commit d7aa8bd. The last two changes before it came from reports: the scan chain head registers at the top (a func-mode miss of 300.9 ps on scan_in[7] to u_slice_7 after the top's tree, commit 28b696c) and the RTL checks that wait for a reset (sign-off gatesim of the slice, 0 of 24 runs, commit d7aa8bd). One change came after the freeze, with its report: the link input registers in the link unit (commit 6bc656e), after the balanced top tree missed setup at the slow corner by 73.0 ps at u_link_unit.u_fill_buffer.g_entry[7].u_gate.u_icg/ENA from mem_rsp_valid and by 43.1 ps at message_credits[7] from mem_req_credit (run 12). The top's bench, mutants and coverage passed on that commit. An RTL change needs a reason from a report, a review or a failing test. CI runs coverage.

## Rebuild

Every result is rebuilt by make from committed files, with `FLOW_HOME` pointing at OpenROAD-flow-scripts:

    make signoff

It runs `make views` (both levels to GDS and the hand-off views in `build/handoff/`), then `tests/signoff.sh`: `signoff` on the slice and then on the top, the bump source points, the four-state run, the scan shift simulation, flat timing in both modes at both corners, the scan enable budget, and the floorplan and Vt checks. Only SIGNOFF PASS at both levels and every own check passing counts. After a change that moves the main figures, `SIGNOFF_RECORD=1 make signoff` renews `runs/signoff.csv`.

On this machine (15 cores), from an empty build folder, the slice takes about 70 minutes to its base GDS and 2 h 6 min to its result views (run 28), and the top 2 h 34 min from synthesis to its result on 14 threads (run 31). Sign-off takes about 47 minutes for the slice and 56 for the top (DRC most of it), one after the other.

| Target | What it does |
| --- | --- |
| `make slice-final` | the slice to GDS (variant `base`) |
| `make slice-eco` | the ECO on the routed slice (variant `eco`): memory clock buffers moved halfway to their memories, setup by threshold swaps, then every net routed again from the global routes |
| `make slice-eco-vt` | the threshold round on the ECO's layout (variant `eco_vt`, the slice's result): setup and slew by threshold swaps alone, no wire changed |
| `make slice-views` | the slice's views (LEF, Liberty at three corners; `slice-sdc` one SDC a mode), each corner in a session of its own, installed only when their content changes |
| `make top-final` | the top to GDS, on the routed slice's views, 14 threads |
| `make top-eco` | the ECO on the routed top (variant `eco`), timed with the slice's result views: slew, setup and hold, then every net routed again |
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

It runs nine steps, the independent ones side by side: `signoff run --only lock,design,bench,mutants,coverage` on each level, the four-state run, the slice through global placement with the floorplan, flow and Vt checks, the slice's abstract and the top's synthesis, and `signoff run --early` on each level. CI passed on the ninth session's landing in 34 minutes, with the steps one after the other. The side-by-side steps (commit 2541919) were timed one step at a time beside a layout run, which puts a whole pass at about 16 to 19 minutes; no CI pass or clean-clone run of them has been timed yet.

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
