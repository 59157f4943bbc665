09 Slice ECO on the routed database
===================================

``make slice-eco`` (commit d7aa8bd, 8 threads) copies the routed slice of run 08 with its SDC and SPEF into the variant ``eco``, runs ``flow/slice_eco.tcl`` and then the flow's final report and GDS steps. The script reads the extracted parasitics at both corners, edits, legalises, removes the wires of every net on a moved or changed cell, and routes those nets again.

Edits and the flow's own timing (flow SDC with the test pins free, both corners loaded, extracted parasitics before the edits):

.. list-table::
   :header-rows: 1

   * - Edit
     - Result
   * - a BUFx12f beside the leaf buffer for each of the ten memory clock pins
     - the long wires to the memories leave the register leaves
   * - repair_design
     - one net buffered (the 27 pins over 320 ps)
   * - repair_timing -setup, sizing and threshold only, 5 ps margin
     - 154 cells resized (127 threshold swaps), WNS -40.5 to +5.2 ps, TNS -263 to 0
   * - repair_timing -hold, 5 ps margin
     - no hold violation (worst +9.9 ps)

A first round without the memory buffers and the margin reached +0.06 ps and was stopped before routing, since a margin that thin would not survive extraction.

The edits touched 501 nets and 490 wires were removed, which was too many: a threshold swap keeps the cell's footprint and pins, so its nets did not need routing again. Detailed routing of those nets went through 2,376, 495, 475, 1 and 0 violations in about 1 h 35 min, the first pass alone scanning the whole slice for half an hour. The next ECO should remove only the wires of moved or resized cells.

After routing, the flow's final report (both corners loaded, flow SDC) gives WNS -2.86 ps and TNS -11.4 ps, against +5.2 ps before routing: the rerouted nets lost about 8 ps. Its drop estimate is unchanged at 0.78% (flow activity). The sign-off run of the ECO variant is run 11.
