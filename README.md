# Hardwood-QSC

Hardwood-QSC is the queue-state cache of a switch traffic manager. It holds the 64-bit state words (head, tail, packet and byte counts, parity) of the 16K most active of 128K egress queues, takes read, enqueue and dequeue updates on four valid/ready ports at up to four a cycle, and fills and writes back lines over a 96-bit credit link to the queue-state memory controller. It is built in ASAP7 at 1.0 GHz as one top level, `qsc_top`, with eight copies of one hardened slice, `qsc_slice`, and 80 `fakeram_256x64` macros.

<img src="runs/img/qsc_slice_route_17.png" width="120" alt="routed qsc_slice"> <img src="runs/img/qsc_top_route_18.png" width="240" alt="routed qsc_top">

The routed slice (run 17) and the routed top (run 18).

## Status

Neither level is signed off at the last commit. The slice was signed off at commit 850d477 (run 13) on a layout that the committed scripts no longer build: its database came from the tree of commit 2672482 and three ECO rounds on named cells. Built again from a clean checkout (run 17), the slice stopped in its tree step on a hold repair that reached its buffer limit. The tree step now gives scan inputs that share a net buffers of their own and places the memory clock buffers itself (commit 7800bcf). That slice routes with 0 violations in 67 minutes and passes 25 sign-off checks, but misses setup by 17.1 ps and IR drop with 0.430% against its 0.4%. The ECO for both (`make slice-eco`) meets setup in its own timing, but its routing stopped three times on a pin without access point (DRT-1231).

The top was routed for the first time (run 18, commit 8780e14), on the views of the slice's tree stage so that it could start while the slice routed: 0 router violations after 68 minutes of detailed routing, GDS with the slices merged, scan shift through all 9 chains, and a whole sign-off run in which DRC and LVS pass. That run fails on setup (-111.4 ps on long wires of the link unit's gather), on hold (-28.0 ps on slice outputs, which the flow saw through the slower tree-stage views), on slew and on equivalence: the clock leaf balance had hung 41 leaves that lie below clock gates on the slices' trunk. The leaf balance is fixed (commit 2b58bb6), and the top was rebuilt from its tree to global routing (run 20): setup -6.2 ps and hold within its 5 ps margin in the flow, no overflow; its detailed routing was not started. `make top-eco` is written for the setup, slew and hold misses and has not finished a run. RTL is frozen at commit d7aa8bd, with one later change from a report (6bc656e). Figures below name their run in `runs/` and the commit it was made from.

| Target | Measured | Run, commit |
| --- | --- | --- |
| hit rate: 4 updates a cycle | 4.0 (bench `test=hits`, sign-off) | 17, 7800bcf |
| hit latency at most 12 cycles | 10 cycles | 17, 7800bcf |
| clk_core 1.0 GHz at SS with OCV, slice | setup -17.1 ps (sign-off, extracted); +8.3 ps on the layout of run 13, which is no longer rebuilt | 17, 7800bcf; 13, 850d477 |
| clk_core 1.0 GHz at SS with OCV, top | setup -111.4 ps (sign-off, extracted) | 18, 8780e14 |
| hold at FF | slice +5.4 ps (sign-off); top -25.1 ps at FF and -28.0 ps at SS (sign-off) | 17; 18 |
| SLVT at most 25% of cells | 7.1% (slice, placement) | 02, 56f4824 |
| slice at 56% utilization, rectangular | 60% after global routing, core 90.288 x 216.0 um (19,502 um2), die 94.608 x 220.32 um (20,844 um2) | 17, 7800bcf |
| slice cells about 26,000 | 32,630 standard cells after global routing, 6,073 of them hold buffers and 1,754 scan-input buffers | 17, 7800bcf |
| top: 2 x 4 slices, channels at most 10 um | 8.64 um channels, south row mirrored, 51.84 um spine; core 406.08 x 501.12 um (203,493 um2), die 410.4 x 505.44 um (207,433 um2); 85% with the slices | 18, 8780e14 |
| IR drop under 3% at 1.25 x peak (0.4% slice, 1.9% top) | slice 0.430% at 67.6 mW; top not run, since the workload fails on run 18's routed netlist | 17; 18 |
| routing, DRC, LVS | slice: 0 router violations, DRC and LVS pass; top: 0 router violations, DRC and LVS pass | 17; 18 |
| flat timing across both levels | fails on run 18's layout: setup -111.5 ps and hold -55.4 ps at SS, hold -41.4 ps at FF | 18, 8780e14 |
| line and branch coverage 90% | 100% of lines and branches at both levels | 19, 90a282f |
| scan shift through every chain | slice: 2 of 2 chains; top: 9 of 9 chains, on the final netlists | 17; 18 |
| BIST on final netlists | slice: the bench's test=bist run, like its other runs, passes on the synthesized and the routed netlist (sign-off gatesim, 24 of 24); top: all 12 runs pass on the synthesized netlist; on the routed netlist of run 18, 11 fail, test=bist among them, from the registers that lost their clock gate | 17; 18 |

