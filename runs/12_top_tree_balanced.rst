12 Top clock tree balanced, and link input registers
===================================================

The top was synthesized and placed again from the frozen RTL (commit 6b7efbd for the tree scripts), with the slice views of run 11, 8 threads. Clock arrivals below are at one corner a session, as sign-off reads them, with placement parasitics and clock wires estimated on M5 (``set_wire_rc -clock -layer M5``, the flow's setting). With the platform's clock estimate instead, every figure is 20 to 60 ps later and the spread wider.

We first tried the tree builder on run 10's placement in short sessions (4 minutes on 2 threads each):

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers, p10 / median / max (ps)
   * - without insertion delay, slices on the tree (run 10)
     - 400 / 505 / 555
   * - slices off the net before the tree, insertion delay on
     - 429 / 447 / 497

The second balances the clock gates' subtrees against the free registers, which the first left 100 ps apart. ``flow/top_pre_cts.tcl`` now takes the slices' clock pins off the net before the tree, ``CTS_ARGS`` drops ``-no_insertion_delay``, and the trunk hangs the slices on afterwards as before. SLICE_INSERTION_PS is 285 ps, the slice's clock latency in sign-off run 11.

Three trees were built with ``make top-cts``:

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers, p1 / mean / max, slow (ps)
     - Hold repair
     - Setup after repair (flow)
   * - 1, leaf balance with a cell for every 20 ps
     - 726 / 759 / 990 (platform clock estimate)
     - 5,500 buffers, stopped at -191.6 ps (scan_head_q[1])
     - -67.3 ps
   * - 2, late leaves moved to the trunk
     - 678 / 700 / 725
     - 5,519 buffers, stopped at -86.5 ps
     - -62.3 ps
   * - 3, as 2, with link input registers (6bc656e)
     - 675 / 702 / 725 (fast 406 / 429 / 453)
     - 5,652 buffers, -42.6 ps left (fill_in_data[8])
     - -67.2 ps (scan_out[0])

In the first tree the leaves reached over long wires came late: the scan head registers at the north edge 230 ps after the mean, seven leaves at the west end of the spine 110 to 140 ps after it, behind the long-wire buffers that the clock net repair adds after balancing. ``top_clock_leaves.tcl`` now moves each leaf more than 25 ps late onto the nearest point of the slices' trunk that is early enough, over buffers every 100 um, and then gives each leaf more than 20 ps early one delay cell for every 22 ps it lacks (15 leaves moved and 243 delay cells in tree 2, 20 and 426 in tree 3). The slices came in at 399 to 422 ps against a target of 417 ps.

With the tree balanced, sign-off-style timing of tree 2 at the slow corner left one design fault:

- u_link_unit.u_fill_buffer.g_entry[7].u_gate.u_icg/ENA, -73.0 ps. mem_rsp_valid (550 ps budget) crosses 82 ps of wire from the east edge and three gates to the fill buffer's clock gate enables, and a clock gate is clocked about 200 ps before the registers behind it. mem_req_credit into the message credit count missed by 43.1 ps the same way.

The link inputs are now registered before any logic (rtl/qsc_link_unit.sv, commit 6bc656e), so a credit counts and a fill is taken one cycle later. The top bench passed 16 of 16 and mutants and coverage passed at the top on that commit (``signoff run --only`` with lock, design, bench, mutants, coverage). Tree 3 then left scan_out[0] (-64.5 ps, a port buffer placed by its driver, 488 ps of wire to the north pin) and three paths within 2.5 ps at the slow corner, and hold misses of up to 41.3 ps on the new link input registers, whose inputs have a minimum delay of 0.

The flow times both corners in one session, and its hold figures on port registers differ from the one-corner figures (scan_head_q[2]: -86.5 ps in the flow, -48.1 ps slow and -23.5 ps fast alone). Hold repair stops at 12% buffers after the tree and goes on after global routing.
