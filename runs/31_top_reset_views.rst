31 Top rebuilt with reset registers by slice and slice views at real slews
==========================================================================

Flat timing of run 28 failed for two reasons that the top's sign-off could not see. Synthesis had merged the eight slice reset registers into one, whose net crossed the die to u_slice_0 at 391 ps of slew (setup -44.3 ps flat). The slice's views were written at ideal input slews, so that slow input cost nothing at the top (+61.6 ps), and the top took the slices' clock-to-output tables with its own 0.95 early derate, though they already held the slice's late path (hold +12.8 ps at the top against -9.3 flat on u_slice_0/rsp_data[34]). This run mends both at their cause and rebuilds the top from synthesis. The slice's layout is the one of runs 21 and 28; only its views are new.

Changes
-------

- RTL (qsc_reset_sync): each of the eight slice reset registers is its own always block with a keep attribute. The merge happens at bit level in opt_merge after the wide register is split, and a keep on the variable does not stop it, while a keep on the block does (Yosys 0.69 with read_slang, tried on a four-bit copy). The attribute sits in the RTL so that any synthesis of the unit keeps the registers apart. The top's bench, coverage and mutants pass on it (93.3% of all and 95% of control, as in run 26).
- Placement (flow/top_reset_place.tcl, after global placement): each register is found from its slice's rst_core_n pin, back through the inverter after it, and moved with it into the spine beside that pin (16 cells). Run on run 28's merged database, the script stops with "drives more than one slice's reset".
- Slice views (flow/views.tcl, flow/view_merge.tcl): setup times and the output tables come from a model written at 150 ps on every data input, hold times from a second model of the same session at ideal input slews, and every input carries max_transition 150 ps, which the top's repair then holds. The clock stays ideal and the outputs keep the SDC's 4 fF (see below). A view whose content is unchanged keeps its file date.
- Top SDC: the slices take an early derate of 0.95 / 1.05, which turns their late tables into the early path. A late derate of 1.0 on them, tried first, failed sign-off's sdc check ("qsc_slice -late: under 5%"), so the late derate stays at 1.05 and counts the slice's own twice on setup.
- Clock trunk: a slice's delay cells go ahead of a trunk buffer of the slice pin's own. Before, a BUFx2 drove six slices' 16 fF clock pins at 104 ps of slew. The first try put them ahead of the branch's last buffer, which also delayed the leaves hung there: u_link_unit.message_credits[1] was clocked 204 ps after its capture register and setup stood at -51 ps after the tree.
- Setup margins of 20 ps at placement and after global routing, and of 10 ps on every failing endpoint in the ECO, for the link unit's gather (below). The top runs on 14 threads throughout.

Slice view against flat timing
------------------------------

write_timing_model adds the session's output load to every index of its output tables and reads the state of the last full timing update, so the choice of port settings moved the table of u_slice_0's clock to rsp_data[34] (slow corner, first index 1.44 fF):

.. list-table::
   :header-rows: 1

   * - Session
     - Table at 1.44 fF (ps)
     - At the top's 5.3 fF
   * - run 28's views (4 fF, ideal clock)
     - 381.6
     - 390.5
   * - 20 ps on the clock port
     - 391.7
     - 401
   * - ideal clock, 6 fF on the outputs
     - 386.0
     - 395.4
   * - ideal clock, 4 fF (kept)
     - 381.6
     - 390.5

