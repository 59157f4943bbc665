13 Slice ECO rounds 2 and 3
===========================

Run 11 left two misses on the slice after its first ECO: setup -2.9 ps at SS on memory read paths, and IR drop 0.456% against the slice's 0.4% share. Both were mended on the routed database by two more scripted rounds, each a variant of its own (``make slice-eco3`` builds all three in order), 8 threads.

The IR report of run 11 put the worst VDD node (0.696805 V, 3.19 mV) under three BUFx24 of the register tree standing side by side at x 36 to 38 um, y 126 um, all switching every cycle:

.. list-table::
   :header-rows: 1

   * - Cell
     - Role
     - Power in the workload window
   * - clkbuf_3_5__f_clk_core_regs
     - level-3 buffer
     - 27.8 uW
   * - clkbuf_leaf_13_clk_core_regs
     - leaf buffer
     - 22.3 uW
   * - clkload5
     - dummy load
     - 11.6 uW

They draw through the same M1/M2 rail segments and the same via stacks from the M5 straps, one every 5.4 um, so about 60 uW came down through a 4 x 4 um patch, fifteen times the slice's mean density. The next node was 2.72 mV, under the share. Many other pairs of large clock buffers stand as close, but in gated trees that switch far less.

- Round 2 (``flow/slice_eco2.tcl``) moved the leaf buffer one strap pitch west and the dummy load one pitch east, repaired setup with a 10 ps margin by sizing and threshold only (no buffers added or removed, 39 cells resized, 73 threshold swaps), and repaired hold within 5 ps. A threshold swap keeps footprint and pins, so only the 54 nets of moved or resized cells were routed again. Detailed routing ended with 0 violations after four passes (about 60 minutes); the flow's final report read setup +8.3 ps and no hold misses. Its sign-off run passed setup but missed hold at FF by 1.7 ps on five write-data inputs of u_bank0.u_tag.u_sram: the dummy load, now 5.4 um away, slowed clkbuf_3_5__f, which also clocks that memory.
- Round 3 (``flow/slice_eco3.tcl``) swapped the five BUFx2 that drive those inputs from LVT to RVT, with no routing.

Two failed attempts of round 2 are kept in the script's comments: the setup repair with buffer removal stopped on net7470 (RSZ-0074, the global router's route, read from the routed layout, reached 1 of its 11 pins), and a repair run before the global router had started crashed in its callback (signal 11 in GlobalRouter::addDirtyNet).

Sign-off of the round-3 layout (``signoff run signoff/qsc_slice.toml -j 6 --record``, commit 850d477 with the pending rows removed): SIGNOFF PASS, 27 checks passed, the rest not applicable. Figures from that run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 (eco)
     - Run 13 (eco3)
   * - setup slack, SS
     - -2.9 ps
     - +8.3 ps
   * - hold slack, FF
     - +1.2 ps
     - +1.1 ps
   * - IR drop
     - 0.456% (3.19 mV)
     - 0.394% (2.76 mV)
   * - power in the workload window
     - 67.6 mW
     - 67.6 mW
   * - clock latency, skew (SS)
     - 285 ps, 46 ps
     - 285 ps, 46 ps
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - gatesim (the bench's twelve runs, test=bist among them, on two netlists)
     - 24 of 24
     - 24 of 24

The IR margin is thin (0.394% against 0.4%): a denser M5 strap pitch in a new floorplan is still the way to a real margin. The scan shift simulation passes on the round-3 netlist (2 of 2 chains, 4,896 stages). One oddity: the second round's log counted its 54 touched nets with 0 wires to remove, so the global router's incremental pass had already taken their wires off; detailed routing routed them again.
