18 Top routed on the slice's tree-stage views
=============================================

The top from synthesis on the views of run 17's slice tree stage (commit 8780e14, ``make top-route``, 7 threads up to global routing beside the slice's run, 14 for detailed routing), then ``make top-final`` with run 17's routed slice merged into the GDS. It is the first top with a detailed route, a GDS and a sign-off run of its layout.

.. image:: img/qsc_top_route_18.png
   :width: 400

The routed top: eight slices in two rows around the spine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16 (flow, both corners in one session)
     - Run 18
   * - slices' clock, slow corner (target)
     - 405.2 to 421.3 ps (417.8)
     - 407.9 to 417.8 ps (412.9)
   * - late leaves moved, leaf delay cells
     - 20 behind 4 tap buffers, 413
     - 53 behind 7 tap buffers, 814
   * - hold after the tree's repair (buffer limit)
     - -42.3 ps, 5,651 buffers
     - -42.1 ps, 5,707 buffers
   * - repair after global routing
     - setup +1.1 ps; 2,805 hold buffers
     - setup +0.4 ps in the repair; 530 hold buffers, hold within 5 ps
   * - flow report after global routing
     - setup 0, hold 0, 45 slew misses
     - setup -130.3 ps (8 endpoints), hold 0, 63 slew misses
   * - global route
     - no overflow, 14.1% used
     - no overflow, 13.2% used
   * - standard cells after global route
     - 40,277
     - 40,244 (7,948 hold, 2,550 scan input, 2,133 clock)
   * - detailed route, 14 threads
     - stopped in its first pass
     - 68 min, 0 violations: 14,078, 2,300, 1,742, 53, 13, 11, 11, 0
   * - flow's final report
     - 
     - setup -111.5 ps (21 endpoints), 34 hold misses, 227 slew misses

Stage times: synthesis to placement 5 minutes, tree 17, global routing with repair 23, detailed routing 71, final report 4. Detailed routing took a fifth of run 14's time, on a placement at the same density; its first pass left 14,078 violations, against 16,071.

Setup after global routing failed on the link unit's gather of the slice queues into out_word, as in run 15: an OA211x2 drives 42 fF over a long wire into an OR5x1, 268 ps of slew and 153 ps of wire delay. The repair's own figure was +0.4 ps; the report after the hold repair's incremental routing read -130.3 ps.

Sign-off
--------

``signoff run signoff/qsc_top.toml -j 9`` on the routed top, with the routed slice's views (run 17):

- slack: setup -111.4 ps at SS in func mode (20 endpoints, the gather above); output setup -9.6 ps at scan_out[7]; hold -28.0 ps at SS, -21.5 at TT and -25.1 at FF, 578 endpoints at FF, all on slice outputs into top registers (u_slice_4/rsp_data[1] to u_return_path.g_slice[4].middle_data[1]). The flow repaired hold with the tree-stage views, whose outputs are slower: the trap that the ABSTRACT_SOURCE note of the flow's guide describes.
- electrical: 229 pins over the 320 ps slew limit at SS, the worst _27369_/B at 530 ps, on the same wires.
- equiv: 410 of 6,973 registers differ from the synthesized netlist (u_link_unit.g_slice[2].u_queue.g_entry[0].data[0] and more). The leaf balance had hung 41 leaves that lie below clock gates on the slices' trunk, so those registers lost their enable. top_clock_leaves.tcl now leaves such leaves in place (commit 2b58bb6), and the top was started again from its tree.
- structure: the [[allow]] entry for an unread test_mode matches no finding.

- gatesim: on the routed netlist 11 of the 12 bench runs fail (test=bist among them, and test=workload: a second fill request for a queue before its fill), where all 12 pass on the synthesized netlist. The registers that lost their gate take data they should hold.
- power and ir: not run, because the workload fails on the routed netlist.
- levels: the slice's own run (run 17) does not say PASS.
- record: runs/signoff.csv has no row for the top yet.

DRC, LVS, routing, grid, placement, crossings, clocks, constraints, corners, bench, coverage and mutants pass, 21 checks in all.

Flat timing
-----------

``make flat-timing`` in both modes at both corners, on both levels' sign-off netlists and parasitics (this run's top, run 17's slice), each corner in an sta session of its own:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - func, slow
     - -111.5 / -940.1
     - -55.4 / -10,579.7
   * - func, fast
     - +122.1 / 0
     - -41.4 / -16,375.9
   * - shift, slow
     - +684.9 / 0
     - -55.4 / -1,921.4
   * - shift, fast
     - +776.0 / 0
     - -41.4 / -4,898.6

The worst hold path runs from u_slice_0/u_pipeline.rsp_port[0] to u_return_path.g_slice[0].middle_data[38], the same class of path as sign-off's -28.0 ps at the top, and worse by the slice's own clock and wire. Every run fails, on these misses and on 3,169 drivers without parasitics: 3,146 outputs of the tree builder's dummy loads (clkload), which drive no net, 16 cfg_* input ports, and the 6 clock gates whose leaves had all moved to the trunk. The script counted a driver without load as unannotated. It now counts those apart and fails on the rest (commit 17473f9): func at the slow corner then reads 0 unannotated drivers and 3,169 without load, with the same slack, and the bad input of run 14 (the slice's SPEF given as the top's) still fails, on 12,112 unannotated drivers.

Scan shift on the final netlists (tests/scan_shift): slice 2 of 2 chains, top 9 of 9 chains (46,133 scan flops and 8 head registers). Shift mode forces the gates open, so this run does not see the equivalence fault.

Not done in this run: the top ECO (``make top-eco``, written for the hold and setup misses above) was started and stopped once the equivalence fault was found, since the layout has to be rebuilt from the tree. The hand-off views were not written for this layout.
