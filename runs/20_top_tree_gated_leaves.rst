20 Top tree rebuilt with gated leaves in place
==============================================

Run 18's placement, with the tree step run again after the leaf balance was fixed (commit 2b58bb6), then global routing with repair (7 threads). Leaves below a clock gate now stay below it.

::

   top_clock_leaves: leaf clknet_3_5_0_u_link_unit.g_slice\[2\].u_queue.g_entry\[0\].gated_clk is 30.2 ps late and lies below a clock gate, so it stays
   top_clock_leaves: 12 late leaves moved to the trunk behind 5 tap buffers, 0 idle buffers removed

.. list-table::
   :header-rows: 1

   * - Figure (flow, both corners in one session)
     - Run 18
     - Run 20
   * - late leaves moved; gated leaves left
     - 53 behind 7 tap buffers; none
     - 12 behind 5 tap buffers; 41
   * - leaf delay cells
     - 814
     - 388
   * - slices' clock, slow corner (target)
     - 407.9 to 417.8 ps (412.9)
     - 406.3 to 417.8 ps (418.7)
   * - hold buffers after the tree (limit)
     - 5,707
     - 5,620
   * - hold buffers after global routing, hold after
     - 530, within 5 ps
     - 1,977, within 5 ps
   * - flow report after global routing
     - setup -130.3 ps (8 endpoints), 63 slew misses
     - setup -6.2 ps (2 endpoints), 45 slew misses
   * - global route
     - no overflow, 13.2% used
     - no overflow, 13.1% used
   * - standard cells after global routing
     - 40,244
     - 39,168 (7,597 hold, 2,282 scan input, 1,670 clock)

The tree's own stage took 26 minutes beside the sign-off runs. Detailed routing was not started: it takes about 70 minutes on 14 threads (run 18) and would not have ended before the stop. The flow still times the slices with their tree-stage views, so the hold misses on slice outputs that sign-off found in run 18 are expected here too, for the top's ECO.
