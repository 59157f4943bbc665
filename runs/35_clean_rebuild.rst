35 Clean rebuild on a new machine, hold margin by threshold swaps
=================================================================

The build folder was empty at the start of this run (a new machine), so both levels were built again by make from the committed files, from synthesis on: the slice with ``make slice-final`` and ``make slice-views``, then the top's base flow (``make top-final``) beside the slice's ECO chain (``make slice-eco-vt``, ``make slice-views slice-sdc SLICE_VARIANT=eco_vt``) and the slice's whole sign-off with ``--record``, then ``make top-eco-vt``, ``make top-views``, ``make top-bumps``, the top's whole sign-off with ``--record`` and flat timing. These are the targets that ``make signoff`` runs, in the order that lets the levels run side by side; ``tests/signoff.sh`` itself was not run. The flow is at commit 030b75f (RTL frozen at d7aa8bd, with the three changes after the freeze that the README lists).

Change
------

- Threshold rounds of both levels (flow/hold_vt.tcl, sourced by flow/slice_eco_vt.tcl and flow/top_eco_vt.tcl): after the setup swaps, each endpoint under a hold floor takes, one cell at a time on its worst hold path, the slower flavour of the same cell (SL to L, L to R), which keeps the footprint, the pins and every wire. A swap is kept only while the setup slack at the cell's outputs stays at 6 ps or more, the setup slack at the drivers of its inputs does not fall under 6 ps (or under what it was), and no slew violation is added. The floor is 5 ps in the slice (the ECO's hold margin) and 8 ps at the top. Reason: run 34's slice kept 0.24 ps of hold at FF in sign-off, flat timing of both levels failed hold by -0.3 ps at FF, and the top's reading of hold on paths into and out of the slices was up to 7.3 ps better than flat timing's in run 31.

Same as run 34
--------------

- Synthesis on this machine gives the slice 22,864 cells in sign-off's count (the flow's synth_stat.txt reads 22,874 with its own count), and the base flow's final report reads -36.08 ps, as run 33's base did (-36.1). The slice's ECO made the same 152 threshold swaps and its threshold round the same 79 setup swaps (26 flops, eight flop passes) as run 34, and the final layout has the same 33,530 standard cells; its picture is that of run 34 (``runs/img/qsc_slice_route_34.png``, byte for byte the same image).

Slice
-----

- Threshold round: 3 endpoints under 5 ps of hold, 5 cells slowed (hold and scan-input buffers from L to R), none left under 5 ps; 84 swaps in all. The apply session read setup +5.2 ps and hold +5.2 ps; the final report +5.19 ps. The choosing session's own report after the swaps reads -1,021.6 ps, since the resizer's swaps there take the wires of 183 nets (that session is discarded, and the apply session makes the listed swaps alone); the hold step's setup checks ran in that session, so its guard of 6 ps was read on those parasitics, and the result was judged on the apply session and sign-off below.
- Sign-off (``signoff run signoff/qsc_slice.toml -j 6 --record``, build/signoff/qsc_slice): **SIGNOFF PASS**, 28 passed; record not applicable under ``--record``, which renewed the slice's rows in runs/signoff.csv.

::

   func SS setup  +5.2 ps    hold +19.2 ps
   func TT setup +184.7 ps   hold +13.1 ps
   func FF setup +275.4 ps   hold  +5.3 ps   (u_miss_handler.g_entry[1].entry_word_q[3] to entry_line_q[9])
   shift: the same hold; setup +9,005.2 ps at SS

  Hold at FF rose from +0.24 ps (run 34) to +5.3 ps. IR 0.378% (2.647 mV), power 67.8 mW (58.5 mW in the macros), DRC 0, router violations 0, bench 15 of 15, gatesim 24 of 24, mutants 96.7% of all and 95% of control, coverage 100% of lines and branches, cell area 4,575.3 um2, utilisation 60.1%.
- Own checks on the result: scan shift 2 of 2 chains (2,448 flops each); floorplan fails its utilisation rule alone (60.1% against 56 +- 3%, row slice_floorplan_final); Vt share 8.1% SLVT of 33,530 cells (LVT 29.8%, RVT 62.1%); the four-state run passes (741 cycles).

Top
---

