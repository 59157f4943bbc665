15 Top placement spread over the spine, and the trunk's load
=============================================================

Run 14 left the top's detailed routing with 16,071 violations after the router's first pass, half on M2 at the packed centre of the spine. This run took the two changes that those figures called for, from synthesis on the round-3 slice views (commit ea6392e), 7 threads a run so that two runs share the cores:

- PLACE_DENSITY 0.40 in place of the platform's 0.60 (variant ``base``), and 0.30 in a second variant (``d30``, ``PLACE_DENSITY=0.30`` on the command line, same outline);
- global-route adjustments of 0.50 on M2 and 0.35 on M3 (``flow/top_pre_grt.tcl``), the other layers keeping the platform's 0.25.

Placement
---------

.. image:: img/qsc_top_spine_place_d40.png
   :width: 600

.. image:: img/qsc_top_spine_place_d30.png
   :width: 600

The spine after placement at 0.40 (top) and 0.30 (bottom): the cells now cover most of its length, against the packed centre of run 14 (``img/qsc_top_grt.png``). Setup after the placement repair (``top_resize.tcl``, ideal clocks, slow corner): -7.8 ps at 0.40 and -1.3 ps at 0.30.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Item
     - 0.40
     - 0.30
   * - late leaves hung on the slices' trunk
     - 71
     - 162
   * - leaf delay cells
     - 1,161
     - 1,669
   * - slices' clock, slow corner (target)
     - 408.4 to 506.9 ps (419.9)
     - 414.2 to 542.8 ps (420.5)
   * - setup after the repair (flow)
     - +0.17 ps
     - +0.32 ps
   * - hold repair after the tree
     - 5,775 buffers (limit), -62.9 ps left
     - 5,950 buffers (limit), -98.2 ps left

Before the leaves moved, the slices came in at 304.7 to 418.6 ps, under the target, and delay cells could have brought all of them to it. The moved leaves made the western slices late: each hung directly on a trunk net with its own BUFx16f input (2.26 fF) and up to 40 um of wire, against the 20 fF or so of a trunk net's own load, and they gathered on the trunk nets near the spine's centre, from which slices 0, 1, 4 and 5 branch. Balancing only adds delay, so those slices stayed 27 to 87 ps late (0.40) and up to 122 ps late (0.30).

