30 Bench: default epoch interval and accesses as each reset ends
=================================================================

The bench now times the default epoch interval against a second boundary and makes an AXI4-Lite access on the first edge after each reset at which the port may take one. The RTL is unchanged. Both additions live inside registered runs (``test=epochs`` and ``test=resets``), because the design files already list the twelve runs that sign-off allows, so sign-off also runs them on its netlists. ``signoff run --only bench`` passes at both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench items
     - ``test=epochs``
     - ``test=resets``
     - Wall time, all twelve runs
   * - top, before (run 28)
     - 16 of 16
     - 13 us
     - 4 us
     - 8.2 s
   * - top, after
     - 16 of 16
     - 30 us
     - 5 us
     - 6.0 s
   * - slice, before (run 28)
     - 15 of 15
     - 13 us
     - 4 us
     - 8.3 s
   * - slice, after
     - 15 of 15
     - 30 us
     - 5 us
     - 8.6 s

The run lengths are simulated time. The wall times are Verilator's, added over the runs, and move by a few seconds with the machine's load.

Default epoch interval
----------------------

No port or register shows the epoch counter, so a boundary can only be seen through the rank shift. Every operation that reads a set shifts each rank right by the number of epochs since the stamp, and the victim pick takes the lowest effective rank with ties to way 0. The probe lines of run 26 turn this into a choice of write-back on the link. A miss on a fifth queue evicts Q1 within the set-up's epoch and Q0 after a boundary.

Where the first boundary falls after a core reset is not fixed, so the new check finds it without assuming a place. It runs first in ``test=epochs``, before any write of EPOCH_INTERVAL, and alone as ``+test=epoch_default``:

- 66 lines are set up and probed one every 64 cycles, so the probes span more than one interval. Probing stops two probes after the first that sees a new epoch. If the first probe already sees one, or a later probe sees the old epoch again, a boundary fell during the set-up and the spread is repeated once on fresh lines.
- One interval later, eleven probes 8 cycles apart place the next boundary to 8 cycles.
- Two windows of 16 probes in consecutive cycles, one interval apart, place the next two boundaries to the cycle. They must lie exactly 4,096 cycles apart.

On the RTL:

::

   [4359] default epoch, spread: victims 11111111111111111111111111111111111111111111000 from cycle 1321
   [4359] default epoch: boundary within cycles 4074 to 4137, 4055 to 4118 after core reset release
   [8496] default epoch, narrow: victims 11111110000 from cycle 8161
   [12579] default epoch boundary at cycle 12308, 12289 after core reset release
   [16673] default epoch boundaries at cycles 12308 and 16404, 4096 apart

The probe tasks of ``test=epoch_timing`` were generalised for this (a set base, a spacing and an early stop). Run alone, that check reports the same boundaries as in run 26 (``epoch boundary 0 at cycle 4115, 4096 after core reset release``).

The check was seen to fail on a scratch copy of the RTL and of the bench, with each change applied by hand:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - top #22, u_config_core.epoch_interval[0] stuck at 1
     - ``default epoch boundaries at cycles 12311 and 16408, 4097 apart, expected 4096``
   * - epoch counter never advances
     - ``default epoch: no single boundary in the spread (victims 1111...1111)``
   * - bench: narrow probes placed 200 cycles late
     - ``default epoch: no single boundary in cycles 8361 to 8441, one interval of 4096 after the spread's``
   * - interval counter reset to 600, 1000, 1200 or 2500 instead of 0
     - passes with the boundaries 4096 apart. At 600, 1000 and 1200 the first spread saw ``000`` and was repeated.

With the interval counter reset to 2500, ``test=epoch_timing`` fails (``epoch probe 0: no epoch boundary inside cycles 4107 to 4122``), as run 26 noted for its centred window.

Accesses as each reset ends
---------------------------

