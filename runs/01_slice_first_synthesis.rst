01 First synthesis of the slice
===============================

Commit de720c1, ``make slice-synth`` (ORFS, CORNER WC, LVT RVT SLVT, DFFHQx4 barred, empty adder map).

.. code-block:: text

   23113 1.01E+04 cells
    4896 1.43E+03   DFFHQNx1_ASAP7_75t_L
      60   15.746   ICGx1_ASAP7_75t_R
      10  6879.71   fakeram_256x64
   Chip area for module '\qsc_slice': 10085.516660

The write-back buffer depth is the slice's sizing parameter. We synthesized the slice at four depths with one plain Yosys script (ASAP7 RVT, generic mapping, so the counts run about 23% below ORFS's) to find the cost of an entry.

.. list-table::
   :header-rows: 1

   * - WB_DEPTH
     - cells (plain script)
     - change
   * - 8
     - 15,605
     - 
   * - 16
     - 17,794
     - +2,189
   * - 24
     - 19,783
     - +1,989
   * - 32
     - 21,628
     - +1,845

Eight entries cost about 2,000 cells in that script, about 2,600 in ORFS's. The figure that decides is the placed count after repair (run 02: 23,803 cells at depth 16 after placement repair). The clock tree and hold repair on the 740 macro inputs are still to come and will add roughly 1,000 to 3,000 cells, which puts depth 16 at about 25,000 to 27,000, nearest the planned 26,000. Depth 24 would land near 28,500. We keep WB_DEPTH at 16, and the first routed slice will confirm the count (DR-12).

Not run: any timing at this stage.
