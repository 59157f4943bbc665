08 Slice routing and first sign-off
===================================

The slice of run 04 (placement at density 0.60, tree from commit 2672482) was routed with the stock global-route settings and repair, 8 threads, then finished and streamed (``make slice-final``, commit d37fb28 for the routing settings). The stitch and swap scripts changed after the run had started (commits 28b696c and 24d1b7e), so the database predates them; the finishing steps were run on it without rebuilding (ORFS ``do-finish`` and ``do-gds``). The change they would make to the slice is two unused tie cells fewer.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - global route and repair
     - no overflow (20.5% of M2 to M6 used), setup -4.3 ps, hold within margin but for -4.6 ps at u_bank1.u_way3 addr_in[3] (15 ps margin)
     - 13.8 min
   * - detailed route
     - 10,532 violations after the first pass, 1,518, 1,126, 15, 1, 0
     - about 2 h 20 min, 16.6 GB
   * - final report (flow, both corners loaded)
     - WNS -40.5 ps, TNS -263 ps; IR drop 0.78% at the slow corner with the flow's own activity
     - 3 min

Detailed routing was the slowest step by far. Most of the first pass's violations were end-of-line keep-out and shorts on M2 and M3, in the south two thirds of the centre strip where the placer had packed the logic (run 04). The north third is nearly empty. Spreading the logic, which run 06 tried at density 0.40, would also shorten this step.

Sign-off (``signoff run signoff/qsc_slice.toml``, 6 cores, 45 minutes) on this database: 22 checks pass, among them placement, grid, routing (0 violations), DRC (0), LVS, equivalence, the RTL proof, crossings, constraints, exceptions, bench, coverage (100% of lines and branches) and mutants (26 of 30, 18 of 20). It fails on:

- slack: setup -40.5 ps at SS, u_issue.read_bank to u_bank1.u_way3.u_sram/addr_in[1], 23 endpoints. The path passes four hold buffers that the fast corner asked for, because the memory's clock arrives through 110 ps of wire from its leaf (clock slew 274 ps at the pin).
- electrical: 27 pins over the 320 ps slew limit, one net.
- clocks: clock slew 73.4 ps at typical against 60 on seven registers of leaf clknet_leaf_27, which also carries a memory clock pin.
- ir: 0.456% (3.19 mV) at clkbuf_3_5__f_clk_core_regs against the slice's 0.4%, fed over the 40 M6 pin shapes of each rail, 67.5 mW.
- gatesim: 0 of 24. Every run stopped at the first clock edge on the RTL check at qsc_crossbar.sv:73, from random starts: the checks fired before the reset synchroniser had acted (fixed in d7aa8bd).
- record: no row in runs/signoff.csv yet.

Figures: die 94.608 x 220.32 um (20,844 um2), core 90.288 x 216.0 um (19,502 um2), utilization 59.4%, 21,373 logic cells (32,476 placed with taps and buffers), register clock latency 285 ps at SS (the top's clock assumed 330, run 07), clock skew 52 ps, port skew 29.7 ps, hold +3.7 ps at FF, power 67.5 mW (macros 58.5 mW).

.. image:: img/qsc_slice_route.png
   :width: 120

The slack, slew and clock-slew misses go to the ECO stage (``make slice-eco``, run 09). The IR miss needs a denser slice grid, which means a new floorplan. It stays open.