Flat timing gave this path 353.1 ps at the early derate, which is 390.3 ps at the late derate, so the kept view times to 0.2 ps with the early derate of 0.95 / 1.05. The top's lumped 16 fF on the slice's clock pin still makes the slice's clock 4.9 ps later in the hierarchical reading than flat, which the ECO's 10 ps hold margin covers.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold and other figures
   * - placement repair
     - +24.7
     - 982 slew misses, 2,569 buffers in 950 nets, mostly for the 150 ps limit on slice inputs
   * - after the tree
     - +1.4
     - hold repair stopped at its buffer limit (5,779 buffers, RSZ-0060) at -52.0 ps on u_reset_sync.u_cfg_sync.first's SI
   * - global route
     - repair -3.5, report -73.8
     - no overflow, 3 hold buffers
   * - detailed route
     - 
     - 10,407, 2,304, 1,836, 107, 0 violations
   * - final report (base)
     - -35.4, TNS -357.5
     - 
   * - ECO
     - repair -16.6 (estimated), final report -18.4
     - 145 slew buffers, 86 resizes, 1,281 hold buffers; every net routed again
   * - threshold round (result)
     - -16.0, TNS -42.2
     - 7 swaps, every wire kept; 43,413 standard cells, 10,322 hold buffers, 2,123 scan-input buffers

The first try, without the trunk fix and at the earlier margins, read -61.9 ps after global routing on the same gather.

The link unit's gather
----------------------

Every setup miss left is in the link unit's message pick: from a slice queue's read pointer through the queue's not-empty compare, the round-robin arbiter over the eight queues (with message_credits), and the AND-OR select of eight 80-bit queue heads, to out_word. The queues sit beside their slices across the spine, so the path carries about 980 ps of logic and long wires in one cycle::

   u_link_unit.g_slice[1].u_queue.read_pointer[0]$_SDFFE_PN0P_/QN to u_link_unit.out_word[57]$_DFF_P_/D
   fail setup/func/SS: -0.016031 ns (at least 0); 7 of 15404 endpoints miss, by 0.04271 ns in all

The path met by 0.3 ps after global routing in run 22 and was mended by the ECO; in this run the spine holds the 2,569 slew buffers of the slice inputs, and the gather's long wires grew. Two placement-and-repair attempts (the margins above) and the threshold round did not close it, since most of its cells are SLVT already. The cause is the RTL's single-cycle pick across the die; a pick register between the arbiter and the select, or not-empty flags registered a cycle earlier, is the change to try, and it needs a report line and a specification change of the link's timing.

Sign-off and own checks
-----------------------

