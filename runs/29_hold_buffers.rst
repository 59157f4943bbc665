29 Hold and scan-input buffers by endpoint
==========================================

Both levels carry a large share of delay buffers. In run 28's final databases (``eco_vt/6_final.odb`` of each level) the slice holds 6,073 hold buffers and 1,754 scan-input buffers among 32,630 standard cells, and the top 9,395 and 2,020 among 41,678. We followed every one of them to the endpoint it serves and timed those endpoints at FF in func mode, to see which clock skew or check each group pays for. Nothing in the layouts was changed.

Counting and timing
-------------------

``scripts/hold_buffers.tcl`` reads one level's database with the flow's fast-corner libraries (AO, INVBUF, OA, SIMPLE and SEQ in L, R and SL, as in the flow's fast corner), ``fakeram_256x64.lib`` and, at the top, the slice's fast view. The SPEF is read before ``constraints/qsc_slice.sdc`` or ``constraints/qsc_top.sdc`` (SIGNOFF_MODE func, clock tree built), as sign-off does, because the SDC picks each port's reference register from the timed clock arrivals. The two runs on copies of run 28's databases:

::

   lib=$FLOW_HOME/platforms/asap7/lib/NLDM
   fast="$(for vt in LVT RVT SLVT; do echo $lib/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_FF_nldm_211120.lib.gz \
       $lib/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz $lib/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib; done) \
       $lib/fakeram_256x64.lib"
   HOLD_DB=slice/6_final.odb HOLD_SPEF=slice/6_final.spef HOLD_LIBS="$fast" \
       HOLD_SDC=constraints/qsc_slice.sdc HOLD_SOURCE="run 28, eco_vt/6_final.odb" \
       HOLD_TABLES=runs/hold_buffers_tables.rst openroad -exit -no_splash -threads 2 scripts/hold_buffers.tcl
   HOLD_DB=top/6_final.odb HOLD_SPEF=top/6_final.spef HOLD_LIBS="$fast qsc_slice_fast.lib" \
       HOLD_SDC=constraints/qsc_top.sdc HOLD_SOURCE="run 28, eco_vt/6_final.odb" \
       HOLD_TABLES=runs/hold_buffers_tables.rst openroad -exit -no_splash -threads 2 scripts/hold_buffers.tcl

::

   hold_buffers: qsc_slice, worst hold slack 7.62 ps
   hold_buffers: 6073 hold buffers and 1754 scan-input buffers in 32630 standard cells
   hold_buffers: 7827 buffers serve 4293 endpoints
   hold_buffers: qsc_top, worst hold slack 1.66 ps
   hold_buffers: 9395 hold buffers and 2020 scan-input buffers in 41678 standard cells
   hold_buffers: 11415 buffers serve 5576 endpoints

The worst hold slacks equal run 28's sign-off at FF (+7.618 and +1.657 ps). The buffers are recognised by name: ``repair_timing -hold`` calls its buffers ``hold<n>``, and the tree step's buffer on a shared scan input is ``scan_hold_<n>`` (``flow/post_cts.tcl``, ``flow/top_post_cts.tcl``). Each buffer is followed forward through the delay buffers after it to the timing-check pins the chain drives. Where the chain drives a gate, the pin of the gate's fan-out with the least hold slack stands for the gate. A buffer is counted once, with the pin of least hold slack that it serves, and that pin's class is taken from the memory placement, the pin name (SI), the slice pins and the startpoint of its worst hold path.

The figures are means over the endpoints of a class, each taken from the worst hold path to the endpoint:

- Launch clock is the early arrival at the startpoint's clock pin. For a slice output this is the slice's clock pin. For an input port it is the register that the SDC names as the port's reference, at the mean clock arrival, since every minimum input delay is 0.
- Capture clock is the late arrival at the endpoint's clock pin, and hold time is the library's hold check at the endpoint as timed. The data must take at least capture less launch, plus hold time, plus the SDC's 8 ps of hold uncertainty, less the common-path pessimism.
- Buffer delay is the sum of the delay buffers' own delays (A to Y) on that path, without the wires between them.
- Slack without buffers is the slack less the buffer delay. Its minimum is the worst, and the last column counts the endpoints where it is negative.

The script stops when a class count does not add up to the buffers it found, or when a chain ends on no endpoint. On a copy of the slice's database with the output of ``hold11047`` disconnected it stopped with ``hold_buffers: the chain of scan_hold_07292 ends on no endpoint`` and wrote no table.

Slice
-----

.. include:: hold_buffers_tables.rst
   :start-after: .. table qsc_slice
   :end-before: .. end qsc_slice

Scan inputs take 6,719 of the 7,827 buffers, every scan-input buffer among them. A shift path runs from one flop's QN to the next flop's SI, mostly without logic, and the chains run up and down placement columns (``flow/scan_stitch.tcl``), so neighbours in a chain often hang on different leaves. The buffered scan inputs are clocked 28 ps after their launching flops on average, and 1,348 of the 3,808 would miss hold without their buffers.

The memory inputs have the widest window. Each memory's clock pin is reached through its own buffer, 47 to 88 ps after the registers that launch into it, and later for the rows further north, and the memory model's hold time is a flat 50 ps. A path into the u_way3 row must therefore take 146 ps from the launch clock. 689 buffers serve 267 of the 740 memory inputs (we_in, ce_in, addr_in and wd_in of ten macros), about one an input where the floorplan allowed for five. The tag row takes the most (298 on 70 pins) and would miss by 35 ps on average without them.

The link inputs and the other input ports share one cause. Each port's minimum input delay is 0 from the register nearest the slice's mean clock arrival (its early arrival is 164.8 ps at FF), and the registers that capture the link inputs are clocked 26 ps later. Without buffers, 74 of the 79 link-input endpoints would miss, and their mean slack would be -14.3 ps. The others are the remaining ports (85 endpoints and 155 buffers, req_data and ctl_epoch_interval the largest) and register paths in u_link, u_pipeline and u_miss_handler (51 endpoints, 66 buffers). Three SE pins in u_link, with 5 buffers, have no hold check in func mode, since scan_en is held at 0.

Top
---

.. include:: hold_buffers_tables.rst
   :start-after: .. table qsc_top
   :end-before: .. end qsc_top

Scan inputs again take most of the buffers (7,910 of 11,415), for the same reason as in the slice. The capture flops are clocked 56 ps after their launching flops on average, twice the slice's figure. The top's leaves differ more, since each early leaf carries its own chain of delay cells (652 clock_leaf_delay buffers). Without buffers, 2,076 of the 4,266 would miss, the worst by 79 ps.

The link inputs need the most buffers an endpoint (544 on 97, 5.6 each). The link ports count from the reference register of clk_core (357.8 ps), and the link input registers in u_link_unit (commit 6bc656e) are clocked 58 ps later. Every one of the 97 would miss without its buffers, by 54.5 ps on average. Run 22's sign-off had found hold at -11.2 ps at FF on link inputs such as mem_rsp_data[75], and the ECO of run 23 mended it with more hold buffers.

Slice outputs into the top's registers take 1,160 buffers on 630 endpoints. Their launch is read at the slice's clock pin (212.9 ps), and the slice's own tree and output path sit inside the view's clock-to-output, 214 ps on average from that pin. For scale, the slice's registers are clocked 177 ps after its clock port in the slice's own timing, about 27 ps of it in the port driver that the slice's SDC assumes. The capturing registers are clocked at 415.2 ps, 31 ps after the top's mean register arrival (383.9 ps). On this layout, 170 of the 630 would miss without their buffers.

No buffer at the top serves a slice input, and the worst hold slack at a slice data input is +30.1 ps (u_slice_1/req_data[11]). The input side of each slice port is buffered inside the slice instead, under the link inputs and others of the slice's table.

The others are the update inputs (upd*_req_data and upd*_rsp_ready, 179 endpoints and 449 buffers), which count from the reference register like the link inputs, and register paths across leaves in the spine (404 endpoints, 1,352 buffers). The link unit has the largest share of these (144 endpoints, 602 buffers), where the fill buffer's entries on their gated leaves feed fill_data. One such path launches at 340.9 ps from u_link_unit.u_fill_buffer.g_entry[5].data[11] and is captured at 428.9 ps. The ingress ports (129, 356), the return path (59, 175), the statistics counters (45, 156), the AXI registers (23, 54) and the crossbar (4, 9) follow.

At both levels, more than half the buffered endpoints would pass hold at FF on the final layout without their buffers (2,586 of the 4,290 timed in the slice, 2,851 of 5,576 at the top). The buffers were placed at the tree step with a 15 ps margin on placement parasitics and added to after global routing and in the ECOs (5 ps margin in the slice, 10 ps at the top), against clock arrivals that the later steps moved. No buffer was removed to test this.

Not measured
------------

- No fast-corner parasitics exist, so FF was timed with each level's ``6_final.spef``. ASAP7 has one RC set, and the worst hold slacks equal sign-off's at FF.
- The slow and typical corners and shift mode were not timed.
- The top read the slice's fast view as it stood at the start of this work (sha256 b52824df…). The views were written again after commit 35ff738, so this is not the view run 28's sign-off read (ce2c5555…), and the rows for slice outputs and slice inputs rest on the newer one.
- Slack without buffers subtracts only the buffers' own delays. Without the buffers the driver's load and the wires would change too, so it estimates the need and not a layout without buffers.
- A buffer that serves several endpoints, or a gate, is counted once, with its pin of least slack.
- Flat timing across both levels was not used, and its hold misses on slice outputs (-7.1 ps at FF in run 28) are not explained by these figures.
