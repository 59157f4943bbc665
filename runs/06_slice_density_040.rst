06 Slice placement at target density 0.40 (not adopted)
=======================================================

Commit 1593056 with ``make -f flow/flow.mk slice-place SLICE_VARIANT=spread PLACE_DENSITY=0.40 FLOW_CORES=6``, to test the fix proposed in run 04: spread the logic over the whole centre strip so that every macro has registers beside it.

The placer did spread the logic over the full length of the strip, as the picture of global placement shows. Timing got worse, because the pipeline in the middle of the strip is now far from the macros at both ends, not only from the northern ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - Density 0.60 (run 02)
     - Density 0.40
   * - WNS, slow, ideal clocks
     - +3.8 ps
     - -47.6 ps
   * - TNS
     - 0
     - -2,188 ps
   * - placed cells
     - 23,803
     - 24,557
   * - utilization
     - 55.1%
     - 55.5%

.. code-block:: text

   Startpoint: u_issue.read_bank$_SDFF_PN0_
   Endpoint: u_bank0.u_way0.u_sram
                                -47.6   slack (VIOLATED)
   Startpoint: u_bank1.u_tag.u_sram
   Endpoint: u_pipeline.u_word_q[44]$_DFF_P_
                                -44.9   slack (VIOLATED)

The slack lines are from an OpenSTA session on the variant's 3_place.odb with the slice SDC and placement parasitics.

.. image:: img/qsc_slice_spread_gp.png
   :width: 240

We keep 0.60. The two paths above are the address path from the issue stage to the southern macro and the read path from a tag macro to the pipeline, so a uniform spread trades the northern macros' clock lateness for longer data paths at both ends. The next attempt is the planned one, the pipeline held at mid height by a guide that the placer honours without a hard region (which diverged in run 02), together with a clock buffer for each northern macro balanced to the registers.
