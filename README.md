# Hardwood-QSC

Hardwood-QSC is the queue-state cache of a switch traffic manager. It holds the 64-bit state words (head, tail, packet and byte counts, parity) of the 16K most active of 128K egress queues, takes read, enqueue and dequeue updates on four valid/ready ports at up to four a cycle, and fills and writes back lines over a 96-bit credit link to the queue-state memory controller. It is built in ASAP7 at 1.0 GHz as one top level, `qsc_top`, with eight copies of one hardened slice, `qsc_slice`, and 80 `fakeram_256x64` macros.

<img src="runs/img/qsc_slice_route.png" width="120" alt="routed qsc_slice"> <img src="runs/img/qsc_top_grt.png" width="240" alt="qsc_top after global routing">

The routed slice (run 08) and the top after global routing (run 14).

## Status

The slice is signed off: `signoff run signoff/qsc_slice.toml` says SIGNOFF PASS on its layout after three ECO rounds on the routed database (run 13, commit 850d477, figures in `runs/signoff.csv`). The top is not signed off and has no GDS yet. Run 15 (commit ea6392e) placed it at a density of 0.40 with half of M2 held back in global routing, after run 14's router left 16,071 violations after its first pass. That cost 170 ps of setup after global routing and cut the first pass only to 15,167, so the density is back at 0.60 (commit 76f7c91). Run 15 also showed that late clock leaves hung directly on the slices' trunk made four slices up to 87 ps late, and tap buffers now hold all eight within 15 ps of their target (commit 928974b). Run 16 (76f7c91) took both: after global routing the flow reads setup +1.1 ps and hold +5.0 ps, without overflow. Its detailed routing, on 14 threads, was running when this was written, so the top has no sign-off run of its layout, no flat timing and no hand-off views. RTL is frozen at commit d7aa8bd, with one later change from a report (6bc656e). Figures below name their run in `runs/` and the commit it was made from.

| Target | Measured | Run, commit |
| --- | --- | --- |
| hit rate: 4 updates a cycle | 4.0 (bench `test=hits`, sign-off) | 13, 850d477 |
| hit latency at most 12 cycles | 10 cycles | 13, 850d477 |
| clk_core 1.0 GHz at SS with OCV, slice | setup +8.3 ps (sign-off, extracted) | 13, 850d477 |
| clk_core 1.0 GHz at SS with OCV, top | +1.1 ps after global routing (flow, both corners in one session); not routed | 16, 76f7c91 |
| hold at FF | slice +1.1 ps (sign-off); top: +5.0 ps after global routing (flow, both corners in one session), not measured on a routed top | 13; 16 |
| SLVT at most 25% of cells | 7.1% (slice, placement) | 02, 56f4824 |
| slice at 56% utilization, rectangular | 59.4% routed, core 90.288 x 216.0 um (19,502 um2), die 94.608 x 220.32 um (20,844 um2) | 13, 850d477 |
| slice cells about 26,000 | 21,373 logic cells, 32,476 placed with taps and buffers | 13, 850d477 |
| top: 2 x 4 slices, channels at most 10 um | 8.64 um channels, south row mirrored, 51.84 um spine; core 406.08 x 501.12 um (203,493 um2), die 410.4 x 505.44 um (207,433 um2); 85% with the slices | 14, 850d477 |
| IR drop under 3% at 1.25 x peak (0.4% slice, 1.9% top) | slice 0.394% at 67.6 mW; top not run | 13, 850d477 |
| routing, DRC, LVS | slice: 0 router violations, 0 DRC, LVS passes; top: global route without overflow (run 16); at density 0.40, 15,167 violations after the router's first pass and 2,027 after its second (run 15); detailed routing not ended | 13; 15, 16 |
| line and branch coverage 90% | 100% of lines and branches at both levels | 13 (slice); 15, ea6392e (top) |
| scan shift through every chain | slice round-3 netlist: 2 of 2 chains; top final logic (global-route netlist): 9 of 9 chains | 13, 14 |
| BIST on final netlists | slice: the bench's test=bist run, like its other eleven, passes on the synthesized and the round-3 netlist (sign-off gatesim, 24 of 24); top: passes on the synthesized netlist (12 of 12), not run on a final netlist | 13; 14 |

