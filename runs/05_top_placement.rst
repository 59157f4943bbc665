05 Top placement on the slice view with its tree
================================================

``make top-place`` with the slice views of run 04 (LEF, slow and fast Liberty written one corner a session from 4_cts, with no driving cell on the ports), then the flow's own timing report (top-timing: slow corner alone, func mode with test_mode and scan_en held at 0, ideal top clocks, the slice by its Liberty).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - func WNS / TNS, slow
     - Result
   * - top-1
     - slice view with its tree, chains split by clock, a scan_en buffer tree
     - -84.0 / -111.1 ps
     - timing-driven global placement removed the scan_en tree (it starts with remove_buffers)
   * - top-2
     - scan_en tree kept with dont_touch
     - 
     - stopped in global placement (RSZ-3006 on a dont-touch load pin)
   * - top-3
     - timing and routability modes off, setup repair after placement
     - 
     - stopped: with the mode pins free, repair chased 3,913 scan_en endpoints
   * - top-4
     - the repair hook holds test_mode and scan_en at 0, as sign-off's func mode does
     - -23.2 / -23.2 ps, hold +39.5 ps
     - kept

Top-4 has 26,719 standard cells (4,487 um2) at 84% utilization of the core with the slices, 11.4 minutes of placement and 1.40 GB peak.

.. code-block:: text

   scan_in[7] -> u_slice_7/scan_in[0]     -23.2 ps  (arrival 858 ps, required 834 ps)
   u_link_unit registers                  +32 to +40 ps (next 19 endpoints)
   clk_cfg worst                          +212 ps
   reset paths                            +715 ps

The one failing functional endpoint is a test input that crosses from the north-centre pins to the far south-east slice, about 340 um, buffered only for slew. It needs repeaters timed for it, or a register at the spine.

The flow's own report, which leaves the mode pins free, shows -522 ps, all on scan_en. The slice view wants scan_en at its pin 507 ps after the clock edge (241 ps of the slice's tree and 222 ps of setup), while the port's budget is 450 ps and the buffer tree from the north centre takes about 580 ps. Neither sign-off mode times scan_en (func holds it at 0, shift at 1), but a shift-to-capture budget for it must be agreed between the two levels.

The top's chains now keep to one clock: chains 0 to 7 run through their slice and then 846 or 847 of the top's clk_core flip-flops, and chain 8 holds the 92 clk_cfg flip-flops. The chain check passes, and failed as it should (9 failed) on run 03's database, whose chain 8 mixed clocks.

.. image:: img/qsc_top_place.png
   :width: 320

Open after this run:

- The figure is before the top's clock tree, with ideal top registers against a slice view that carries 241 ps of its own tree. Paths across the slice pins will move once the top's tree is balanced to the views.
- The top's logic still gathers at the middle of the spine, away from the west ports and the east link edge.
