17 Slice rebuilt from a clean checkout
======================================

The build folder was empty, so the slice was built again from synthesis with the committed scripts (``make slice-final``, 8 threads). The routed slice of runs 08 to 13 came from the tree of commit 2672482 and from scripts changed since, so this was the first run of the present slice scripts from end to end.

.. image:: img/qsc_slice_route_17.png
   :width: 200

The routed slice (scripts of commit 7800bcf).

Clock tree
----------

The tree step stopped on the committed scripts, and again with the memory clock buffers of run 09 added to it:

::

   [INFO RSZ-0046] Found 5067 endpoints with hold violations.
   final |  0 | 5431 | 0 | +4.0% | -5.878 | -5.878 | u_writeback.entry_q[171]$_DFF_P_/SI
   [ERROR RSZ-0060] Max buffer count reached.

One scan input stayed at -5.9 ps while the repair added buffers for the margin elsewhere until it reached its limit. Its driver also feeds logic, as at the top (run 12). ``post_cts.tcl`` now does what the top's tree step does: SI setup is left to sign-off in the flow, since shift runs at 10 ns, and each scan input with a failing hold check whose net has other loads gets a buffer of its own (1,754) before hold repair. The memory clock buffers of the ECO of run 09 are placed in the same step, one beside each memory's leaf buffer, so that the repairs see them. Hold then met the 15 ps margin with 5,689 buffers, and the worst hold before repair went from -93.1 to -52.9 ps. A 5 ps setup margin was tried as well and changed nothing in the hold repair, so it was dropped.

A stamp fault sent the routed slice back to its tree once: SETUP_SLACK_MARGIN, which no configuration sets now, had another default in ORFS's finishing step than in its routing step. It left the tree stage's stamp (commit 98513c2) and the routed database was kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08 (tree of 2672482)
     - Run 17
   * - hold repair after the tree
     - 7,300 buffers in all
     - 5,689 and 1,754 scan-input buffers, within 15 ps
   * - global route
     - no overflow, 20.5% used; setup -4.3 ps
     - no overflow, 20.6% used; setup -0.31 ps, 258 more hold buffers
   * - detailed route (8 threads)
     - about 2 h 20 min; 10,532, 1,518, 1,126, 15, 1, 0
     - 67 min; 11,505, 1,439, 982, ..., 38, 14, 14, 0
   * - standard cells after global route (no taps or fill)
     - 32,476 placed after routing
     - 32,630 (6,073 hold, 1,754 scan input, 847 clock, 10 memory clock)
   * - utilization (cells and macros)
     - 59.4%
     - 60%

Sign-off
--------

``signoff run signoff/qsc_slice.toml -j 6`` on the routed database: SIGNOFF FAIL, 25 checks passed (among them routing, DRC, LVS, equivalence, crossings, clocks, electrical, gatesim 24 of 24 with the bench's test=bist run, coverage and mutants) and three failed:

- slack: setup -17.1 ps at SS in func mode, u_issue.read_bank to u_bank0.u_way3.u_sram/addr_in[1], a chain of RVT cells. Hold +5.4 ps at FF. Shift mode meets both.
- ir: VSS drop 0.430% (3.01 mV) at memory_clock_u_bank0.u_tag.u_sram7215 against the slice's 0.4%. Three memories hang on one leaf (clknet_leaf_18), so their three BUFx12f clock buffers stand on that leaf's BUFx24 and switch every cycle, about 20 uW each.
- record: follows from the two above.

ECO
---

``flow/slice_eco.tcl`` (``make slice-eco``) now takes eco round 2's generic steps and no named cells: setup by sizing and threshold with a 10 ps margin, hold within 5 ps, no buffer removal or pin swap (RSZ-0074 stopped the first attempt, as in run 13), unchanged cells locked while the legaliser runs. It also moves each memory clock buffer halfway towards its memory's clock pin. On this layout the repair met setup with 68 resized cells (48 threshold swaps) and found no hold miss. Its detailed routing then stopped on a pin without access point:

::

   [ERROR DRT-1231] Pin u_input.entry_q\[663\]$_DFF_P_/SE does not have access point

The script then also routed again the nets of every cell within a micron of a changed one (1,598 nets). Its routing went from 5,380 violations to 748 and stopped again on the same pin, so the access was lost to the moved buffer itself, not to a neighbour's wire. A third attempt, with two sites kept clear on each side of the moved buffers while the legaliser runs, stopped on the same pin in its first pass (621 violations). The pin's access is lost to something the script has not yet found: the next try should look at the cells around u_input.entry_q[663] in the ECO's placement, or destroy every signal wire and keep the guides, as the flow's guide reports for such a stop. The slice's setup and IR misses stay open.
