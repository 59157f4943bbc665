03 Top placement trial
======================

Commit 56f4824, ``make top-place`` with a slice view written from the placed slice of run 02 (before its clock tree), 8 threads, 27.4 minutes (18 of them in global placement), 1.91 GB peak.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - top cells after synthesis (slices apart)
     - 24,247, 3,579 um2
   * - top flip-flops
     - 6,867
   * - core
     - 406.08 x 501.12 um, spine 51.84 um
   * - placed cells
     - 42,313 (with taps), 4,953 um2
   * - utilization (cells and slices)
     - 84.4%
   * - WNS
     - -2,654 ps at u_slice_*/scan_en
   * - WNS on the top's own D pins
     - -58.6 ps (u_link_unit.message_credits[6])

The reported WNS is not a result of the design. The slice view was written before the slice had a clock tree, so it carries 2,327 ps of unbuffered clock delay, and the worst paths end on the slices' scan_en pins. Leaving those aside, the top's own data paths are 58.6 ps short, and the scan_en net to 6,867 flip-flops and eight slices, not yet buffered, is 722 ps short. In sign-off scan_en is held by case analysis in functional mode.

.. image:: img/qsc_top_place_trial.png
   :width: 320

Three faults of the first attempts were fixed before this run: the slice RTL in the top's synthesis file list (the slice is a macro at the top), 368 update-port pins that did not fit a 25.9 um spine on M4 (the spine is now sized for them), and three buffers placed in blocked channels (the channel blockages are now soft).

Open after this run:

- The top's logic gathers at the middle of the spine, away from the update ports on the west edge and the link on the east edge, where the plan puts the ingress and link registers.
- Scan chain 8 took every top flip-flop, clk_core and clk_cfg alike, which breaks the rule that chains do not mix clocks. It is being split.
- The slice view must be rewritten from a slice with its clock tree, one corner a session, before the top's timing means anything.