- Base flow (``make top-final``, 14 threads, beside the slice's ECO chain and sign-off): synthesis 25,653 cells in the flow's count; final report -37.81 ps, TNS -94.26 ps; detailed routing 16,632, 2,627, 1,986, ... 5, 0 violations, as in run 33. It took 2 h 30 min from synthesis to the base GDS on this machine (8,929 s in the flow's stage total).
- ECO (``make top-eco``): 9 port registers moved to a nearer leaf and middle_data[36] to an earlier one for scan_out[0]; 2,584 cells new, resized or moved, as in run 34.
- Threshold round (``make top-eco-vt``): 22 endpoints under 8 ps of hold, 24 cells slowed, none left under 8 ps in that session. The apply session read setup +6.2 ps (run 34: +7.75) and hold +8.1 ps. The layout's picture is that of run 34 (``runs/img/qsc_top_route_34.png``, the same image byte for byte); ``make top-bumps`` left signoff/qsc_top_bumps.toml unchanged.
- Sign-off (``signoff run signoff/qsc_top.toml -j 12 --record``, build/signoff/qsc_top), after the slice's pass: every check up to sdc passed when this record was written (lock, size, placement, structure, crossings, design, grid, equiv, parasitics, electrical, slack, corners, lvs, macros, exceptions, constrained, clocks, sdc); routing, bench, gatesim, mutants, power, ir, levels and drc were still running. Setup +7.7 ps at SS (u_return_path.g_slice[2].u_queue.read_pointer[2] to slice_credit[3]), hold +5.6 ps at FF (upd3_rsp_ready to u_return_path.g_port[3].u_output.skid_valid), the same as run 34: the hold step did not reach the input-port endpoint that sign-off reads worst, which the threshold round read at 8 ps or more against its own port budget reference.

Flat timing
-----------

Run by hand with scripts/flat_timing.tcl on the slice's sign-off netlist and parasitics and the top's netlist and parasitics from its threshold round (the flow's extraction, not sign-off's), so that the endpoints could be read before the top's sign-off ended (reports in build/flat_flow/)::

   flat_timing func slow:  setup WNS -9.4 ps TNS -9.4 ps, hold WNS +1.4 ps
   flat_timing func fast:  setup WNS +159.4 ps, hold WNS -0.3 ps TNS -0.3 ps
   flat_timing shift slow: setup WNS +699.3 ps, hold WNS +1.4 ps
   flat_timing shift fast: setup WNS +792.4 ps, hold WNS -0.3 ps TNS -0.3 ps

The figures are run 34's. The endpoints, read for the first time:

- Setup, scan_out[0] at SS: launched by u_return_path.g_slice[4].middle_data[36] (clock at 695.3 ps), 501 ps of wire buffers (all SLVT) to the port, required at 1,187.4 ps. The port budget counts from the register that ``at_mean_arrival`` picks. In the flat netlist it is u_slice_5/u_writeback.entry_q[1131] (667.4 ps), on another branch of the trunk from the port on, so the path earns no reconvergence credit; in the top's sign-off it is u_return_path.g_slice[4].u_queue.g_entry[2].data[29], a top register, and the path reads above the top's worst of +7.7 ps.
- Hold, FF: u_slice_7/u_pipeline.rsp_data[16] through the slice's output274 and the top's hold9548 (BUFx2, already RVT) into u_return_path.g_slice[7].middle_data[16], -0.3 ps; u_slice_2's alike, -0.1 ps. The top's threshold round, through the slice's view, read these at 8 ps or more, so the view's early clock-to-output of rsp_data[16] is about 8 ps later than the flat path, as run 31 found for paths out of the slices.
- Inside the slices nothing fails: the slice's own hold of +5.3 ps leaves margin for the flat reading.

Not done in this run: a fix of either endpoint (each needs the top's ECO again: a hold margin on the endpoints that slice outputs feed, and a faster scan_out[0] path or launch flop); the flat timing of ``make flat-timing`` on the top's sign-off parasitics, which the chain runs after the top's sign-off.

Top sign-off, whole run
-----------------------

The top's whole run (``--record``, with DRC, after the slice's pass) ended with ``SIGNOFF FAIL qsc_top: 30 passed; failed: record``: every check passed, DRC, levels, IR, power, gatesim (24 of 24), bench (16 of 16), mutants and routing included, and record failed only on its pending row, since the run renewed the top's rows in runs/signoff.csv and nothing fails under ``qsc_top:record`` any more. The row is removed; the top has not yet been run again without it. Own checks on the top's result: scan shift 9 of 9 chains (46,780 scan flops, 8 head registers), floorplan passes, Vt share 6.9% SLVT of 48,005 cells.

``make flat-timing`` on both levels' sign-off netlists and parasitics (build/flat_timing/) read the same four figures as the run by hand above: func SS setup -9.4 ps, FF hold -0.3 ps in both modes, func and shift SS hold +1.4 ps, shift SS setup +699.3 ps.
