# Hardwood-QSC

Hardwood-QSC is the queue-state cache of a switch traffic manager. It holds the 64-bit state words (head, tail, packet and byte counts, parity) of the 16K most active of 128K egress queues, takes read, enqueue and dequeue updates on four valid/ready ports at up to four a cycle, and fills and writes back lines over a 96-bit credit link to the queue-state memory controller. It is built in ASAP7 at 1.0 GHz as one top level, `qsc_top`, with eight copies of one hardened slice, `qsc_slice`, and 80 `fakeram_256x64` macros.

<img src="runs/img/qsc_slice_route_21.png" width="120" alt="routed qsc_slice"> <img src="runs/img/qsc_top_route_24.png" width="240" alt="routed qsc_top">

The slice after its ECO (run 21) and the top after its threshold round and grid (run 24); run 28 rebuilt both to the same pictures, byte for byte.

## Status

The slice was signed off in run 21 (commit 00c6805) and again in run 28 (commit b6227ca): `signoff run signoff/qsc_slice.toml` said SIGNOFF PASS with 28 checks on the layout of its ECO and threshold round, rebuilt from a clean checkout on a new machine, with the bench of run 26 (test=bist with a fault in one macro, on the synthesized and the routed netlist). Its figures are recorded in `runs/signoff.csv` (run 21), and run 28 repeats every one. The ECO spreads the memory clock buffers (IR drop on VSS from 0.430% to 0.367%) and mends setup by threshold swaps alone, routes every wire again from the global routes, and a threshold round on the routed result, which changes no wire, takes setup from -2.0 to +6.2 ps.

The top was signed off in run 24 (commit ca781d8) and again in run 28 (commit b6227ca): `signoff run signoff/qsc_top.toml` said SIGNOFF PASS with 31 checks on the layout of its threshold round and grid, rebuilt from a clean checkout, with the slice's result of the same run; its figures are recorded in `runs/signoff.csv` (run 24), and run 28 repeats them. Flat timing across both levels still fails (run 28 repeats run 24: setup -44.3 ps from the top's reset register into two slices, hold -9.3 ps at SS and -7.1 ps at FF on slice outputs, in func and in shift mode). The flat-timing ECO (run 25) left setup at -12.3 ps on four reset endpoints of u_slice_0 and met hold and shift mode; its rebuild was stopped in detailed routing at the end of run 28, and the threshold round on the reset tree that follows it (`make top-eco-flat-vt`) has not been timed. RTL is frozen at commit d7aa8bd, with one later change from a report (6bc656e). Figures below name their run in `runs/` and the commit it was made from.

