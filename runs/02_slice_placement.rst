02 Slice placement
==================

Commit 56f4824, ``make slice-place`` then ``make slice-checks``, 8 threads, 16.1 minutes, 1.24 GB peak.

The outline came from run 01: 3,206 um2 of cells times 1.20, plus 7,022 um2 of macros, over 0.56 gives a core of 90.29 x 216.00 um. After placement the utilization is 55.1%.

.. code-block:: text

   slice_outline: cells 3205.8 um2 x 1.20 + memories 7022.4 um2 over 0.56 -> core 90.29 x 216.00 um
   Design area 10745 um^2 55% utilization.
   Startpoint: u_pipeline.rc_set[3]$_DFF_P_
   Endpoint: u_pipeline.u_word_q[29]$_DFF_P_
                                  3.8   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - After global placement
     - After detailed placement
   * - WNS (SS, ideal clocks)
     - -0.15 ps
     - +3.8 ps
   * - TNS
     - -0.15 ps
     - 0
   * - placed cells
     - 
     - 23,803 (26,205 with taps)
   * - SLVT share
     - 
     - 7.1% (LVT 32.3%, RVT 60.6%)
   * - scan
     - 
     - two chains of 2,448 flip-flops

The slack lines are from a separate OpenSTA session on 3_place.odb (slow libraries, the slice SDC, placement parasitics). The global-placement figures are the flow's own report.

The floorplan, flow and Vt checks passed (0 failed). Each was also run once on a bad input and failed as it should: a settings copy with MAX_ROUTING_LAYER M7, a database with the bank 0 tag macro turned to R0, an SDC naming a port that does not exist, and a Vt limit of 0%. On its first run the flow check found cells added by placement without a supply connection, and a hook now connects them after each placement step.

.. image:: img/qsc_slice_place.png
   :width: 240

Open after this run:

- The logic gathers toward the spine edge, where the ports are, and leaves the north third of the centre strip nearly empty. A placement region that held the counter pipeline at mid height, as planned, made global placement diverge (GPL-0305), so it was dropped. The way-read buses from the northern macros are the longest wires. Routing will show whether the dense south half congests.
- Hold, the clock tree and routing were not run.
- A first run hung in pdngen because the grid script called pdngen a second time. Fixed before this run.
