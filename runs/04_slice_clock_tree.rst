04 Slice clock tree
===================

``make slice-cts``, then the slice views one corner a session and the flow's timing report (func mode, test_mode and scan_en held at 0, clocks propagated, placement parasitics), 8 threads, 12.4 minutes, 1.32 GB peak. The SDC is read again after the tree with ::clock_tree_built 1 so that port budgets count from the mean register arrival.

The ten macro clock pins are taken off the clock net before the tree and hung on ungated register leaves after it (DR-12), so the tree builder no longer makes a separate macro tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - After placement (run 02)
     - After the tree
   * - cells without taps
     - 23,803
     - 31,936
   * - utilization (cells and macros)
     - 55.1%
     - 58.8%
   * - WNS / TNS setup, slow
     - +3.8 / 0 ps
     - -2.0 / -2.5 ps
   * - hold, fast corner alone
     - 
     - +2.2 ps
   * - register insertion delay, slow (fast)
     - 
     - 284 to 385 ps (174 to 252 ps)
   * - skew, registers / with macros
     - 
     - 101 / 232 ps

After the tree 106 endpoints missed setup, the worst by 153 ps on the clock gates' enable pins, and repair cleared them. Detailed placement then left -2.0 ps at u_bank0.u_way3 addr_in[4]. Hold repair met every endpoint at the fast corner, but at a price: buffers rose from 2,428 to 10,299, so about 7,300 cells are hold buffers.

The cause is in the picture. The placer packs the logic to its target density of 0.60 next to the ports on the south edge and leaves the north third of the centre strip empty, because the strip is only about 35% full on average. Way 2 and way 3 of each bank stand at the north end with no ungated register near them, so their clock pins hang on leaves 36 to 109 um away and are clocked up to 515 ps at the slow corner, 130 ps after the latest register. Their inputs then need long hold chains. The same placement makes the way-read buses from those macros the longest wires.

.. image:: img/qsc_slice_cts.png
   :width: 240

The fix for the next run is a target density just above the strip's average (0.40), so the logic spreads over the whole length of the columns and every macro has registers beside it, and, if the late macros remain, a clock buffer of their own balanced to the registers.

WB_DEPTH stays at 16 until that run. The placed count after repair, the figure that decides the depth, is 31,936 here, and about 7,300 of it comes from the late macro clocks. If the count is still above 27,300 (half an eight-entry step above 26,000) once they are fixed, the depth goes to 8.

Not run: routing, and hold with routed parasitics.