A one-corner check of the 0.40 tree (the flow's ``4_cts.odb``, a global route of its own with the same layer settings, the sign-off SDC, one corner a session) gave:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup (ps)
     - Hold (ps)
     - Worst hold endpoint
   * - slow, func
     - -133.3 (TNS -2,601)
     - -62.2
     - 
   * - slow, shift
     - +684.8
     - -74.8
     - u_link_unit.fill_in_data[92] (link input register)
   * - fast, func
     - +56.0
     - -79.9
     - u_return_path.g_slice[1].u_queue.g_entry[7].data[31]/SI
   * - fast, shift
     - +780.6
     - -76.0
     - 

At the fast corner the slices' clock pins came at 257 to 398 ps (target about 262 ps, the registers' median 442.5 ps less the slice's 168 ps), and the 80 registers of u_return_path.g_slice[1], whose leaves hang on the trunk near slice 1, at up to 520 ps, 133 ps after the register that feeds their scan inputs.

``flow/top_clock_leaves.tcl`` now hangs the moved leaves behind one buffer a tap point, shared by every leaf on that tap (commit 928974b). Variant ``trunk`` took the 0.40 placement and built the tree again with it: 71 leaves moved behind 3 tap buffers, and the slices came in at 404.8 to 422.7 ps against a target of 419.6 ps. Its hold repair after the tree also stopped at the limit (5,774 buffers, -57.9 ps left). After global routing (then stopped, before detailed routing):

.. list-table::
   :header-rows: 1

   * - After global routing (flow)
     - 0.40, leaves on the trunk
     - 0.40, leaves behind tap buffers
   * - hold before its repair
     - -153.2 ps, TNS -72,810 ps
     - -102.2 ps, TNS -28,719 ps
   * - hold buffers added there
     - 6,564
     - 3,846
   * - hold after the repair
     - -66.0 ps
     - -27.8 ps (45 endpoints)
   * - setup in the final report
     - -171.5 ps (102 endpoints)
     - -64.9 ps (33 endpoints)
   * - standard cells
     - 45,210
     - 42,501

Global routing (0.40)
---------------------

No overflow, 14.35% of routing resources used. The repair after global routing (both corners in one session, 5 ps hold margin) left setup at -53.7 ps before its hold step, which then took hold from -153.2 ps (TNS -72,810 ps) to -66.0 ps (TNS -4,597 ps) with 6,564 more buffers: the top now has 12,339 hold buffers and 45,210 standard cells. The flow's report after global routing reads setup -171.5 ps (TNS -5,551 ps, 102 endpoints) and 236 hold misses. Its worst path runs from u_link_unit.g_slice[1].u_queue.read_pointer[0] to u_link_unit.out_word[28], the link unit's gather of the slice queues, with 173 ps in one wire into an OR5x2: spread over the spine, the gather's inputs lie far apart. Run 14 met setup there at the density of 0.60 (+0.4 ps).

The 0.30 variant was stopped in its hold repair after global routing (TNS still -25,772 ps after 3,620 rounds), since its trunk was the later one.

Detailed routing (0.40)
-----------------------

The router's first pass left 15,167 violations after 47.6 minutes (run 14: 16,071 after 48 minutes):

.. list-table::
   :header-rows: 1

   * - Kind
     - M2
     - M3
     - M4
     - M5 to M7
     - Vias
   * - end-of-line keep-out
     - 3,168
     - 385
     - 881
     - 63
     - 
   * - shorts
     - 895
     - 254
     - 560
     - 419
     - 127
   * - recheck
     - 2,054
     - 1,646
     - 870
     - 552
     - 
   * - spacing and end of line
     - 848
     - 825
     - 772
     - 201
     - 619

M2 carries 99,669 um of wire (run 14: 117,137 um) and still half the violations. Spreading the cells and holding back half of M2 changed the first pass by 6%, so the packing was not its main cause. The router's database holds 3.4 million V1 shapes from the M1-M2 rail vias and about 970,000 V7 and V8 cuts from the grid over the whole die, and each pass took 5 CPU hours. Not yet tried: the global-route adjustment on every layer, and a lighter via pattern in the grid.

The second pass left 2,027 violations after another 72 minutes (run 14: 2,775 after 64), 591 of them end-of-line keep-outs on M2. The third pass was stopped at 80% with 1,406, so that run 16, placed at 0.60 again with the tap buffers, could route on 14 threads.

Not run here: the top's final report, GDS, sign-off of its layout, flat timing, views.

Bench
-----

``signoff run signoff/qsc_top.toml --only lock,design,bench,coverage,mutants`` on commit ea6392e (RTL as at 6bc656e) passed with 9 survivors among the top's mutants, and the slice's run 13 left 5. The bench then got four new checks, all in ``tb/qsc_tb.sv`` within the existing runs: test=misses evicts the lowest-rank way in every way of every slice and churns dirty queues through one set with one or two link credits out; test=credits counts the requests that each slice takes with the link stalled, which must be equal and at least 8; test=ordering fills a set in every slice with the waiting owner on a different miss entry each round; test=bist polls the status back to back near the end of the march. With them (``--out build/signoff/tb_top`` and ``tb_slice``):

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Coverage
     - Mutants, all
     - Mutants, control
     - Survivors
   * - qsc_top
     - 16 of 16
     - pass
     - 90% (27 of 30), was 86.7%
     - 85% (17 of 20), was 75%
     - 6, was 9
   * - qsc_slice
     - 15 of 15
     - pass
     - 86.7% (26 of 30)
     - 95% (19 of 20)
     - 5, unchanged

The victim ranks, the miss entry count and the BIST status now catch the top's survivors in the rank logic of u_slice_3, the miss entry of u_slice_3 and the BIST controller's DRAIN state. Still surviving, with what a test would need:

- the write-back merge of u_slice_7 (two mutants) and the slice's write-back count reset to 1: a push in the exact cycle that a write-back drains, and a count of the write-back entries taken against a nearly full buffer;
- u_config_core.epoch_interval[0] stuck at 1: epochs one cycle longer, seen only by timing epoch ends over several epochs;
- the slice's miss handler waking entry 4 through parking slot 0 alone: the waiting owner of entry 4 parked in slot 0, with its response held;
- the compare of one memory (u_bank0.u_way3) in BIST: a fault in one memory only, which the fault package cannot place yet;
- the clock-gate inversion, the tag initialisation's bank order, '~init_active' in the issue stage and the answer register's reset: by our reading these change nothing at the ports (a return-path entry written half a cycle early with the same data, a sweep that ends one cycle later, no request during initialisation, a register that its reset stage clears after two cycles against the four that the integration notes require). That reading was not proved.
