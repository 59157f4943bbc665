32 Both levels rebuilt: two-cycle link pick, reset length of the RTL checks, clk_cfg leaves
=========================================================================================

Run 31's top failed sign-off on three checks, each traced to a cause that needs a rebuild: setup on the link unit's single-cycle message pick, the synthesized netlist's gatesim under one random initialisation, and clk_cfg clock slew. This run mends all three and rebuilds both levels from synthesis (commit 1a4f1dc for the RTL and flow, 7d4b0c9 for the pending list).

Changes
-------

- RTL, link unit (report line of run 31: ``u_link_unit.g_slice[1].u_queue.read_pointer[0]`` to ``u_link_unit.out_word[57]``, -16.0 ps at SS). The pick takes two cycles: the arbiter grants and pops a queue as before, each queue's head is copied into a pick register beside it (clock-gated by the queue's not-empty), and the registered grant selects one of the eight pick registers into the message register. Credits are counted at the grant; a message leaves one cycle later and in grant order. The specification's link unit paragraph and the interface note give the new latency (a message that waits for a credit leaves four cycles after the credit arrives). The top's bench passes on it (16 of 16), mutants 93.3% of all and 95% of control with the same three survivors as run 26, coverage passes.
- RTL checks (nine units): the checks start after a reset of four cycles or more. Under random initialisation the reset synchronizer and the slice reset registers can give a slice up to two cycles of reset and a release before the reset input's value arrives (three cycles after power-up); run 31's top gatesim tripped on that (``qsc_issue.sv:135`` in u_slice_4 at 3 ns, seed 3). With the new rule, sign-off's gatesim on run 31's two top netlists passes 24 of 24 (``signoff run --only gatesim`` on commit 1a4f1dc), and pending row qsc_top:gatesim was removed. The integration notes already ask for four cycles of reset.
- The check code is not in the netlist, yet it changes synthesis: the slice synthesizes to 22,864 cells against 23,081 from the same logic, and a copy with the checks under ``ifndef SYNTHESIS`` gave 23,161 (the mapping follows the order of the cells that the front end creates). So the slice was rebuilt too.
- Flow, top (flow/top_clock_regroup.tcl, before the trunk): a clk_cfg register more than 40 um from the middle of its leaf's registers moves to the nearest leaf, and each clk_cfg leaf buffer moves to the median of its registers, with its dummy load. Tried on run 31's tree, it moved clear_link_error and axi_rst_n (157 and 160 um from their leaf's middle) and two more, and the eight leaf buffers by up to 55 um.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Other figures
   * - base final report
     - -36.1 (scan_en into SE, which the flow times at 1 GHz), TNS -1,206
     - detailed routing 0 violations in 46 min; hold +10.2
   * - ECO
     - repair +2.3 (estimated), final report -6.9
     - 152 threshold swaps, 10 memory clock buffers moved, every net routed again
   * - threshold round (result)
     - +2.6
     - 13 swaps, every wire kept; 33,530 standard cells, 60.1% of the core, SLVT 7.9%

From an empty slice folder to its result views: 2 h 13 min (8 threads).

Sign-off of the slice (``signoff run signoff/qsc_slice.toml -j 4 --record``, beside the top's routing): SIGNOFF FAIL, 26 checks pass, among them slack (setup +2.6 ps, hold +9.7 ps), clocks, electrical, DRC, LVS, equivalence, bench, coverage and mutants (96.7% / 95%); power 67.8 mW. Two fail:

::

   FAIL  gatesim      22 of 24 items passed
           fail synth/test=credits: fails from seed3: BENCH FAIL cycle 1846: DR-04: slice 7 sent 2 of the first 32 messages after credits returned
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 0.40729 % (at most 0.4), 2.85 mV at clkbuf_2_2__f_clk_core_regs (43.092, 117.45)
           fail drop/VSS: 0.44729 % (at most 0.4), 3.13 mV at clkload2 (43.092, 117.18)

The run wrote its figures to runs/signoff.csv although it failed; that change was not kept.

- gatesim: the same failure comes on the RTL with seed 3, with and without random initialisation, so it follows the bench's traffic, not the netlist; run 31's RTL passes seed 3 (the link's timing moves the traffic). A trace of the link unit's grants and pushes (a debug copy of the RTL) shows the round robin serving every non-empty queue in turn and slice 7's queue empty from 1785 to 1821 ns: its slice had nothing to push. The check's premise, that every slice has messages waiting at release, is not made sure of by the stimulus. Two bench changes were tried and withdrawn: sending the fresh misses after the link has stopped (seed 6 then failed the same way: slice 1's link FIFO was empty at release, its misses waiting at a port behind a request for a slice with no room), and judging each slice by the fresh misses' fill requests still waiting at release (none was waiting in any seed, so the check would judge nothing). The test stays as it is, failing, with row qsc_slice:gatesim.
- ir: the drop sits at the register tree's level-2 buffer clkbuf_2_2__f_clk_core_regs (16 loads) and the dummy load clkload2 one row below it, which is a BUFx24 with an open output; two more tree buffers stand within 13 um in the centre strip. The tree holds 331 dummy loads, two of them BUFx24. The ECO moves only the memory clock buffers. Row qsc_slice:ir.
- Own checks on the slice's result: scan shift 2 of 2 chains (2,448 flops each); Vt share 7.9% SLVT; floorplan fails utilisation only (60.1% against 56 +- 3%). Four-state passes on the new RTL.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Other figures
   * - detailed placement
     - +28.4
     - run 31: +24.7
   * - after the tree
     - +1.4
     - hold repair stopped at its buffer limit (RSZ-0060) at -59.3 ps; 1,924 scan inputs on buffers of their own
   * - global route
     - +7.7
     - no overflow; hold -80.8 ps at FF (u_crossbar.slice_port[9], behind leaf delay cells), TNS -8,230
   * - detailed route
     - 
     - 14,704, 2,330, ..., 6, 0 violations in 68 min (14 threads)
   * - final report (base)
     - -84.6, TNS -110.5
     - worst: u_crossbar.slice_data[358] to scan_out[7]; hold -39.7
   * - ECO
     - repair +10.2 (estimated)
     - 124 slew buffers, 2,275 cells new, resized or moved; every net routed again

The link pick is no longer among the worst paths: after global routing the worst setup endpoint is a return-path clock gate enable (+7.7 ps). The clk_cfg registers were all placed in the spine this time (y 260 to 275 um), so the regroup moved no register and each leaf buffer by about 1 um.

The base's worst path is a scan output: chain 7 ends on u_crossbar.slice_data[358] at the east end of the spine, and its output buffer (246.0, 238.1) drives scan_out[7] at the north edge (243.8, 505.4) over the north slice, 267 um with no site for a buffer: 70 fF and 1,261 ps of slew at the pin. Sign-off keeps the functional budget on test ports. The ECO's slew and setup repair took it; where the chains end against their pins is for the stitcher (next).

Picture of the routed top (base): ``runs/img/qsc_top_route_32.png``.

The ECO layout holds 44,065 standard cells (run 31's result: 43,413), 7.31% of them SLVT, 85.3% of the core with the slices, and 7,612 scan flops in the top's nine chains (scripts/layout_figures.py).
Threshold round and sign-off of the ECO layout
----------------------------------------------

The ECO left one setup miss in the flow's final report (-78.0 ps, scan_out[7]), hold -4.0 ps and five slew misses, after 0 router violations. The threshold round (make top-eco-vt) then stopped in its choosing session by its own rule, so the top has no result layout in this run:

::

   top_eco_vt: clock_trunk_2 from BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL for slew
   top_eco_vt: output472 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL for slew
   Error: top_eco_vt.tcl, 131 top_eco_vt: output526 changed from BUFx8_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL, not a threshold swap

To learn what the rebuild mended, sign-off's slack, clocks, electrical and gatesim checks were run on the ECO layout through a scratch copy of signoff/qsc_top.toml that names the variant eco (not committed; its verdict signs nothing off):

::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 5 pins over; worst clock_trunk_10/A 0.3597 ns (at most 0.32), clock_trunk_3/A 0.3596 ns (at most 0.32)
   FAIL  slack        26 of 30 items passed
           fail output_setup/func/SS: -0.086662 ns (at least 0), u_crossbar.slice_data[358]$_DFF_P_/QN to scan_out[7]; 2 of 291 endpoints miss
           fail hold/func/FF: -0.00235 ns (at least 0), u_crossbar.slice_data[47]$_DFF_P_/QN to u_slice_0/req_data[47]; 1 of 16690 endpoints miss
   FAIL  clocks       11 of 16 items passed
           fail port_skew/func/SS/clk_core: 0.081318 ns (at most 0.05), scan_head_q[4]$_DFF_P_/CLK at 0.6912, mean 0.6099; 1 of 759 port registers over
           fail slew/func/TT: 125.86 ps (at most 60), u_link_unit.pick_head[191]$_DFF_P_/CLK; 4 of 7620 pins over
   FAIL  gatesim      22 of 24 items passed
           fail synth/test=credits: fails from seed3: BENCH FAIL cycle 1846: DR-04: slice 7 sent 2 of the first 32 messages after credits returned

What this shows:

- The link pick is met: internal setup in func mode at SS reads +4.6 ps (worst u_return_path.g_slice[6].u_queue.read_pointer[0] to u_return_path.slice_credit[3]), where run 31 read -16.0 ps on the pick. This was the third attempt on the pick (run 31's margins, its threshold round, and this RTL change).
- clk_cfg is mended: every clk_cfg pin passes slew, port skew 2.1 ps. The new clock slew misses are on a gated leaf of the new pick registers (clknet_3_2__leaf_u_link_unit.g_pick[2].pick_clk, 10 registers from x 92 to 221 um), which the regroup, written for clk_cfg alone, does not touch.
- New misses, each with its cause in signoff/pending: the scan output above; the trunk net clock_trunk_2_out after the ECO's reroute; the port skew of scan_head_q[4]; a 2.35 ps hold miss into u_slice_0; and the DR-04 check of the bench, which fails the same way on the top's netlists as on the slice's.
- Not run on this layout: DRC, LVS, IR, power, equivalence, flat timing and the project's own layout checks. They wait for a result layout.

Threshold round again, and sign-off of the result
-------------------------------------------------

flow/top_eco_vt.tcl now leaves a change that is not a threshold swap out of its list instead of stopping (commit 1911c6c). Run again on the same ECO layout: 3 swaps chosen (clock_trunk_2 and output472 to SLVT for slew, one for setup), output526's resize left out, every wire kept, so the top has a result layout (eco_vt). ``signoff run signoff/qsc_top.toml`` with every check but DRC and record (``--out build/signoff/r32_top``, 15 min at -j 14):

::

   SIGNOFF FAIL qsc_top (not signed off): 24 passed; failed: levels; open: gatesim, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt; not run: drc, record

- slack: internal setup +10.6 ps at SS in func mode (u_return_path.g_slice[4].u_queue.read_pointer[0] to u_return_path.slice_credit[3]), hold +1.6 ps at FF (mem_rsp_data[63] to u_link_unit.fill_in_data[63]); output setup -85.5 ps at SS on scan_out[7] alone.
- clocks: slew 125.6 ps at TT on 4 pick_head clock pins; port skew 71.4 ps at SS at scan_head_q[4] (at most 50). electrical: 4 trunk buffer inputs on clock_trunk_2_out at 353.9 ps (at most 320), after the SLVT swap of its driver. gatesim: DR-04 from seed 3 as at the slice. levels: the slice's run of this session failed.
- Passed: LVS, equivalence, routing, grid, crossings, bench, coverage, mutants (93.3% / 95%), faults, goals, power 558.5 mW at TT on the workload, IR 1.202% on VDD at u_slice_0 and 1.219% on VSS at u_slice_3 (at most 1.9%).
- DRC was not run (56 minutes in run 31), since the top's layout is to change at its placement.

Own checks on the result: scan shift 9 of 9 chains (46,780 scan flops, 8 head registers, 592 clock gates with SE checked); floorplan check passes; Vt share 7.3% SLVT of 44,065 cells. Flat timing with sign-off's netlists and parasitics of both levels of this run (``scripts/flat_timing.tcl`` with make flat-timing's inputs pointed at build/signoff/r32_top): func SS setup -95.4 ps (scan_out[7]) and hold +6.2 ps; func FF setup +20.2 ps and hold -2.5 ps (u_crossbar.slice_data[34] into u_slice_0/u_input.entry_q[434], TNS -9.5 ps), where the hierarchical reading passes; shift SS +720.9 / +6.2 ps; shift FF +810.0 / -1.9 ps. 0 unannotated drivers with a load.

Next
----

The stitcher ends chains near the centre channel and the scan output buffers go into the channel by the north edge; the regroup takes every leaf of the top's trees; the threshold round drops a change that is not a swap rather than stopping; the slice ECO spreads the register tree's upper buffers for IR; and the DR-04 check gets a premise that the stimulus makes sure of. The slice's IR fix changes its result views, and the top's ECO now follows their content.
