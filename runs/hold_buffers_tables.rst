.. This file is written by scripts/hold_buffers.tcl, one table for each level. Edits here are lost.

.. table qsc_slice

.. list-table:: qsc_slice, run 28, eco_vt/6_final.odb, FF, func mode (times in ps, means over endpoints)
   :header-rows: 1

   * - Endpoint class
     - Hold buffers
     - Scan-input buffers
     - Endpoints
     - Launch clock
     - Capture clock
     - Hold time
     - Buffer delay
     - Slack
     - Slack without buffers
     - Worst without buffers
     - Endpoints failing without buffers
   * - memory inputs, u_way0 row (y 2.2 um)
     - 111
     - 0
     - 40
     - 164.7
     - 211.7
     - 50.0
     - 37.5
     - +34.4
     - -3.1
     - -19.6
     - 21
   * - memory inputs, u_way1 row (y 45.4 um)
     - 171
     - 0
     - 85
     - 164.1
     - 211.9
     - 50.0
     - 58.6
     - +45.8
     - -12.8
     - -46.1
     - 73
   * - memory inputs, u_tag row (y 88.6 um)
     - 298
     - 0
     - 70
     - 166.3
     - 218.6
     - 50.0
     - 64.9
     - +29.7
     - -35.2
     - -55.0
     - 66
   * - memory inputs, u_way2 row (y 131.8 um)
     - 54
     - 0
     - 25
     - 166.3
     - 234.8
     - 50.0
     - 64.5
     - +55.2
     - -9.4
     - -49.1
     - 20
   * - memory inputs, u_way3 row (y 175.0 um)
     - 55
     - 0
     - 47
     - 165.0
     - 252.9
     - 50.0
     - 84.3
     - +75.5
     - -8.8
     - -43.1
     - 36
   * - scan inputs (SI)
     - 4,965
     - 1,754
     - 3,808
     - 162.9
     - 191.2
     - 6.0
     - 23.5
     - +24.7
     - +1.2
     - -30.4
     - 1,348
   * - link inputs (lnk_credit, fill_valid, fill_data)
     - 193
     - 0
     - 79
     - 164.8
     - 191.0
     - 4.2
     - 37.3
     - +23.0
     - -14.3
     - -29.7
     - 74
   * - others
     - 226
     - 0
     - 139 (3 untimed)
     - 165.2
     - 194.2
     - 5.0
     - 27.2
     - +26.8
     - -0.4
     - -30.4
     - 66
   * - all
     - 6,073
     - 1,754
     - 4,293 (3 untimed)
     - 163.2
     - 193.3
     - 8.7
     - 26.2
     - +26.0
     - -0.2
     - -55.0
     - 1,704

7,827 buffers in 32,630 standard cells, worst hold slack of the level +7.6 ps.

.. end qsc_slice

.. table qsc_top

.. list-table:: qsc_top, run 28, eco_vt/6_final.odb, FF, func mode (times in ps, means over endpoints)
   :header-rows: 1

   * - Endpoint class
     - Hold buffers
     - Scan-input buffers
     - Endpoints
     - Launch clock
     - Capture clock
     - Hold time
     - Buffer delay
     - Slack
     - Slack without buffers
     - Worst without buffers
     - Endpoints failing without buffers
   * - scan inputs (SI)
     - 5,890
     - 2,020
     - 4,266
     - 354.7
     - 410.3
     - 5.2
     - 25.2
     - +19.8
     - -5.4
     - -79.3
     - 2,076
   * - link inputs (mem_req_credit, mem_rsp_valid, mem_rsp_data)
     - 544
     - 0
     - 97
     - 357.8
     - 415.9
     - 5.3
     - 73.5
     - +19.1
     - -54.5
     - -71.4
     - 97
   * - slice outputs into the top's registers
     - 1,160
     - 0
     - 630
     - 212.9
     - 415.2
     - 4.5
     - 28.5
     - +31.0
     - +2.5
     - -48.0
     - 170
   * - slice inputs
     - 0
     - 0
     - 0
     -
     -
     -
     -
     -
     -
     -
     - 0
   * - others
     - 1,801
     - 0
     - 583
     - 354.9
     - 419.7
     - 3.9
     - 35.5
     - +23.0
     - -12.5
     - -60.3
     - 382
   * - all
     - 9,395
     - 2,020
     - 5,576
     - 338.8
     - 412.0
     - 5.0
     - 27.5
     - +21.4
     - -6.1
     - -79.3
     - 2,725

11,415 buffers in 41,678 standard cells, worst hold slack of the level +1.7 ps.

.. end qsc_top