``tests/signoff.sh`` (commit 7bfb40d, the two levels' sign-off side by side at -j 4 and -j 8), with ``make views`` beside it:

::

   SIGNOFF PASS qsc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  slack        29 of 30 items passed
           fail setup/func/SS: -0.016031 ns (at least 0), ... 7 of 15404 endpoints miss, by 0.04271 ns in all
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 102.53 ps (at most 60), u_axi_regs.clear_link_error$_SDFF_PN0_/CLK; 67 of 6980 pins over
   FAIL  gatesim      12 of 24 items passed
           fail synth/test=hits: fails from seed3: %Error: qsc_issue.sv:135: Assertion failed in qsc_tb.dut.u_u_slice_4.u_issue
   FAIL  levels       0 of 1 items passed
           fail qsc_slice: no run of its own has judged this GDS
   SIGNOFF FAIL qsc_top (not signed off): 26 passed; failed: gatesim, slack, clocks, levels, record

- The slice repeats run 28 on its unchanged layout with the new bench: setup +6.2 ps, hold +7.6 ps, 67.6 mW, IR 0.367%, die 20,748.9 um2 under the new goal of 20,800, gatesim 24 of 24, mutants 96.7% and 95%, record within 2% of run 21.
- The top passes DRC (56 minutes), LVS, routing, equivalence, electrical (the slice inputs' 150 ps limit among them), hold at every corner and mode, bench, coverage, mutants (93.3% and 95%), faults and the die-area goal (206,559 um2 under 207,000).
- levels and the top's power failed because the two levels ran side by side: the top's check found no finished slice run, and its power counted each slice at 0 mW (14.3 mW in all, against 555.7 in run 28), so its IR figures of this run are void. ``tests/signoff.sh`` runs the slice first again. ``signoff run --only levels,power,ir`` after the slice's run gave levels PASS, 555.3 mW (541.0 mW in the slices) and IR 1.198% on VDD at u_slice_0 and 1.216% on VSS at u_slice_5 against 1.9%. ``scripts/ir_report.py`` stops on that partial run's report, which has no period_ns, so doc/ir_report.rst keeps run 28's tables (555.7 mW, 1.199% and 1.216%).
- Flat timing, run by hand with make flat-timing's inputs: func SS setup -16.0 ps (the gather above, 6 endpoints) and hold +5.3 ps, func FF +173.3 / +6.6 ps, shift SS +722.8 / +17.5 ps, shift FF +828.0 / +6.6 ps; 0 unannotated drivers with a load. Editing ``tests/signoff.sh`` while it ran made it skip its own flat-timing and scan-enable steps, which were then run by hand.
- Scan shift on the final netlists: slice 2 of 2 chains, top 9 of 9 (46,140 scan flops, 8 head registers, 584 clock gates with SE checked). Four-state passes. Vt share: slice 6.95%, top 8.27% SLVT.
- Scan enable budget: the top's tree brings scan_en and test_mode to every slice pin within 597.8 ps of the port (share 1,500 ps), 7,084 endpoints, worst slack 8,312.5 ps at the 10 ns shift period.
- Floorplan checks on the final layouts: the top passes; the slice fails only its utilisation rule (59.7% against 56 +- 3%, 55.3% after placement).

Timing by class, before and after
---------------------------------

Worst slack (ps) of each class, func mode, from ``scripts/timing_classes.tcl`` (``runs/timing_classes_before.tsv`` on run 28, ``runs/timing_classes_after.tsv`` on run 31):

.. list-table::
   :header-rows: 1

   * - Class, check
     - SS hier, run 28
     - SS flat, run 28
     - SS hier, run 31
     - SS flat, run 31
     - FF hier, run 28
     - FF flat, run 28
     - FF hier, run 31
     - FF flat, run 31
   * - into a slice, setup
     - +59.3
     - -44.3
     - +85.8
     - +90.0
     - +393.7
     - +322.5
     - +494.7
     - +501.9
   * - into a slice, hold
     - +118.3
     - +106.9
     - +83.6
     - +69.0
     - +32.4
     - +29.4
     - +13.9
     - +6.6
   * - out of a slice, setup
     - +299.1
     - +296.7
     - +322.4
     - +331.5
     - +570.5
     - +575.6
     - +597.5
     - +602.2
   * - out of a slice, hold
     - +12.8
     - -9.3
     - +10.5
     - +5.3
     - +12.3
     - -7.1
     - +12.5
     - +6.6
   * - slice to slice (scan), setup
     - +639.8
     - +666.0
     - +600.8
     - +666.9
     - +800.5
     - +816.3
     - +773.9
     - +816.8
   * - slice to slice (scan), hold
     - +237.1
     - +234.8
     - +219.5
     - +234.7
     - +110.1
     - +110.2
     - +99.5
     - +110.2
   * - top, setup
     - +10.7
     - +10.7
     - -16.0
     - -16.0
     - +182.7
     - +182.5
     - +169.1
     - +173.3
   * - top, hold
     - +14.2
     - +9.2
     - +14.4
     - +14.4
     - +1.7
     - -1.9
     - +6.7
     - +6.7
   * - inside a slice, setup
     - 
     - +6.7
     - 
     - +6.7
     - 
     - +318.2
     - 
     - +318.2
   * - inside a slice, hold
     - 
     - +30.7
     - 
     - +30.7
     - 
     - +12.4
     - 
     - +12.4

Inside a slice the hierarchical reading is the slice's own sign-off (setup +6.2, hold +7.6 ps). Run 31's two readings agree on setup within 9 ps in every class that crosses a slice edge (the hierarchical one on the safe side there), where run 28's differed by up to 104 ps. Hold is still read up to 7.3 ps too well at FF and 14.6 ps at SS in the hierarchical reading, on paths into the slices and out of them; flat timing passes them, and the cause (the lumped clock pin is one part) is not yet found.
