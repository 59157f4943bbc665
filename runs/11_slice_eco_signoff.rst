11 Slice sign-off after the ECO
===============================

``signoff run signoff/qsc_slice.toml --record`` on the ECO variant of run 09 (commit 00dda78 for the configuration, 8 cores, 40 minutes). Every check that failed in run 08 for a reason of the design now passes but two, which stay open:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 08
     - Run 11
   * - slack
     - setup -40.5 ps (23 endpoints), hold +3.7 ps
     - setup -2.9 ps (7 endpoints, u_bank1.u_tag.u_sram/rd_out[5] to u_pipeline.u_word_q[9]), hold +1.2 ps
   * - electrical
     - 27 pins over 320 ps
     - passes
   * - clocks
     - clock slew 73.4 ps at typical
     - passes
   * - ir
     - 0.456%
     - 0.456% (3.19 mV, 67.6 mW)
   * - gatesim
     - 0 of 24 (RTL checks before reset)
     - 24 of 24, test=bist among them, on the synthesized and the ECO netlist
   * - routing, drc, lvs
     - pass
     - pass (0 router violations, 0 DRC)

The run also failed four checks on pending rows under which nothing failed any more (gatesim, clocks, electrical, record); those rows are gone. The remaining setup miss comes from the memory clock buffers of run 09, which delay each memory's clock and with it its read data by about 20 ps: the next ECO round should size the read paths with margin, and remove only the wires of moved or resized cells so that its routing is short. The IR miss needs a new slice floorplan.

Figures: die 94.608 x 220.32 um (20,844 um2), core 90.288 x 216.0 um (19,502 um2), utilization 59.4%, cell area 4,494 um2, wire 228,520 um, 21,456 timed endpoints. The figures are in runs/signoff.csv.

Not run: flat timing with the top, which is not routed.
