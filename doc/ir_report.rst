IR drop and power at peak workload
==================================

Hardwood-QSC is built in ASAP7 at 1.0 GHz and 0.7 V as one top level (qsc_top) holding eight hardened slices (qsc_slice), each with ten fakeram_256x64 macros. This note gives the static IR drop and the power of both levels at the peak workload, for release hand-off. The measured figures come from the sign-off of run 28 (commit b6227ca), which passed at both levels. We generate the tables with ``scripts/ir_report.py`` from copies of the sign-off folders of that run (``build/signoff/qsc_slice`` and ``build/signoff/qsc_top``)::

   python3 scripts/ir_report.py SLICE_FOLDER TOP_FOLDER doc/ir_report_tables.rst

The script stops with a message, and writes nothing, when a file or a section that it needs is missing or a line cannot be parsed. Run 31 rebuilt the top (commit 7bfb40d): its power, IR and levels items, run after the slice's sign-off, read 555.3 mW and 1.198% on VDD and 1.216% on VSS, within 0.01% of the tables below, which the script was not run on again because that partial run's report holds no period.

Power grid
----------

- The slice has M1 and M2 rails on the 0.54 um row pitch and M5 and M6 straps on a 5.4 um pitch, and the M5 straps drop onto the M4 supply strips of the macros. The M6 straps are the supply pins of the block, and sign-off feeds each net at its 40 M6 pin shapes as ideal sources.
- The top has the same M1 to M6 grid over the spine, and M7 straps on a 10.8 um pitch over the whole die that drop onto the M6 pins of the slices, with one more M7 strap of each net over the centre line of every slice. M8 and M9 are redrawn on the routed layout as 1.92 um straps on a 6.0 um pitch for each net. Sign-off feeds each net at 1,350 points on M9 under its 40 of the 80 bumps (8 x 10 on a 50 um pitch, VDD and VSS alternating).

The two levels are solved apart. At the top each slice is one instance that draws the power found in the slice run.

Budgets
-------

The limit is 3% of the supply at 1.25 times peak. Static drop is linear in current, so this is 2.4% at peak, of which the slice has 0.4% and the top 1.9% (``ir_drop_pct`` in ``signoff/qsc_slice.limits.toml`` and ``signoff/qsc_top.limits.toml``). The two shares add up to 2.3% at peak, or 2.875% at 1.25 times peak. The peak workload is the bench run ``test=workload``, which keeps all four update ports busy and lets misses hold fills and write-backs at full credit.

Results
-------

Every drop and power figure that includes the macros is an estimate, because it rests on the typical-only Liberty view of fakeram_256x64 and on the 3 mW estimate. The tables below mark them as such.

- The slice's worst drop is 2.542 mV (0.363%) on VDD at clkload6, (59.670, 129.330) um, and 2.568 mV (0.367%) on VSS at clkbuf_leaf_26_clk_core_regs, (53.514, 103.140) um. Both lie in the centre strip among the clock tree buffers, not at the macros. VSS is the tighter rail, with room for 1.090 times the slice currents before 0.4%.
- The worst drop at the top is 8.392 mV (1.199%) on VDD at u_slice_0 and 8.509 mV (1.216%) on VSS at u_slice_3, the west and east ends of the north row. Both leave room for at least 1.56 times the currents before 1.9%.
- We add the worst drops of the two levels and scale them to 1.25 times peak. They reach 1.952% on VDD and 1.978% on VSS against 3%, and every current could grow by a factor of 1.517 before the budget is spent.
- The slice drew 67.6 mW in the window, 58.5 mW (86.5%) of it in its ten macros. The top drew 555.7 mW, of which 541.0 mW was in the eight slices (467.9 mW in their 80 macros) and 14.8 mW in its own cells.
- The window runs from 1174 to 3274 ns, 2,100 cycles. The four update ports hold req_valid high throughout, so they offer four updates a cycle, and the block takes 3.341 a cycle, as the bench measured. The link sends 0.911 messages a cycle and takes 0.470 fills. The slice activity is counted on u_slice_0 alone, and the top counts every slice at the power of that one.

The voltage files give the layer M1 for every pin, the slices at the top included, so the layer column does not show where in the grid the drop builds up. The most loaded grid segments carry 0.620 mA in the slice and up to 3.154 mA at the top. ASAP7's technology LEF sets no current limits, so they are not judged.

.. include:: ir_report_tables.rst

Macro power against the specification
-------------------------------------

The specification takes 3 mW for each macro, 240 mW for the 80. Sign-off counts 5.849 mW for each, 58.49 mW for the ten in a slice, and the figure has two parts:

- 3.000 mW is ``power.macro_mw.fakeram_256x64`` from ``signoff/qsc_slice.limits.toml``. Sign-off adds this figure to each instance on top of what Liberty gives, so the estimate of the specification enters as an extra load and does not replace the Liberty power.
- 2.849 mW comes from the Liberty view of the macro (``$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib``) with the activity at its pins. The clock pin's table gives 1.345 pJ for each rise and each fall at every slew. The macro clocks are free-running at two transitions a ns, and the clock power is charged whether or not ce_in is high (0.548 of the window on u_bank0.u_tag.u_sram), which makes 2.690 mW. Leakage adds 0.129 mW, ce_in and we_in add 0.009 mW, and the nets that rd_out drives add 0.021 mW.

Note that the internal power that sign-off gives each macro matches the clock, ce_in and we_in pins alone. The 0.013 pJ tables of the addr_in and wd_in buses would add another 0.366 mW for each macro at the window's activity, and they are not in the figure.

For the margin this means the following, all of it an estimate:

- If the macros draw what the specification assumes, sign-off counts them about twice. With 3 mW for each macro, or with the 2.85 mW of Liberty alone, the slice would draw 39.1 or 37.6 mW instead of 67.6 mW. Lower currents cannot raise the drop anywhere on a resistive grid with fixed sources, so every drop in this note is then an upper bound. How much lower the drops would be is not known without an IR run with the macro figure changed.
- If the macros draw more than the 5.85 mW counted, the 0.4% of the slice is the first limit reached. The macros carry only part of the drop in the slice, so they alone can draw at least 9% more (about 6.4 mW each) before the VSS drop of the slice reaches 0.4%. The total at 1.25 times peak has far more room, a factor of 1.517 on every current.
- The logic of both levels (73.1 mW in the slices and 14.8 mW at the top) stays below the specification's 120 mW. The power above the 0.36 W of the specification comes from the macros alone.

Figures not found
-----------------

- The macro's power at the slow and fast corners. Its Liberty view is typical only, and no characterized SRAM power is at hand to check the 3 mW estimate against.
- Dynamic drop. Sign-off solves static drop only.
- The activity of slices 1 to 7, since only u_slice_0 is counted.
- A drop at a slice cell with the top's grid and the slice's grid in one solve. The levels are solved apart, and the sum above follows the budget's own split. The top's voltage file gives one pin for each slice, and the files do not say which of the slice's pin shapes it stands for.
- Drops with ``power.macro_mw`` removed or set to the Liberty figure, which would need new IR runs.
