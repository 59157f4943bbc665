19 Bench against the surviving mutants
======================================

``signoff run --only lock,design,bench,coverage,mutants`` at both levels, before and after three new directed tests in the bench (commit 90a282f). All runs of the bench pass on the RTL at both levels, and coverage stays at 100% of lines and branches.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all
     - Mutants, control
     - Survivors
   * - top, before
     - 90% (27 of 30)
     - 85% (17 of 20)
     - #8, #22, #29, #90, #96, #109
   * - top, after
     - 90% (27 of 30)
     - 95% (19 of 20)
     - #8, #22, #29, #90
   * - slice, before
     - 86.7% (26 of 30)
     - 95% (19 of 20)
     - #5, #7, #11, #22, #105
   * - slice, after
     - 93.3% (28 of 30)
     - 95% (19 of 20)
     - #7, #11, #105

New tests:

- ``test=misses``, pushes against a drain: two queues of one set take turns in one way, each filled from the other's unsent write-back entry, while two link credits let exactly one entry drain. Releases 9 and 19 cycles after the first turn land the drain on a push of either queue, and 32 rounds turn the buffer through all sixteen entries, in slices 0 and 7. The offsets follow from the slice's fixed latencies and were found by tracing the turns on the RTL. Kills the top's #96 and #109 (the write-back merge).
- ``test=credits``, write-back audit: with the link stalled, eighteen dirty victims compete for sixteen write-back entries in every slice. Every slice must take the same number of requests before its port stops, and send exactly sixteen write-backs once the link runs. Kills the slice's #5 (the write-back count's reset). The controller model now takes a limit on the message credits it grants.
- ``test=ordering``, waiting owner in a reused slot: fills are ordered so that the waiting owner of a set sits in parking slot 0 with miss entry 4, in all eight slices, and must still be answered. Kills the slice's #22 (the wake of entry 4).

Survivors that cannot be seen at the ports:

- Top #8, an inverted clock at the gate of return-path queue slice 3, entry 1: the entry is written half a cycle early with the same data. It would show only if that entry were read as the head in its write cycle, which needs a push into a full queue. A slice answers only while it holds one of its 8 credits, and a credit comes back only after a pop, so that cannot happen.
- Top #29 and slice #105, '~init_active' stuck at 1 in the install and replay picks: during tag initialisation no miss entry is filled and no update is parked. Ports and fill credits stay closed until initialisation ends, after a core reset and after BIST.
- Top #90, a lost reset of u_slice_5's answer register: its next value comes from reset flags, so it is 0 after two reset cycles, while rsp_valid is held in reset. The integration notes require a reset of at least four cycles.

Survivors left:

- Slice #7, '~bist_we' stuck at 0 in u_bank0.u_way3, so that one memory never compares in BIST: the memory model can place a stuck bit only in every macro at once, and the other nine collars then flag it. A test needs a fault in one macro.
- Slice #11, the tag initialisation's bank order inverted: every set of both banks is still written, and only the end of initialisation moves by one cycle, which the specification does not fix.
- Top #22, u_config_core.epoch_interval[0] stuck at 1: even intervals run one cycle long. A test has to find an epoch boundary to the cycle and check it again several epochs later; not written yet.