Closed: the specification, interface, integration notes and review table (`doc/`); the protocol models (`make model`); the RTL of both levels; the self-checking bench (twelve runs, 100% line and branch coverage, mutants pass at both levels: top 90% of all and 95% of control, slice 93.3% and 95%, run 19); the four-state run; the scan shift simulation; the floorplans of both levels; the slice from synthesis to a routed, clean GDS; the top's grid up to M9 with bump source points, scan chains with head registers, balanced trunk and its detailed routing.

Open: see `signoff/pending`. In short: the slice's setup and IR misses (its ECO); the top's detailed routing from run 20's global route, then its ECO for setup, slew and the hold misses on slice outputs, a whole sign-off run, flat timing, hand-off views and the top's gate-level BIST run on a correct layout; the remaining bench survivors (run 19); the number of hold buffers at both levels.

## RTL freeze

RTL is frozen at commit d7aa8bd. The last two changes before it came from reports: the scan chain head registers at the top (a func-mode miss of 300.9 ps on scan_in[7] to u_slice_7 after the top's tree, commit 28b696c) and the RTL checks that wait for a reset (sign-off gatesim of the slice, 0 of 24 runs, commit d7aa8bd). One change came after the freeze, with its report: the link input registers in the link unit (commit 6bc656e), after the balanced top tree missed setup at the slow corner by 73.0 ps at u_link_unit.u_fill_buffer.g_entry[7].u_gate.u_icg/ENA from mem_rsp_valid and by 43.1 ps at message_credits[7] from mem_req_credit (run 12). The top's bench, mutants and coverage passed on that commit. An RTL change needs a reason from a report, a review or a failing test. CI runs coverage.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only SIGNOFF PASS signs a level off. It also uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, OpenSTA, Python 3 and, for `make model` only, rumur from Debian.

## Use

The test command, which `.ci/run` calls:

    make test

It runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, the four-state run, the slice through global placement with the floorplan, flow and Vt checks, the slice's abstract and the top's synthesis, and `signoff run --early` on both levels. A clean-clone run of commit aae3761 with an empty HOME passed six of its seven steps in 18 minutes. Its function step failed at once because a process left from an aborted first attempt had written into that step's output folder; run again alone in the same clone, it passed at both levels in 31 minutes.

Outside CI:

| Target | What it does |
| --- | --- |
| `make slice-final` | the slice to GDS (variant `base`) |
| `make slice-eco` | an ECO on the routed slice (variant `eco`): memory clock buffers moved towards their memories, setup and hold by sizing and threshold, then only the touched nets and their neighbours' routed again |
| `make top-final` | the top to GDS, on the slice views of its tree stage (`make slice-views SLICE_VIEW_SOURCE=4_cts`), 7 threads up to global routing and 14 for detailed routing |
| `make top-eco` | an ECO on the routed top (variant `eco`), timed with the routed slice's views: slew, setup and hold, then only the touched nets routed again |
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
