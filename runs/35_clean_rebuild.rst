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
