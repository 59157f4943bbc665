07 Top clock tree
=================

The top's tree was tried on the placed top (head registers and stitch fix in, slice views from the slice's own tree, run 04) in short sessions that build the tree, legalise and report the clock arrivals at the slow corner with placement parasitics. Each took about four minutes on two threads. The scripts for the trials were not kept; the one that was chosen is ``flow/top_clock_trunk.tcl``, run by ``make top-cts``.

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers, p10 / median / max (ps)
     - Slice clock pins (ps)
   * - stock (slices by their insertion delay)
     - 839 / 909 / 966
     - 415 to 451
   * - stock, clock wires estimated on M5
     - 788 / 821 / 868
     - 332 to 351
   * - without insertion delay
     - 471 / 572 / 613
     - 459 to 499
   * - without insertion delay, M5
     - 409 / 514 / 567
     - 409 to 428
   * - without insertion delay, M5, slices on their own trunk, balanced
     - 666 / 771 / 824
     - 405 to 419

The tree builder balances every register against the slice view's longest clock path (428 ps, the slice's late northern macros) and so puts the whole register tree about 480 ps after the slice pins, 150 ps later than the slices' own registers. It also hangs the 104 clock gates on the slices' early tree, and their enables missed setup by up to 257 ps after the tree in the first full run (``4_1_cts``, worst u_link_unit.u_fill_buffer.g_entry[3].u_gate.u_icg/ENA). Without the insertion delay the gates are balanced with the registers, but the slices then sit at the register level, so the slices' registers come about 330 ps late.

The chosen tree is built without the insertion delay and the slices move to a trunk of their own: BUFx16f buffers every 100 um from the north clock pin down the centre channel and along the spine to each slice pin. The trunk alone brings the slices in at 306 to 420 ps, so delay cells go in front of the early slices, and in front of the register tree's root until the register mean (753 ps) lies the slices' own mean latency (330 ps, run 04) after the latest slice pin. That is a long tree, but it is balanced where the levels meet. A trunk fast enough to keep the registers near 500 ps would need the slices clocked about 170 ps after the clock pin, which 300 to 420 um of wire from the north edge does not allow.

Hold margins on the paths between the top's registers and the slices rest on the slice's own latency staying near 330 ps. The final slice views must be checked against it.

Not run here: repair, routing and sign-off timing of this tree.