Closed: the specification, interface, integration notes and review table (`doc/`); the protocol models (`make model`); the RTL of both levels; the self-checking bench (twelve runs, 100% line and branch coverage, mutants pass at both levels: top 90%, slice 86.7%, run 15); the four-state run; the scan shift simulation; the slice from floorplan through three ECO rounds to GDS, sign-off and hand-off views; the top's floorplan, grid up to M9 with bump source points, scan chains with head registers, and balanced clock tree.

Open: see `signoff/pending`. In short: the top's detailed routing (run 16), then its GDS, whole sign-off, flat timing, hand-off views and the BIST and scan shift runs on its final netlist; its hold, which the flow repairs with 8,456 buffers; surviving mutants at both levels (6 at the top and 5 in the slice, listed in run 15 with what a test would need); the IR margin of the slice is thin (0.394% against 0.4%).

## RTL freeze

RTL is frozen at commit d7aa8bd. The last two changes before it came from reports: the scan chain head registers at the top (a func-mode miss of 300.9 ps on scan_in[7] to u_slice_7 after the top's tree, commit 28b696c) and the RTL checks that wait for a reset (sign-off gatesim of the slice, 0 of 24 runs, commit d7aa8bd). One change came after the freeze, with its report: the link input registers in the link unit (commit 6bc656e), after the balanced top tree missed setup at the slow corner by 73.0 ps at u_link_unit.u_fill_buffer.g_entry[7].u_gate.u_icg/ENA from mem_rsp_valid and by 43.1 ps at message_credits[7] from mem_req_credit (run 12). The top's bench, mutants and coverage passed on that commit. An RTL change needs a reason from a report, a review or a failing test. CI runs coverage.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only SIGNOFF PASS signs a level off. It also uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, OpenSTA, Python 3 and, for `make model` only, rumur from Debian.

## Use

The test command, which `.ci/run` calls:

    make test

It runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, the four-state run, the slice through global placement with the floorplan, flow and Vt checks, the slice's abstract and the top's synthesis, and `signoff run --early` on both levels. The last clean-clone run, of commit 850d477 with an empty HOME, passed (7 passed, 0 failed) in 53 minutes at low priority beside the top's routing; on an idle machine the previous one took 27 minutes.

Outside CI:

| Target | What it does |
| --- | --- |
| `make slice-final` | the slice to GDS (variant `base`) |
| `make slice-eco` | an ECO on the routed slice (variant `eco`): slew, clock nets, setup and hold, then only the touched nets routed again |
| `make top-final` | the top to GDS, on the slice views of its tree stage (`make slice-views SLICE_VIEW_SOURCE=4_cts`), 7 threads up to global routing and 14 for detailed routing |
| `make views` | both levels to GDS and the hand-off views in `build/handoff/` (GDS, LEF, Liberty at three corners, netlist, SPEF, one SDC a mode) |
| `make signoff` | `make views`, then `tests/signoff.sh`: `signoff` on both levels, the bump source points, the four-state run, the scan shift simulation, flat timing in both modes at both corners, floorplan and Vt checks |
| `make model` | the protocol models |

## Layout

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | bench, reference model, macro model, protocol models |
| `constraints/` | SDC for both levels, func and shift modes |
| `flow/` | ORFS configurations and hooks (floorplan, grid, scan, placement, clock, ECO, views) |
| `scripts/`, `tests/` | own checks: floorplan, Vt share, bump points, flat timing, four-state and scan shift runs |
| `signoff/` | sign-off configurations, locked limits, bump source points (generated by `scripts/bump_sources.tcl`), pending list |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | run table and records |
