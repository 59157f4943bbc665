28 Second rebuild; slice signed off again
=========================================

The machine was replaced again and the build folder was empty. Both levels were built from a clean checkout of commit ff94d8f, with the same thread counts as run 27 (slice 8; top 7 to global routing, 14 for detailed routing and its ECOs): ``make slice-final``, ``make slice-views``, ``make slice-eco-vt``, the result views (``make slice-views slice-sdc SLICE_VARIANT=eco_vt``), and beside it ``make top-route``, ``make top-final`` and ``make top-eco-flat-vt``. This machine is faster: the slice took 70 minutes to its base GDS (run 27: 2 h 4 min) and 2 h 6 min to its result views (3 h 48 min).

Every figure read repeats runs 21 to 23 and 27:

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier run
     - Rebuild
   * - slice, setup after global route
     - -0.31 ps (runs 17, 27)
     - -0.31 ps
   * - slice, detailed route violations a pass
     - 11,505, 1,439, 982, 38, 14, 14, 0 (run 27)
     - the same
   * - slice, final report: base, ECO, threshold round
     - -17.11, -2.00, +6.19 ps, 5 swaps (run 27)
     - -17.11, -2.00, +6.19 ps, 5 swaps, every wire kept
   * - slice layout picture
     - ``runs/img/qsc_slice_route_21.png``
     - the same file, byte for byte, so no new picture is committed
   * - top, global route
     - setup +0.26 ps (runs 22, 27)
     - +0.26 ps
   * - top, detailed route violations a pass
     - 14,083, 2,570, 1,917, 81, 27, 27, 1, 1, 0 (run 22)
     - the same (66 minutes)
   * - top, final report (base)
     - not recorded in run 22
     - setup -21.00 ps, TNS -37.5 ps (the ECO mends it)
   * - top ECO: slew, setup, hold found
     - 137, 12 and 1,634 endpoints (run 23)
     - 137, 12 and 1,634; first three router passes 14,831, 2,491, 1,918 (run 23: the same)

Bench on the synthesized netlists
---------------------------------

Before the layouts were done, ``signoff run --only gatesim`` ran on each level's synthesized netlist (commit ff94d8f, the one-macro fault matched in parts since commit f25130e). Its final-netlist item failed, since no layout existed yet, and every synthesized-netlist item passed: slice 12 of 12 in 494 s, top 12 of 12 in 433 s, ``synth/test=bist`` among them at both levels. test=bist expects the BIST to report the injected fault (BIST_STATUS 00000106), so a pass shows that the fault reached a flattened macro.

Slice sign-off
--------------

``signoff run signoff/qsc_slice.toml -j 4`` on the rebuilt result (commit ff94d8f), beside the top's ECO:

::

   FAIL  gatesim      24 of 25 items passed, 2915 s
           fail pending/*: nothing fails under the pending row qsc_slice:gatesim: remove the row
   SIGNOFF FAIL qsc_slice (not signed off): 27 passed; failed: gatesim; ...

Every bench run passed on both netlists, test=bist among them; the check failed only on the pending row that no miss stood under. With the row removed (commit b6227ca), the whole run again:

::

   PASS  ir           2 of 2 items passed, 2609 s
   PASS  gatesim      24 of 24 items passed, 2818 s
   PASS  drc          3 of 3 items passed, 2958 s
   PASS  mutants      2 of 2 items passed, 3021 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS qsc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup +6.19 ps at SS, hold +7.6 ps, 67.6 mW on the workload window (58.5 mW of it in the macros), IR drop 0.363% on VDD and 0.367% on VSS against 0.4%, 100% of pins annotated, DRC, LVS and routing pass, mutants 96.7% of all and 95% of control (survivors #11 and #105, as in runs 26 and 27). The record check compares with run 21's row of ``runs/signoff.csv`` and passes; the row was not written again. Scan shift on the result's netlist (``tests/scan_shift/run.sh slice``): 2 of 2 chains, 4,896 scan flops, 60 clock gates with SE checked.

Top sign-off
------------

The top's threshold round and grid (``make top-eco-vt``) repeat run 24: 4 threshold swaps, every wire kept, the flow's final report at +10.74 ps; the top's layout picture is ``runs/img/qsc_top_route_24.png``, byte for byte. ``make top-bumps`` wrote ``signoff/qsc_top_bumps.toml`` again with no change. ``signoff run signoff/qsc_top.toml -j 12`` (commit b6227ca), with the slice's result of this run as its hardened block and the flat-timing ECO running at low priority beside it:

::

   PASS  slack        30 of 30 items passed, 149 s
   PASS  gatesim      24 of 24 items passed, 1592 s
   PASS  ir           2 of 2 items passed, 1627 s
   PASS  mutants      2 of 2 items passed, 2236 s
   PASS  drc          3 of 3 items passed, 3101 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS qsc_top: 31 passed; not applicable: frozen, antenna, rebuilt

Setup +10.7 ps at SS, hold +1.7 ps, 555.7 mW, IR drop 1.20% on VDD (u_slice_0) and 1.22% on VSS (u_slice_3) against 1.9%, gatesim 24 of 24 with the bench of runs 26 and 28 (test=bist with the one-macro fault on both netlists), mutants 93.3% of all and 95% of control. The record check compares with run 24's row and passes; the row was not written again. Against run 24 the run has one check more (faults, whose [[fault]] entries now apply). The whole run took 52 minutes, the DRC deck 51 of them.

Standard cells without taps and fill, counted in the two results' databases: slice 32,630, top 41,678 (runs 21 and 24: the same).

Scan shift on the final netlists (``tests/scan_shift/run.sh top``, the top's threshold round with the slice's result): 9 of 9 chains, 46,133 scan flops, 8 head registers, 584 clock gates with SE checked.

Flat timing
-----------

``make flat-timing`` in both modes at both corners, on the two sign-off runs' netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func, SS
     - -44.3 ps (TNS -588.3 ps)
     - -9.3 ps
   * - func, FF
     - +182.5 ps
     - -7.1 ps (TNS -50.0 ps)
   * - shift, SS
     - +719.3 ps
     - -9.3 ps
   * - shift, FF
     - +818.5 ps
     - -7.1 ps (TNS -35.4 ps)

0 drivers without parasitics (3,176 more without a load). Func mode repeats run 24's flat figures. Shift mode had not been run on run 24's layout; it shows the same hold misses (slice outputs into the top's registers), since a shift-mode SDC times the same capture edges on those paths.

Not run
-------

The flat-timing ECO (``make top-eco-flat``) started after the threshold round, at low priority beside the sign-off; it was stopped in its detailed routing's second pass, so that the session's work could land between runs (first pass 14,804 violations; run 25: 75 minutes to 0 violations). Its threshold round (``make top-eco-flat-vt``) and flat timing on its layout were not run in this session.