| Target | Measured | Run, commit |
| --- | --- | --- |
| hit rate: 4 updates a cycle | 4.0 (bench `test=hits`, sign-off) | 21, 00c6805 |
| hit latency at most 12 cycles | 10 cycles | 21, 00c6805 |
| clk_core 1.0 GHz at SS with OCV, slice | setup +6.2 ps (sign-off, extracted) | 21, 00c6805; 28, b6227ca |
| clk_core 1.0 GHz at SS with OCV, top | setup +10.7 ps (sign-off, extracted) | 24, ca781d8; 28, b6227ca |
| hold at FF | slice +7.6 ps; top +1.7 ps, the worst of both corners (sign-off) | 21; 24; both repeated in 28 |
| SLVT at most 25% of cells | 7.1% (slice, placement) | 02, 56f4824 |
| slice at 56% utilization, rectangular | 60% after global routing, core 90.288 x 216.0 um (19,502 um2), die 94.608 x 220.32 um (20,844 um2) | 17, 7800bcf |
| slice cells about 26,000 | 32,630 standard cells, 6,073 of them hold buffers and 1,754 scan-input buffers | 21, 00c6805 |
| top: 2 x 4 slices, channels at most 10 um | 8.64 um channels, south row mirrored, 51.84 um spine; core 406.08 x 501.12 um (203,493 um2), die 410.4 x 505.44 um (207,433 um2); 85% with the slices | 22, 13d73a7 |
| IR drop under 3% at 1.25 x peak (0.4% slice, 1.9% top) | slice 0.363% on VDD and 0.367% on VSS at 67.6 mW; top 1.20% on VDD and 1.22% on VSS at 555.7 mW, 80 bumps | 21; 24; both repeated in 28 |
| routing, DRC, LVS | slice: 0 router violations, DRC and LVS pass; top: 0 router violations, DRC (45 minutes; 51 in run 28) and LVS pass | 21; 24; 28 |
| flat timing across both levels | fails: setup -44.3 ps (the top's reset into two slices), hold -9.3 ps at SS and -7.1 ps at FF on run 24's layouts; after the flat-timing ECO, setup -12.3 ps on four reset endpoints, hold +4.5 ps at SS and +3.2 ps at FF, shift mode met; run 28 repeats run 24's figures, and shift mode on that layout misses hold by the same -9.3 / -7.1 ps | 24, ca781d8; 25, e2cda5d; 28, b6227ca |
| line and branch coverage 90% | 100% of lines and branches at both levels | 19, 90a282f |
| scan shift through every chain | slice: 2 of 2 chains; top: 9 of 9 chains, on the final netlists of both results | 28, b6227ca |
| BIST on final netlists | the bench's test=bist run (with a fault in one macro since run 26), like its other runs, passes on the synthesized and the routed netlist at both levels (sign-off gatesim: 24 of 24 at each level, the top with the slice as RTL) | 28, b6227ca |

Closed: the specification, interface, integration notes and review table (`doc/`); the protocol models (`make model`); the RTL of both levels; the self-checking bench (twelve runs, 100% line and branch coverage, mutants pass at both levels: top 93.3% of all and 95% of control, slice 96.7% and 95%, run 26); the four-state run; the scan shift simulation; the floorplans of both levels; the slice, signed off in runs 21 and 28; the top, signed off in runs 24 and 28, and its views (LEF, Liberty at three corners, one SDC a mode) written from that layout one corner a session.

Open: see `signoff/pending`. In short: flat timing across both levels (the flat-timing ECO and its threshold round are not yet timed on a rebuilt layout); the slice's views, written with ideal input slews, which hide a slow input's cost from the top; slice survivor #11 (run 26); the number of hold buffers at both levels.

## RTL freeze

RTL is frozen at commit d7aa8bd. The last two changes before it came from reports: the scan chain head registers at the top (a func-mode miss of 300.9 ps on scan_in[7] to u_slice_7 after the top's tree, commit 28b696c) and the RTL checks that wait for a reset (sign-off gatesim of the slice, 0 of 24 runs, commit d7aa8bd). One change came after the freeze, with its report: the link input registers in the link unit (commit 6bc656e), after the balanced top tree missed setup at the slow corner by 73.0 ps at u_link_unit.u_fill_buffer.g_entry[7].u_gate.u_icg/ENA from mem_rsp_valid and by 43.1 ps at message_credits[7] from mem_req_credit (run 12). The top's bench, mutants and coverage passed on that commit. An RTL change needs a reason from a report, a review or a failing test. CI runs coverage.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only SIGNOFF PASS signs a level off. It also uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, OpenSTA, Python 3 and, for `make model` only, rumur from Debian.

## Use

The test command, which `.ci/run` calls:

    make test

It runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, the four-state run, the slice through global placement with the floorplan, flow and Vt checks, the slice's abstract and the top's synthesis, and `signoff run --early` on both levels. CI passed on commit ff94d8f in 53 minutes (the landing of the eighth session); a clean-clone dry run of commit c565dca with an empty HOME passed all seven steps in 65 minutes, at low priority beside the top's detailed routing.

Outside CI:

| Target | What it does |
| --- | --- |
| `make slice-final` | the slice to GDS (variant `base`) |
| `make slice-eco` | the ECO on the routed slice (variant `eco`): memory clock buffers moved halfway to their memories, setup by threshold swaps, then every net routed again from the global routes |
| `make slice-eco-vt` | the threshold round on the ECO's layout (variant `eco_vt`, the slice's result): setup and slew by threshold swaps alone, no wire changed |
| `make top-final` | the top to GDS, on the routed slice's views (`make slice-views`), 7 threads up to global routing and 14 for detailed routing |
| `make top-eco` | the ECO on the routed top (variant `eco`), timed with the slice's result views: slew, setup and hold, then every net routed again |
| `make top-eco-vt` | the threshold round and grid on the ECO's layout (variant `eco_vt`, the top's result): setup by threshold swaps, M8 and M9 drawn again and an M7 strap of each net over each slice's centre, no signal wire changed |
| `make top-eco-flat` | the flat-timing ECO on the threshold round's layout (variant `eco_flat`, not yet the result): a buffer beside each slice's reset pin and a delay buffer before each top hold endpoint that flat timing finds under 3 ps (`scripts/flat_endpoints.sh`), then every net routed again |
| `make top-eco-flat-vt` | threshold swaps to SLVT on every buffer and inverter of the reset tree from the top's reset register to the slices, on the flat-timing ECO's layout (variant `eco_flat_vt`), no wire changed |
| `make top-bumps` | the bump source points of the top's sign-off configuration, from the M9 straps of the top's result |
| `make top-views` | the top's views from the top's result |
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
