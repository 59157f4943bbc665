14 Top routing on the balanced tree
===================================

The top of run 12 (third tree, link input registers) went on to routing with ``make top-route`` at commit 850d477, 8 threads.

.. image:: img/qsc_top_grt.png
   :width: 240

Global routing (``5_1_grt``), with the repair after it at a hold margin of 5 ps (``flow/top_pre_grt.tcl``):

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - overflow
     - 0, 12.4% of routing resources used
   * - repair
     - setup from -26.7 ps to +0.44 ps, hold from -48.2 ps with 2,020 buffers (flow, both corners in one session)
   * - flow report after repair
     - setup 0 violations, hold 0 violations, 24 slew violations
   * - run time
     - about 25 minutes

A first attempt at the repair, with the tree's 15 ps margin, was stopped after 27 minutes and 2,526 buffers, because the misses below zero did not move (-42.9 ps in all) while buffers went on being added for the margin. A diagnostic ``make print-...`` of ORFS with another DONT_USE_CELLS rewrote the top's synthesis stamp in between, and the next ``make top-route`` went back to synthesis; it was stopped before anything past the canonical RTL was written, the stamp's and that file's dates were set back, and ``make -q`` then found synthesis through the tree up to date.

Detailed routing was slow. Its first pass ended after 54 minutes with 16,071 violations (run 10's tree: 15,806), its second after another 64 minutes with 2,775 (1,490 on M2, 798 on M3), and the third was running when this record was written. The picture shows why: the top's 39,371 standard cells, 27,762 of them logic and port buffers, 7,672 hold buffers, 2,286 buffers that give scan inputs nets of their own and 1,736 clock cells, sit in the 51.84 um spine, packed at its centre. 
The first pass's violations by layer (5_2_route log):

.. list-table::
   :header-rows: 1

   * - Kind
     - M2
     - M3
     - M4
     - M5 to M7
     - Vias
   * - end-of-line keep-out
     - 3,990
     - 548
     - 779
     - 81
     - 
   * - shorts
     - 1,598
     - 418
     - 442
     - 385
     - 143
   * - recheck
     - 1,918
     - 1,333
     - 486
     - 253
     - 
   * - spacing and end of line
     - 1,182
     - 1,069
     - 687
     - 139
     - 602

M2 holds half of them, on 117,137 um of M2 wire out of 521,922 um. Global routing ran with the platform's single adjustment of 0.25 on M2 to M7, so by its count M2 had room to spare, and placement packed the centre of the spine to the density of 0.60 although the spine as a whole is only about 28% full (5,858 um2 of standard cells in about 21,000 um2). The next top run should take both from these figures, not from a sweep: a lower placement density, which spreads the spine's cells over its length, and a larger global-route adjustment on M2, then a look at the router's first pass again before the spine is made wider.

What the final logic already allows, since detailed routing changes no cell:

- The scan shift simulation on the netlist written from ``5_1_grt.odb`` with the slices' round-3 netlist: 9 of 9 chains pass (46,133 scan flops, 8 head registers, 584 clock gates with SE checked).
- ``signoff run --only lock,design,size,structure,equiv,rtl,crossings,gatesim`` on the top: gatesim on the synthesized netlist passes 12 of 12 runs, the bench's test=bist run among them; size and design pass; the checks that read the layout (structure, equiv, rtl, crossings, gatesim's final netlist) could not run without ``6_final.odb`` and count as failed.

Flat timing (``scripts/flat_timing.tcl``) was run once on a bad input: the round-3 slice netlist and SPEF, the top's global-route netlist, and the slice's SPEF given as the top's. It failed as it should (``flat_timing func slow: ... 13915 unannotated nets``, FLAT TIMING FAIL, exit 1). That run also found a fault in the script, which had never run before: ``report_check_types -unconstrained_endpoints`` is not a flag of this OpenSTA, so every run would have stopped there. It now lists unconstrained endpoints with ``check_setup``. An empty SPEF stops it at the reader (syntax error, exit 1).

Not run: the top's final report, GDS, whole sign-off, flat timing and hand-off views, since routing had not ended.
