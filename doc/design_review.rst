Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, and again later from the same two inputs. Each row is a failing case that a reader worked through the plan, with the fix that went into the specification and the bench run or flow run that covers it. Bench runs are named by their plusargs (for example ``test=ordering``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-01
     - serious
     - Same-bank operations are two slots apart. Two enqueues to one empty queue with a bank-1 operation between them: the second reads the word before the first writes it, so both answer "was empty" and the count ends at one.
     - Tag word of the operation in W forwarded into RC, last written data word held one cycle after W and selected in U.
     - bench ``test=ordering``; pipeline model
   * - DR-02
     - serious
     - A hits way v of a set and B, two slots later in the same bank, misses and picks v. The victim word is the one read before A's write, so A's answered update never reaches memory.
     - A dirty victim takes the W copy when set and way match.
     - bench ``test=misses``; pipeline model
   * - DR-03
     - serious
     - Miss entries opened in W: a second update to the missing queue two slots later opens a second entry and a second fill, and two ways end up holding one queue.
     - Miss entries opened and victims pushed at the end of RC, looked up in RC from registered state.
     - bench ``test=misses``; pipeline model
   * - DR-04
     - serious
     - With seven of eight miss entries open, three misses already past the stop point find no entry, and the pipeline cannot stall. The same holds for parking and the write-back buffer with the link out of credit.
     - Request credits granted only while every accepted request not yet past RC has a miss entry, a parking slot and a write-back slot.
     - bench ``test=credits``; both models
   * - DR-05
     - serious
     - Two slices answer one port in one cycle, and W cannot stall.
     - A response queue per slice at the port end, filled against credits that the slice holds, with a round-robin 8:1 pick per port.
     - bench ``test=hits``
   * - DR-06
     - serious
     - Return slots sized to the hit round trip are held by misses, so the peak workload runs below four updates a cycle.
     - No return slots. Misses hold no port resource, only their slice's response credit when they replay.
     - bench ``test=workload``
   * - DR-07
     - serious
     - A core reset alone while the block holds the controller's credits leaves the controller counting them used, and the first miss after reset waits forever.
     - Both link ends in the clk_core reset domain, the controller's end reset by rst_core_n, cached lines discarded.
     - bench ``test=resets``
   * - DR-08
     - serious
     - BIST started during traffic: a fill lands mid-march, dirty lines are lost, and a march ending in ones leaves valid and dirty set.
     - Start accepted only after tag initialisation and before the first request, ports and link closed during BIST, tag initialisation after it.
     - bench ``test=bist``
   * - DR-09
     - serious
     - rst_cfg_n alone resets the epoch interval under running slices, and AXI4-Lite reads clk_core counters while they are in reset.
     - Slices run on a clk_core copy reset only by rst_core_n. AXI4-Lite accepts nothing while either reset is asserted.
     - bench ``test=resets``
   * - DR-10
     - serious
     - An IR split of 0.6% and 1.8% is 3.00% at 1.25 times peak, not under 3%.
     - Slice 0.4%, top 1.9%, bumps modelled as source points under each footprint. The top's M8 and M9 are drawn again on the routed layout, 1.92 um on a 6.0 um pitch a net, after the floorplan's straps failed the top's budget.
     - sign-off ir at both levels; runs/23_top_eco.rst (floorplan straps, fail) and runs/24_top_grid_signoff.rst (redrawn straps, pass)
   * - DR-11
     - serious
     - Five misses to one set within a memory round trip: all four ways are fill pending and the fifth miss has no victim.
     - The fifth miss opens an entry without a way and waits for an install or a close in its set.
     - bench ``test=misses``; pipeline model
   * - DR-12
     - minor
     - Macro inputs need about 50 ps of hold at every corner, up to five buffers over 740 inputs.
     - Macro clock pins hung on the register tree after the clock tree; placed count compared with 26,000.
     - runs/ record of the first routed slice
   * - DR-13
     - minor
     - A scrubber ahead of new requests, with every set stamped at once, takes every slot for 512 cycles after 200 epochs, and a short interval wraps the stamps.
     - One set per 256 cycles a bank, idle slots first, forced after 128 cycles, interval floor of 1,024 cycles.
     - bench ``test=epochs``
   * - DR-14
     - minor
     - The kit's macro model ORs each write into the old word, so simulations would pass or fail on a fault of the model.
     - Plain-write model of the macro for every simulation.
     - bench ``test=bist`` (a 1-to-0 write pattern)

Setting the write-back buffer depth from the cell count was questioned and kept, because the depth is the sizing parameter and does not change throughput.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-15
     - serious
     - Queues A (way 0) and B (way 1) share a clean set. A's enqueue is in W while B's update is in RC. A forward that also matches on way gives B nothing, B writes back its stale tag word and A's dirty bit is lost, so A is later evicted without a write-back.
     - The tag-word forward matches on bank and set and takes the whole word. The data forward keeps the way match.
     - bench ``test=misses``; pipeline model variant
   * - DR-16
     - serious
     - An update parked on a full set has left RC, so a credit rule that counts only requests before RC lets a later request take the last miss entry, and the replay then finds none.
     - Every miss opens an entry, a set without a victim included (WAIT_WAY), so a parked update always holds its entry, and a WAIT_WAY owner holds a write-back slot.
     - bench ``test=ordering`` (the one-bank pipeline model cannot reach it)
   * - DR-17
     - serious
     - Credits start at zero and are sent as pulses. If the two link ends leave reset in different cycles, the first pulses of one end reach the other while it is still in reset and are lost for good.
     - Each end sends its first credit no earlier than 16 cycles after its own release, and the release skew must stay below that (integration notes).
     - bench ``test=credits``; link model variant
   * - DR-18
     - serious
     - A miss marks the victim way fill pending but leaves its valid bit and tag, so an enqueue to the evicted queue hits the old way before the new fill installs over it, and the acknowledged enqueue is lost.
     - The tag write that marks the way fill pending clears valid and dirty and sets the new tag. Only the install sets valid again.
     - bench ``test=misses``; pipeline model variant
   * - DR-19
     - serious
     - Updates parked on a full set replay after an install. One that must park again goes behind a later update of its own queue, and the two are applied in reverse order.
     - Parked updates stay in acceptance order, the owner of a WAIT_WAY entry tries again in place, and later updates of its queue wait behind its entry.
     - bench ``test=ordering``; pipeline model variant
