16 Top at density 0.60 with the trunk's tap buffers
===================================================

The top from synthesis at the platform's density of 0.60 again (commit 76f7c91), with run 15's tap buffers on the slices' trunk (928974b) and its global-route adjustments (0.50 on M2, 0.35 on M3), variant ``d60``, 7 threads up to global routing.

.. image:: img/qsc_top_spine_grt_d60.png
   :width: 600

The spine after global routing: the cells packed in its centre as in run 14.

.. list-table::
   :header-rows: 1

   * - Stage (flow, both corners in one session)
     - Run 14 (0.60, leaves on the trunk)
     - Run 16 (0.60, tap buffers)
   * - late leaves moved, leaf delay cells
     - 20, 426
     - 20 behind 4 tap buffers, 413
   * - slices' clock, slow corner (target)
     - 399 to 422 ps (417)
     - 405.2 to 421.3 ps (417.8)
   * - hold after the tree's repair (buffer limit)
     - -42.6 ps, 5,652 buffers
     - -42.3 ps, 5,651 buffers
   * - setup after global routing and repair
     - +0.44 ps
     - +1.1 ps, 0 endpoints
   * - hold before the repair after global routing
     - -48.2 ps
     - -44.9 ps, TNS -10,732 ps
   * - hold buffers added there, hold after
     - 2,020, within the 5 ps margin
     - 2,805, within the 5 ps margin (+5.0 ps)
   * - flow report after global routing
     - setup 0, hold 0, 24 slew misses
     - setup 0, hold 0, 45 slew misses
   * - global route
     - no overflow, 12.4% used
     - no overflow, 14.1% used
   * - standard cells
     - 39,371
     - 40,277 (8,456 hold, 2,289 scan input, 1,729 clock)

With only 20 leaves to move at this density the tap buffers change little here; at 0.40 they took the hold repair after global routing from 6,564 buffers to 3,846 (run 15). Stage times: synthesis to placement 15 minutes, tree 30, global routing with repair 47.

The router's first pass started at 7 threads and was stopped within two minutes, together with run 15's routing of the 0.40 variant (third pass, 2,027 violations after the second), so that this run could take 14 threads (commit 16bb8c7). Detailed routing was running when this record was written.