The bench already had each reset alone in mid-traffic (DR-07 for rst_core_n, DR-09 for rst_cfg_n), a core reset during AXI4-Lite traffic, and an update request that waits through tag initialisation and is taken in the first cycle its port opens (518 cycles after release). Missing were a configuration reset during AXI4-Lite traffic, an AXI4-Lite access on the first edge the port may take after either reset, and a check that a configuration reset alone leaves the clk_core counters and STATUS alone.

The AXI4-Lite master can now hold a command through a reset (``hold`` argument of its read and write tasks). The command is presented as the reset ends, so its address is valid on the third clk_cfg edge after release, the first on which ready may be high. The master records that edge, and every such access must complete with OKAY and must have been valid on it. ``test=resets`` now makes four of them:

.. list-table::
   :header-rows: 1

   * - Reset
     - Access on the first open edge
     - Expected
     - Taken on the RTL
   * - rst_core_n alone, update traffic (DR-07)
     - read STATUS
     - 0, tags being cleared
     - 2 cycles after that edge
   * - rst_cfg_n alone, update traffic (DR-09)
     - read EPOCH_INTERVAL
     - 4096
     - 4 cycles after
   * - rst_cfg_n alone, AXI4-Lite traffic (new)
     - write EPOCH_INTERVAL
     - reads back 2500
     - 4 cycles after
   * - rst_core_n alone, AXI4-Lite traffic (DR-09)
     - write EPOCH_INTERVAL
     - reads back 3500
     - 2 cycles after

After each configuration reset, every statistics counter must match the scoreboard and STATUS must read 0x5, since only rst_core_n resets them. The check that EPOCH_INTERVAL keeps 3000 through the core reset with AXI4-Lite traffic gave way to the write on the first open edge. The same rule is still checked after DR-07 (2048).

Each new check was seen to fail on the scratch copies:

.. list-table::
   :header-rows: 1

   * - Change
     - First failure in ``test=resets``
   * - traffic_seen kept through a core reset
     - ``STATUS 00000004 in the first AXI cycle after a core reset, expected 0``
   * - statistics counters also cleared by rst_cfg_n
     - ``register 100 (after a configuration reset alone: HITS) reads 00000464, expected 00000640``
   * - EPOCH_INTERVAL register held in reset six clk_cfg edges past the handshakes
     - ``register 004 (EPOCH_INTERVAL written in the first AXI cycle after a configuration reset) reads 00001000, expected 000009c4``
   * - every write answered SLVERR
     - ``EPOCH_INTERVAL written as a configuration reset ends: answered 2``, and the same as a core reset ends
   * - bench: 3501 expected after the write as the core reset ends
     - ``register 004 (EPOCH_INTERVAL written in the first AXI cycle after a core reset) reads 00000dac, expected 00000dad``
   * - bench: STATUS 0x7 expected after the configuration reset
     - ``register 010 (STATUS after a configuration reset alone) reads 00000005, expected 00000007``
   * - bench: STATUS read posted 10 cycles after the core reset ends
     - ``bench: STATUS read as a core reset ends was not valid on the first edge the port may take it``

Slice survivor #11
------------------

Slice #11 inverts ``count_q[0] == read_bank`` in qsc_tag_init, so after a core reset the sweep starts in bank 1's read slot and ends one cycle later. We take it as equivalent under the specification, which says only that "a bank reads on one parity of a free-running slot bit" and that "each bank writes an all-zero tag word to its 256 sets, one in each write slot, in 512 cycles", with no order between the banks and no phase of the slot bit against reset. The mutant still writes every set of both banks once, one in each write slot, and the interface note keeps the ports closed only "for the tag initialisation that follows (512 cycles)", while the integration notes say that "an engine must wait for updN_req_ready". Applied by hand, the mutant moves the first request after each core reset from 518 to 519 cycles after release, and ``test=resets`` and ``test=credits`` pass. No test is written for it.

Not run
-------

Gatesim, coverage and mutants were not run. The netlist runs of ``test=epochs`` now simulate about 30,000 cycles instead of 13,000 and will take longer. The changes above were simulated on RTL only, in a Verilator build of the scratch copies. The row bench_mutant_survivors in signoff/pending still names the default interval as untimed.
