# Hardwood-QSC

Hardwood-QSC is the queue-state cache of a switch traffic manager. It holds the 64-bit state words (head, tail, packet and byte counts, parity) of the 16K most active of 128K egress queues, takes read, enqueue and dequeue updates on four valid/ready ports at up to four a cycle, and fills and writes back lines over a 96-bit credit link to the queue-state memory controller. It is built in ASAP7 at 1.0 GHz as one top level, `qsc_top`, with eight copies of one hardened slice, `qsc_slice`, and 80 `fakeram_256x64` macros.

<img src="runs/img/qsc_slice_route.png" width="120" alt="routed qsc_slice"> <img src="runs/img/qsc_top_place.png" width="240" alt="placed qsc_top">

The routed slice (run 08) and the top placed on the slice's views (run 05).

## Status

The design is not signed off. The slice is routed, streamed to GDS and signed off except for two open items: after its ECO (runs 09 and 11) every `signoff` check passes but setup slack (-2.9 ps at SS, 7 endpoints) and IR drop (0.456% against the slice's 0.4%), so its verdict with the pending list is OPEN. The top has its floorplan, grid, scan chains and clock tree (runs 07 and 10); its detailed routing was still running when this was written, so the top has had no sign-off run of its layout, no flat timing and no hand-off views. RTL is frozen at commit d7aa8bd. Figures below name their run in `runs/` and the commit it was made from.

| Target | Measured | Run, commit |
| --- | --- | --- |
| hit rate: 4 updates a cycle | 4.0 (bench `test=hits`) | 11, 00dda78 |
| hit latency at most 12 cycles | 10 cycles | 11, 00dda78 |
| clk_core 1.0 GHz at SS with OCV, slice | setup -2.9 ps after the ECO (sign-off, extracted); -40.5 ps before it | 11 and 08 |
| clk_core 1.0 GHz at SS with OCV, top | -200.5 ps after the tree (flow, placement parasitics); not routed | 10, 00dda78 |
| hold at FF | slice +1.2 ps (sign-off); top -103.9 ps after the tree (flow) | 11; 10 |
| SLVT at most 25% of cells | 7.1% (slice, placement) | 02, 56f4824 |
| slice at 56% utilization, rectangular | 59.4% routed, core 90.288 x 216.0 um (19,502 um2), die 94.608 x 220.32 um (20,844 um2) | 11, 00dda78 |
| slice cells about 26,000 | 21,373 logic cells, 32,476 placed with taps and buffers | 08, d37fb28 |
| top: 2 x 4 slices, channels at most 10 um | 8.64 um channels, south row mirrored, 51.84 um spine; core 406.08 x 501.12 um (203,493 um2), die 410.4 x 505.44 um; 84.8% with the slices after the tree (floorplan check) | 10, 00dda78 |
| IR drop under 3% at 1.25 x peak (0.4% slice, 1.9% top) | slice 0.456% at 67.6 mW (over its share); top not run | 11, 00dda78 |
| routing, DRC, LVS | slice: 0 router violations, 0 DRC, LVS passes; top not routed | 11, 00dda78 |
| line and branch coverage 90% | 100% of lines and branches at both levels | 11 (slice), signoff coverage at 496d2b9 (top) |
| scan shift through every chain | slice routed netlist: 2 of 2 chains of 2,448 flops; top placed netlist: 9 of 9 | tests/scan_shift, f2dc525 |
| BIST on final netlists | slice: the bench's test=bist run, like its other eleven, passes on the synthesized and the ECO netlist from three random starts and all ones (sign-off gatesim); top: not run | 11, 00dda78 |

Closed: the specification, interface, integration notes and review table (`doc/`); the protocol models (`make model`); the RTL of both levels (frozen); the self-checking bench (twelve runs, 100% line and branch coverage, mutants pass at both levels after the freeze); the four-state run; the scan shift simulation; the slice from floorplan through its ECO to GDS and hand-off views; the top's floorplan, grid up to M9 with bump source points, scan chains with head registers, and clock structure.

Open: see `signoff/pending`. In short: the slice's setup (-2.9 ps) and IR drop (0.456%), the top's clock balance (ungated leaves 180 ps ahead of the register mean, scan hold -103.9 ps), its routing and whole sign-off, flat timing, and the top's hand-off views.

## RTL freeze

RTL is frozen at commit d7aa8bd. The last two changes came from reports: the scan chain head registers at the top (a func-mode miss of 300.9 ps on scan_in[7] to u_slice_7 after the top's tree, commit 28b696c) and the RTL checks that wait for a reset (sign-off gatesim of the slice, 0 of 24 runs, commit d7aa8bd). From here on an RTL change needs a reason from a report, a review or a failing test. CI runs coverage from this commit on.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only SIGNOFF PASS signs a level off. It also uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, OpenSTA, Python 3 and, for `make model` only, rumur from Debian.

## Use

The test command, which `.ci/run` calls:

    make test

It runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, the four-state run, the slice through global placement with the floorplan, flow and Vt checks, the slice's abstract and the top's synthesis, and `signoff run --early` on both levels. The last clean-clone run (commit 9c4ada7, before coverage was added) took 27 minutes on 15 cores: 7 passed, 0 failed.

Outside CI:

| Target | What it does |
| --- | --- |
| `make slice-final`, `make slice-eco` | the slice to GDS, then the ECO on the routed database (variant `eco`) |
| `make top-final` | the top to GDS, on the slice views in `build/flow/qsc_slice/views_6_final` |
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
