Runs
====

Each row is a run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with the SDC's derates and uncertainty, ideal clocks and placement parasitics unless the row says otherwise. Cells count standard cells without taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 01 first synthesis (WB_DEPTH 16)
     - de720c1
     - qsc_slice
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 23,113
     - 3,206 cells, 7,022 macros
   * - 02 slice placement
     - 56f4824
     - qsc_slice
     - detailed placement
     - +3.8
     - 0
     - not run
     - not run
     - not run
     - 23,803
     - 3,723 cells, 19,502 core
   * - 03 top placement trial (slice view before its tree)
     - 56f4824
     - qsc_top
     - detailed placement
     - -2,654 (view artefact); top-only D pins -58.6
     - -4,100,000
     - not run
     - not run
     - not run
     - 42,313
     - 4,953 cells, 203,493 core

   * - 04 slice clock tree
     - 2672482
     - qsc_slice
     - clock tree, hold repair
     - -2.0 (propagated clocks)
     - -2.5
     - +2.2 (FF)
     - not run
     - not run
     - 31,936
     - 4,447 cells
   * - 05 top placement on the slice views with their tree
     - 2672482
     - qsc_top
     - detailed placement
     - -23.2 (func)
     - -23.2
     - +39.5 (FF)
     - not run
     - not run
     - 26,719
     - 4,487 cells, 203,493 core
   * - 06 slice placement at density 0.40 (not adopted)
     - 1593056
     - qsc_slice
     - detailed placement
     - -47.6
     - -2,188
     - not run
     - not run
     - not run
     - 24,557
     - 19,502 core
   * - 07 top clock tree trials (slices on a trunk, tree without insertion delay)
     - 24f1b7e
     - qsc_top
     - clock tree, before repair
     - registers 771 ps median, slices 405 to 419 ps
     - 
     - 
     - not run
     - not run
     - 
     - 
   * - 08 slice routing and first sign-off
     - d37fb28
     - qsc_slice
     - GDS, sign-off (extracted, per corner)
     - -40.5
     - -263
     - +3.7 (FF)
     - 0
     - 0 (router and deck)
     - 21,373 logic, 32,476 placed
     - 19,502 core, 59.4%
   * - 09 slice ECO (memory clock buffers, slew, setup by sizing and threshold)
     - d7aa8bd
     - qsc_slice
     - GDS of the variant eco
     - -2.9 (flow, both corners)
     - -11.4
     - +9.9 before routing
     - 0
     - 0 (router)
     - 154 resized, 11 buffers added
     - 
   * - 10 top tree, repair and routing
     - 00dda78
     - qsc_top
     - clock tree; detailed routing running
     - -200.5 (flow, after the tree)
     - -2,410
     - -103.9, 873 endpoints
     - 0 (global route)
     - not reached
     - 5,450 hold buffers added
     - 85% with the slices
   * - 11 slice sign-off after the ECO
     - 00dda78
     - qsc_slice
     - sign-off, whole run
     - -2.9
     - -11.4
     - +1.2 (FF)
     - 0
     - 0 (router and deck)
     - 21,373 logic
     - 19,502 core, 59.4%
   * - 12 top tree balanced (third tree, after the link input registers)
     - 850d477
     - qsc_top
     - global route
     - +0.4 (flow, global route)
     - 0
     - 0 (flow); -41.3 slow, one corner, after the tree
     - 0
     - not reached
     - 5,652 + 2,020 hold buffers
     - 85% with the slices
   * - 13 slice ECO rounds 2 and 3, sign-off
     - 850d477
     - qsc_slice
     - sign-off, whole run: PASS
     - +8.3
     - 0
     - +1.1 (FF)
     - 0
     - 0 (router and deck)
     - 21,373 logic
     - 19,502 core, 59.4%
   * - 14 top routing on the balanced tree
     - 850d477
     - qsc_top
     - detailed routing, third pass (not ended)
     - +0.4 (flow, global route)
     - 0
     - 0 (flow, global route)
     - 0 (global route)
     - 16,071 after the router's first pass, 2,775 after its second
     - 39,371 standard cells
     - 85% with the slices
   * - 15 top at placement density 0.40, M2 and M3 held back in global routing
     - ea6392e
     - qsc_top
     - detailed routing, third pass (stopped)
     - -171.5 (flow, global route)
     - -5,551
     - -66.0 (flow, global route)
     - 0 (global route)
     - 15,167 after the router's first pass, 2,027 after its second
     - 45,210 standard cells, 12,339 of them hold buffers
     - 85% with the slices
   * - 15 variant d30 (density 0.30)
     - ea6392e
     - qsc_top
     - global route, stopped in its hold repair
     - +0.7 (flow, global route, before hold repair)
     - 0
     - -65.6, TNS -25,772 (flow, still repairing)
     - 0 (global route)
     - not reached
     - 
     - 85% with the slices
   * - 15 variant trunk (0.40 placement, leaves behind tap buffers, 928974b)
     - 928974b
     - qsc_top
     - clock tree; global route running
     - 
     - 
     - -57.9 (flow, after the tree, buffer limit)
     - 
     - not reached
     - slices 404.8 to 422.7 ps against 419.6
     - 85% with the slices
   * - 16 top at density 0.60 with the trunk's tap buffers
     - 76f7c91
     - qsc_top
     - global route; detailed routing running
     - +1.1 (flow, global route)
     - 0
     - +5.0 (flow, global route)
     - 0 (global route)
     - not reached
     - 40,277 standard cells, 8,456 of them hold buffers
     - 85% with the slices
   * - 17 slice rebuilt from a clean checkout (tree step isolates scan inputs, memory clock buffers)
     - 7800bcf
     - qsc_slice
     - GDS, sign-off (FAIL: slack, ir, record)
     - -17.1 (sign-off, SS)
     - -60.0 (flow)
     - +5.4 (sign-off, FF)
     - 0 (20.6% used)
     - 0 router violations, DRC passes
     - 32,630 standard cells after global route
     - 60% of the core
   * - 18 top routed on the slice's tree-stage views
     - 8780e14
     - qsc_top
     - GDS, sign-off (FAIL: slack, electrical, equiv, structure and more, see record)
     - -111.4 (sign-off, SS)
     - -319.1 (flow)
     - -28.0 (sign-off, SS); -25.1 (FF)
     - 0 (13.2% used)
     - 0 router violations
     - 40,244 standard cells after global route
     - 85% with the slices
   * - 19 bench against the surviving mutants
     - 90a282f
     - both
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 

   * - 20 top tree rebuilt with gated leaves in place
     - 2b58bb6
     - qsc_top
     - global route
     - -6.2 (flow, global route)
     - -6.8
     - within 5 ps margin (flow)
     - 0 (13.1% used)
     - not reached
     - 39,168 standard cells, 7,597 of them hold buffers
     - 85% with the slices
   * - 21 slice ECO (memory clock buffers spread, threshold swaps, every wire routed again) and threshold round
     - 00c6805
     - qsc_slice
     - GDS, sign-off (PASS, 27 checks)
     - +6.2 (sign-off, SS)
     - 0 (sign-off)
     - +7.6 (sign-off, FF)
     - not run (guides kept)
     - 0 router violations, DRC and LVS pass
     - 32,630 standard cells (10 memory clock buffers moved, 85 threshold swaps)
     - 60% of the core
   * - 22 top on the routed slice's views, SLEW_MARGIN 20
     - 13d73a7
     - qsc_top
     - GDS, sign-off of timing and of the other checks without DRC and LVS (FAIL: slack, electrical, ir)
     - -6.7 (sign-off, SS); -12.3 at scan_out[0]
     - -37.5 (flow, extracted)
     - -11.2 (sign-off, FF, 140 endpoints); SS passes
     - 0 (13.2% used)
     - 0 router violations
     - 39,712 standard cells after global route
     - 85% with the slices
   * - 23 top ECO (slew, setup and hold, every net routed again), whole sign-off, flat timing
     - 816c490
     - qsc_top
     - GDS, whole sign-off (OPEN: slack, ir)
     - -17.0 (sign-off, SS, 1 endpoint)
     - -17.0 (sign-off)
     - +0.1 (sign-off, worst of SS and FF)
     - not run (guides kept)
     - 0 router violations, DRC and LVS pass
     - 41,678 standard cells (9,395 hold, 2,020 scan input)
     - 85% with the slices

   * - 24 top threshold round and grid (M8 and M9 redrawn, centre straps), whole sign-off
     - ca781d8
     - qsc_top
     - GDS, whole sign-off (SIGNOFF PASS)
     - +10.7 (sign-off, SS)
     - 0
     - +1.7 (sign-off, worst of SS and FF)
     - not run (no routing)
     - 0 router violations, DRC and LVS pass; IR 1.20% / 1.22%
     - 41,678 standard cells (9,395 hold, 2,020 scan input)
     - 85% with the slices

   * - 25 top ECO for flat timing (reset buffers, 74 hold buffers, every net routed again); databases lost with the machine
     - e2cda5d
     - qsc_top
     - GDS (eco_flat); sign-off slack and electrical only
     - +6.3 (sign-off, SS); flat -12.3
     - 
     - +6.4 (sign-off); flat +4.5 (SS), +3.2 (FF)
     - 
     - 0 router violations
     - 41,769 (91 new)
     - 85% with the slices

   * - 26 bench against two more surviving mutants (epoch boundaries to the cycle, BIST fault in one macro)
     - 98c5a58
     - both
     - bench and mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 

   * - 27 rebuild from a clean checkout (slice to its result, top to global route), slice sign-off
     - c565dca
     - qsc_slice
     - GDS, whole sign-off (SIGNOFF FAIL: gatesim, test=bist's new fault)
     - +6.19 (sign-off, SS)
     - 0
     - +7.6 (sign-off, FF)
     - none
     - 0 router violations, DRC and LVS pass
     - 32,630
     - 60%

   * - 28 second rebuild from a clean checkout; both levels' whole sign-off on the bench of run 26
     - b6227ca
     - both
     - GDS, whole sign-off at both levels (SIGNOFF PASS qsc_slice, 28 checks; SIGNOFF PASS qsc_top, 31 checks); flat timing fails
     - slice +6.19, top +10.7 (sign-off, SS); flat -44.3
     - 0
     - slice +7.6, top +1.7 (sign-off); flat -9.3 (SS), -7.1 (FF)
     - none
     - 0 router violations, DRC and LVS pass at both levels
     - slice 32,630; top 41,678
     - slice 60%; top 85% with the slices
   * - 29 hold and scan-input buffers by endpoint class (analysis of run 28's layouts)
     - 0ac992d
     - both
     - analysis only
     - 
     - 
     - slice +7.6, top +1.7 (FF, as sign-off)
     - 
     - 
     - slice 6,073 + 1,754; top 9,395 + 2,020 buffers
     - 
   * - 30 bench: default epoch interval against a second boundary, AXI4-Lite access on the first edge after each reset
     - 0ac992d
     - both
     - bench, coverage, mutants on RTL; slice gatesim on run 28's netlists (24 of 24)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 31 top rebuilt: reset registers by slice, slice views at 150 ps input slew, early derate 0.95/1.05 on the slices, trunk delay cells behind a pin buffer, 20 ps setup margins
     - 7bfb40d
     - top (slice of run 28)
     - GDS, ECO and threshold round, whole sign-off at both levels (SIGNOFF PASS qsc_slice, 29 checks; qsc_top fails slack, clocks, gatesim, levels, record); flat timing agrees with sign-off
     - top -16.0 (sign-off and flat, SS, the link unit's message pick); GRT report -73.8
     - -42.7
     - top passes at every corner; flat +5.3 (SS), +6.6 (FF)
     - none
     - 0 router violations, DRC and LVS pass
     - top 43,413
     - top 85.2% with the slices
   * - 32 both levels rebuilt: two-cycle link pick, RTL checks after four reset cycles, clk_cfg leaves regrouped
     - 1a4f1dc
     - slice and top
     - slice: GDS, ECO, threshold round, whole sign-off (fails gatesim, ir); top: GDS, ECO, threshold round (second try, commit 1911c6c), sign-off without DRC (fails levels; open slack, clocks, electrical, gatesim); flat timing fails
     - slice +2.6 (sign-off); top internal +10.6 (sign-off, the pick met), output -85.5 at scan_out[7]; top GRT +7.7
     - top -85.5 (output)
     - slice +9.7; top +1.6 (sign-off), flat -2.5 at FF into u_slice_0
     - none
     - 0 router violations at both levels; slice DRC and LVS pass; top LVS passes, DRC not run
     - slice 33,530; top 44,065
     - slice 60.1% of the core; top 85.3% with the slices
   * - 33 both levels rebuilt: port buffers by their pins, slice clock trunk buffered every 50 um, slice clock cells apart on the rails, DR-04 check from owed messages
     - d017b8c, a7c6cc3, 52b66a3
     - slice and top
     - slice: GDS, ECO, threshold round, sign-off in two parts (fails ir); top: GDS, ECO, threshold round, sign-off without DRC (open slack on input hold, clocks)
     - slice +2.0 (sign-off); top setup met (flow's final report +4.8 after the ECO), scan_out met
     - 0
     - slice +3.3; top -16.3 at FF on input ports (sign-off)
     - none
     - 0 router violations at both levels; slice DRC and LVS pass; top LVS passes, DRC not run
     - slice 33,530; top 47,808
     - slice 60.1% of the core; top 85.5% with the slices

   * - 34 ECOs again: slice clock buffers under the straps, threshold flop passes; top ECO on fresh port budgets, port register leaves
     - bb66f25 to ded68f7, 1beae72
     - slice and top ECOs
     - slice: ECO, threshold round, whole sign-off (SIGNOFF PASS); top: ECO, threshold round, whole sign-off with DRC (fails record only); flat timing fails
     - slice +5.2; top +7.7 (sign-off); flat -9.4 at SS
     - 0
     - slice +0.24; top +5.6 (sign-off); flat -0.3 at FF
     - none
     - 0 router violations, DRC and LVS pass at both levels
     - slice 33,530; top 48,005
     - slice 60.1% of the core

   * - 35 clean rebuild on a new machine; hold margin by threshold swaps in both threshold rounds
     - 030b75f
     - slice and top from synthesis
     - slice: whole sign-off with --record (SIGNOFF PASS); top: whole sign-off with --record and DRC, every check passes but record on its stale pending row (removed); flat timing fails, endpoints read
     - slice +5.2; top +7.7 (sign-off); flat -9.4 at SS (scan_out[0])
     - 0
     - slice +5.3 at FF; top +5.6 (sign-off); flat -0.3 at FF (slice rsp_data[16] into the top)
     - none
     - slice: 0 router violations, DRC and LVS pass; top LVS passes
     - slice 33,530; top 48,005 (SLVT 6.9%)
     - slice 60.1% of the core (55.4% after placement)

   * - 36 AXI4-Lite reset closing, clk_cfg phase error, scan chain tails, hold cells, global routing resources, ECO in stages, its global routing from scratch (in progress)
     - 591b4ef; eb2b894; e727050
     - qsc_slice and qsc_top
     - slice sign-off with --record (SIGNOFF PASS); top placed three times, the third routed, through the ECO (routed again, no violations) and its threshold round
     - slice base -36.08, threshold round +5.19 (final reports), sign-off +5.19; top after placement: -74.89 with run 35's stitch (scan_out[7]), +24.0 with tails at the north centre (+0.4 after the tree), +19.9 with tails at the parts' inner ends; after global routing -94.05 (stage report); base final report -95.94; ECO repair +11.5 in its own reading; ECO global routing -2.1 (global-route parasitics, trial copy); ECO final report -34.02; threshold round +5.1 in its own reading, -8.81 in its final report
     - slice -1,206.42; top 0 after placement, -2,244 after global routing, -1,664.42 in the base final report, -218.95 in the ECO's, -8.81 in the threshold round's
     - slice +5.35 (sign-off); top tree with HB4xp67 hold cells -8.6 (u_axi_regs.cfg_rdata[1]), after global routing +5.0 in the repair's reading, ECO repair +9.8 in its own reading, ECO global routing -4.8 (global-route parasitics, trial copy); ECO final report -21.15; threshold round -12.8 in its own reading, -14.27 in its final report (u_crossbar.g_slice[0].credits[0]/SI)
     - top: second placement 270 after 45 rounds, third 5,487 after 20 (BUFx2 hold cells) and 3,262 after 10 (HB4xp67), then 0 with the channel buffers moved and M2 0.40, M4 to M7 0.10; ECO global routing 0 (4 min 6 s; the incremental form had not ended after about three hours)
     - slice: sign-off passes; top detailed routing 21,568, 5,640, 4,738, 812, 406 ... 2, 2, 1 (six iterations), 0 after iterations 0 to 21; ECO 20,329, 5,171, 4,224, 606 ... 2, 0 after iterations 0 to 13 (3 h 47 min)
     - 
     - 

Records: `01_slice_first_synthesis.rst`_, `02_slice_placement.rst`_, `03_top_placement_trial.rst`_, `04_slice_clock_tree.rst`_, `05_top_placement.rst`_, `06_slice_density_040.rst`_, `07_top_clock_tree.rst`_, `08_slice_route.rst`_, `09_slice_eco.rst`_, `10_top_tree_and_route.rst`_, `11_slice_eco_signoff.rst`_, `12_top_tree_balanced.rst`_, `13_slice_eco_rounds_2_3.rst`_, `14_top_route.rst`_, `15_top_spread_spine.rst`_, `16_top_tap_buffers.rst`_, `17_slice_rebuild.rst`_, `18_top_route.rst`_, `19_bench_survivors.rst`_, `20_top_tree_gated_leaves.rst`_, `21_slice_eco.rst`_, `22_top_routed_views.rst`_, `23_top_eco.rst`_, `24_top_grid_signoff.rst`_, `25_top_flat_eco.rst`_, `26_bench_survivors.rst`_, `27_rebuild.rst`_, `28_rebuild_signoff.rst`_, `29_hold_buffers.rst`_, `30_bench_reset_epoch.rst`_, `31_top_reset_views.rst`_, `32_link_pick_rebuild.rst`_, `33_port_buffers_rail_spread.rst`_, `34_eco_references_straps.rst`_, `35_clean_rebuild.rst`_, `36_axi_reset_cfg_phase.rst`_.

.. _01_slice_first_synthesis.rst: 01_slice_first_synthesis.rst
.. _02_slice_placement.rst: 02_slice_placement.rst
.. _03_top_placement_trial.rst: 03_top_placement_trial.rst
.. _04_slice_clock_tree.rst: 04_slice_clock_tree.rst
.. _05_top_placement.rst: 05_top_placement.rst
.. _06_slice_density_040.rst: 06_slice_density_040.rst
.. _07_top_clock_tree.rst: 07_top_clock_tree.rst
.. _08_slice_route.rst: 08_slice_route.rst
.. _09_slice_eco.rst: 09_slice_eco.rst
.. _10_top_tree_and_route.rst: 10_top_tree_and_route.rst
.. _11_slice_eco_signoff.rst: 11_slice_eco_signoff.rst
.. _12_top_tree_balanced.rst: 12_top_tree_balanced.rst
.. _13_slice_eco_rounds_2_3.rst: 13_slice_eco_rounds_2_3.rst
.. _14_top_route.rst: 14_top_route.rst
.. _15_top_spread_spine.rst: 15_top_spread_spine.rst
.. _16_top_tap_buffers.rst: 16_top_tap_buffers.rst
.. _17_slice_rebuild.rst: 17_slice_rebuild.rst
.. _18_top_route.rst: 18_top_route.rst
.. _19_bench_survivors.rst: 19_bench_survivors.rst
.. _20_top_tree_gated_leaves.rst: 20_top_tree_gated_leaves.rst
.. _21_slice_eco.rst: 21_slice_eco.rst
.. _22_top_routed_views.rst: 22_top_routed_views.rst
.. _23_top_eco.rst: 23_top_eco.rst
.. _24_top_grid_signoff.rst: 24_top_grid_signoff.rst
.. _25_top_flat_eco.rst: 25_top_flat_eco.rst
.. _26_bench_survivors.rst: 26_bench_survivors.rst
.. _27_rebuild.rst: 27_rebuild.rst
.. _28_rebuild_signoff.rst: 28_rebuild_signoff.rst
.. _29_hold_buffers.rst: 29_hold_buffers.rst
.. _30_bench_reset_epoch.rst: 30_bench_reset_epoch.rst
.. _31_top_reset_views.rst: 31_top_reset_views.rst
.. _32_link_pick_rebuild.rst: 32_link_pick_rebuild.rst
.. _33_port_buffers_rail_spread.rst: 33_port_buffers_rail_spread.rst
.. _34_eco_references_straps.rst: 34_eco_references_straps.rst
.. _35_clean_rebuild.rst: 35_clean_rebuild.rst
.. _36_axi_reset_cfg_phase.rst: 36_axi_reset_cfg_phase.rst
