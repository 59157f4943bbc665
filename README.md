# Hardwood-QSC

Hardwood-QSC is the queue-state cache of a switch traffic manager. It holds the 64-bit state words (head, tail, packet and byte counts, parity) of the 16K most active of 128K egress queues, takes read, enqueue and dequeue updates on four valid/ready ports at up to four a cycle, and fills and writes back lines over a 96-bit credit link to the queue-state memory controller. It is built in ASAP7 at 1.0 GHz as one top level, `qsc_top`, with eight copies of one hardened slice, `qsc_slice`, and 80 `fakeram_256x64` macros.

<img src="runs/img/qsc_slice_cts.png" width="120" alt="qsc_slice after its clock tree"> <img src="runs/img/qsc_top_place.png" width="240" alt="placed qsc_top">

The slice after its clock tree (run 04) and the top placed on the slice's views (run 05).

## Status

Both levels are synthesized and placed, and the slice has its clock tree. The design is not signed off: no level has been routed yet, and `signoff` has been run only in part (lock, design, bench and mutants, and the early checks). Figures below name their run in `runs/` and the commit it was made from.

| Target | Measured | Run, commit |
| --- | --- | --- |
| hit rate: 4 updates a cycle | 4.0 (bench `test=hits`) | signoff bench, d6f138d |
| hit latency at most 12 cycles | 10 cycles | signoff bench, d6f138d |
| clk_core 1.0 GHz at SS with OCV, slice | WNS +3.8 ps after placement (ideal clocks), -2.0 ps after the tree | 02, 56f4824; 04, 2672482 |
| clk_core 1.0 GHz at SS with OCV, top | WNS -23.2 ps after placement, func mode, ideal top clocks | 05, 2672482 |
| hold at FF | slice +2.2 ps after the tree (placement parasitics); top not run | 04, 2672482 |
| SLVT at most 25% of cells | 7.1% (slice) | 02, 56f4824 |
| slice at 56% utilization, rectangular | 55.1% after placement, 90.29 x 216.00 um core | 02, 56f4824 |
| slice cells about 26,000 | 23,803 placed, 31,936 after the tree and hold repair (about 7,300 hold buffers) | 02, 56f4824; 04, 2672482 |
| top: 2 x 4 slices, channels at most 10 um | placed | 05, 2672482 |
| IR drop under 3% at 1.25 x peak (0.4% slice, 1.9% top) | not run | |
| routing, DRC, LVS, antennas | not run | |
| scan shift and BIST on final netlists | not run (BIST passes on RTL, bench `test=bist`) | |

Closed: the specification, interface, integration notes and review table (`doc/`); the protocol models (`make model`); the full RTL of both levels; the self-checking bench (twelve runs, all passing on the RTL); the four-state run; the slice's floorplan, grid, scan, placement and clock tree; the top's floorplan, scan chains per clock and placement within 50 ps; the CI flow through slice placement.

Open: see `signoff/pending`. In short: the slice's logic packed toward the spine edge (which makes the northern macros' clocks late and costs about 7,300 hold buffers), the scan_en budget between the levels, the top's clock tree, and everything from routing on.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off: only SIGNOFF PASS signs a level off. It also uses OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, Python 3 and, for `make model` only, rumur from Debian.

## Use

The test command, which `.ci/run` calls:

    make test

It runs `signoff run --only lock,design,bench,mutants` on both levels, the four-state run, the slice through global placement with the floorplan, flow and Vt checks, the slice's abstract and the top's synthesis, and `signoff run --early` on both levels. From a clean clone it took 27 minutes on 15 cores (commit 9c4ada7, 7 passed, 0 failed). With the bench's round-robin fairness and counter checks added afterwards, the top's mutants pass: 26 of 30 over all modules and 15 of 20 in control logic (`signoff run --only lock,design,bench,mutants`, both levels PASS or PARTIAL with nothing open).

Other targets: `make slice-place`, `make top-place`, `make four-state`, `make model` (protocol models, outside CI) and `make signoff`.

## Layout

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | bench, reference model, macro model, protocol models |
| `constraints/` | SDC for both levels, func and shift modes |
| `flow/` | ORFS configurations and hooks (floorplan, grid, scan, placement) |
| `scripts/`, `tests/` | own checks and the four-state run |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | run table and records |
