FLOW_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

FLOW_CORES = 8

# ECO INPUTS BY CONTENT
# The ECO rules take their scripts through copies in the build folder that are rewritten only when
# their content differs, so that a new checkout does not send a routed result through its ECO again.
eco_input = $(shell mkdir -p $(FLOW_REPO)/build/flow/eco_inputs && \
    { cmp -s $(FLOW_REPO)/$(1) $(FLOW_REPO)/build/flow/eco_inputs/$(subst /,_,$(1)) || \
      cp $(FLOW_REPO)/$(1) $(FLOW_REPO)/build/flow/eco_inputs/$(subst /,_,$(1)); } && \
    echo $(FLOW_REPO)/build/flow/eco_inputs/$(subst /,_,$(1)))

# The platform overwrites DONT_USE_CELLS, so the list goes on ORFS's command line. DFFHQx4 is barred
# because it has no scan twin. SDF* and ICG* stay barred for the resizer, which leaves the hand-placed
# gates and the swapped scan flops alone.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The RTL comes from designs/LEVEL.json unless SLICE_RTL or TOP_RTL names other files.
SLICE_VARIANT ?= base
SLICE_WORK = $(FLOW_REPO)/build/flow/qsc_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/qsc_slice/$(SLICE_VARIANT)
SLICE_OUTLINE = $(SLICE_WORK)/outline/$(SLICE_VARIANT).mk

TOP_VARIANT ?= base
TOP_WORK = $(FLOW_REPO)/build/flow/qsc_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/qsc_top/$(TOP_VARIANT)
TOP_OUTLINE = $(TOP_WORK)/outline/$(TOP_VARIANT).mk

# FLOW_HOME is checked only when a flow target runs, so that including this file costs nothing elsewhere.
ORFS_HOME = $(or $(FLOW_HOME),$(error FLOW_HOME must point at the OpenROAD-flow-scripts flow folder))
ORFS = $(MAKE) --no-print-directory -C $(ORFS_HOME) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
SLICE_ORFS = $(ORFS) DESIGN_CONFIG=$(FLOW_REPO)/flow/qsc_slice/config.mk WORK_HOME=$(SLICE_WORK) \
    FLOW_VARIANT=$(SLICE_VARIANT) $(if $(SLICE_RTL),SLICE_RTL='$(SLICE_RTL)')
# The top runs on 14 threads, after the slice (make views runs the levels one after the other); its
# detailed routing needs about 5 CPU hours a pass (run 15). Each stage repeats exactly only at its own
# fixed count. Runs 18 to 28 took 7 threads up to global routing, beside the slice's own run.
TOP_CORES = 14
TOP_ROUTE_CORES = 14
TOP_ORFS = $(MAKE) --no-print-directory -C $(ORFS_HOME) DONT_USE_CELLS='$(FLOW_DONT_USE)' DESIGN_CONFIG=$(FLOW_REPO)/flow/qsc_top/config.mk WORK_HOME=$(TOP_WORK) \
    FLOW_VARIANT=$(TOP_VARIANT) $(if $(TOP_RTL),TOP_RTL='$(TOP_RTL)') SLICE_VARIANT=$(SLICE_VARIANT) \
    SLICE_RESULT_VARIANT=$(SLICE_RESULT_VARIANT) \
    $(if $(SLICE_VIEWS),SLICE_VIEWS=$(SLICE_VIEWS))

.PHONY: slice-synth slice-outline slice-floorplan slice-place slice-cts slice-views slice-checks slice-image
.PHONY: slice-timing slice-cts-image slice-route slice-final slice-eco slice-eco-vt
.PHONY: top-synth top-outline top-floorplan top-place top-checks top-timing top-image
.PHONY: top-cts top-route top-final top-eco top-eco-vt top-bumps top-views slice-sdc

# SLICE
slice-synth:
	$(SLICE_ORFS) synth

# The outline is computed once, from the first synthesis, and then held. slice-outline computes it again.
$(SLICE_OUTLINE):
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) slice-synth
	mkdir -p $(dir $@)
	$(SLICE_ORFS) RUN_SCRIPT=$(FLOW_REPO)/flow/slice_outline.tcl RUN_LOG_NAME_STEM=1_3_outline run

slice-outline:
	rm -f $(SLICE_OUTLINE)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(SLICE_OUTLINE)

slice-floorplan: slice-synth $(SLICE_OUTLINE)
	$(SLICE_ORFS) floorplan

slice-place: slice-floorplan
	$(SLICE_ORFS) place

slice-cts: slice-place
	$(SLICE_ORFS) cts

slice-route: slice-cts
	$(SLICE_ORFS) route

# 6_final.odb, the final report, 6_final.v and the GDS.
slice-final: slice-route
	$(SLICE_ORFS) finish

# ECO on the routed slice, as the variant eco: the routed database, its SDC and SPEF are copied in,
# flow/slice_eco.tcl writes 6_1_fill, and the flow's final report and GDS steps follow. The threshold
# round on the ECO's layout (eco_vt, below) is the slice's result (SLICE_RESULT_VARIANT): sign-off,
# the top's GDS and the hand-off take it. The top's flow takes the views of the routed slice before
# its ECO, so that it can run beside it.
SLICE_RESULT_VARIANT = eco_vt
SLICE_ECO_RESULTS = $(SLICE_WORK)/results/asap7/qsc_slice/eco
SLICE_ECO_ORFS = $(ORFS) DESIGN_CONFIG=$(FLOW_REPO)/flow/qsc_slice/config.mk WORK_HOME=$(SLICE_WORK) FLOW_VARIANT=eco
slice-eco: slice-final
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(SLICE_ECO_RESULTS)/6_final.gds

$(SLICE_ECO_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.odb $(call eco_input,flow/slice_eco.tcl) \
    $(call eco_input,flow/clock_rail_spread.tcl)
	mkdir -p $(SLICE_ECO_RESULTS)
	for ext in odb sdc spef; do cp $(SLICE_RESULTS)/6_final.$$ext $(SLICE_ECO_RESULTS)/6_eco_start.$$ext || exit 1; done
	cp $(SLICE_RESULTS)/6_final.sdc $(SLICE_ECO_RESULTS)/5_route.sdc
	$(SLICE_ECO_ORFS) RUN_SCRIPT=$(FLOW_REPO)/flow/slice_eco.tcl RUN_LOG_NAME_STEM=6_eco run
	$(SLICE_ECO_ORFS) do-6_final.sdc do-6_report do-gds

# Threshold round on the ECO's routed layout, as the variant eco_vt: setup timed on the ECO's own
# extracted wires and mended by threshold swaps alone, which change no wire; then hold raised towards
# 5 ps by slower flavours where setup allows (flow/hold_vt.tcl).
SLICE_VT_RESULTS = $(SLICE_WORK)/results/asap7/qsc_slice/eco_vt
SLICE_VT_ORFS = $(ORFS) DESIGN_CONFIG=$(FLOW_REPO)/flow/qsc_slice/config.mk WORK_HOME=$(SLICE_WORK) FLOW_VARIANT=eco_vt
slice-eco-vt: slice-eco
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(SLICE_VT_RESULTS)/6_final.gds

$(SLICE_VT_RESULTS)/6_final.gds: $(SLICE_ECO_RESULTS)/6_final.gds $(call eco_input,flow/slice_eco_vt.tcl) \
    $(call eco_input,flow/hold_vt.tcl)
	mkdir -p $(SLICE_VT_RESULTS)
	for ext in odb sdc spef; do cp $(SLICE_ECO_RESULTS)/6_final.$$ext $(SLICE_VT_RESULTS)/6_eco_start.$$ext || exit 1; done
	cp $(SLICE_ECO_RESULTS)/6_final.sdc $(SLICE_VT_RESULTS)/5_route.sdc
	ECO_VT_STEP=choose $(SLICE_VT_ORFS) RUN_SCRIPT=$(FLOW_REPO)/flow/slice_eco_vt.tcl RUN_LOG_NAME_STEM=6_eco_vt_choose run
	ECO_VT_STEP=apply $(SLICE_VT_ORFS) RUN_SCRIPT=$(FLOW_REPO)/flow/slice_eco_vt.tcl RUN_LOG_NAME_STEM=6_eco_vt_apply run
	$(SLICE_VT_ORFS) do-6_final.sdc do-6_report do-gds

# The views come from the routed slice (or the stage that SLICE_VIEW_SOURCE names), each corner in a
# session of its own, with the final layout's extracted parasitics where the stage has them.
# make slice-views SLICE_VARIANT=eco writes those of the ECO's layout, to views_6_final_eco.
SLICE_VIEW_SOURCE = 6_final
# Port slews and load of the slice's views (flow/views.tcl), in ps and fF: setup at the largest input
# slew that the top may bring (also each input's max_transition in the view), hold at ideal input
# slews. The clock stays ideal and the outputs keep the SDC's 4 fF, which write_timing_model adds to
# every index of its output tables. So set, u_slice_0's clock-to-rsp_data[34] table reads 391 ps at
# the top's 5.3 fF, where flat timing gives 390 for the early path taken at the late derate (run 28);
# with a 20 ps clock (the BUFx16f that drives the pin) it read 401, and with 6 fF on the outputs 395.
SLICE_VIEW_PORTS = VIEW_INPUT_SLEW=150 VIEW_CLOCK_SLEW=0 VIEW_OUTPUT_LOAD=4
SLICE_VIEW_DIR = $(SLICE_WORK)/views_$(SLICE_VIEW_SOURCE)$(if $(filter-out base,$(SLICE_VARIANT)),_$(SLICE_VARIANT))
SLICE_RESULT_VIEW_DIR = $(SLICE_WORK)/views_6_final$(if $(filter-out base,$(SLICE_RESULT_VARIANT)),_$(SLICE_RESULT_VARIANT))
slice-views:
	for corner in slow fast typical; do \
	    VIEW_CORNER=$$corner VIEW_SOURCE=$(SLICE_VIEW_SOURCE) VIEW_DIR=$(SLICE_VIEW_DIR) $(SLICE_VIEW_PORTS) \
	    $(SLICE_ORFS) RUN_SCRIPT=$(FLOW_REPO)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done

slice-sdc:
	for mode in func shift; do \
	    VIEW_CORNER=slow VIEW_MODE=$$mode VIEW_SOURCE=$(SLICE_VIEW_SOURCE) VIEW_DIR=$(SLICE_VIEW_DIR) \
	    $(SLICE_ORFS) RUN_SCRIPT=$(FLOW_REPO)/flow/views.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode run || exit 1; \
	done

slice-checks: slice-place
	openroad -exit -no_init -no_splash -python $(FLOW_REPO)/scripts/check_floorplan.py \
	    $(SLICE_RESULTS)/3_place.odb $(FLOW_REPO)/flow/qsc_slice/config.mk
	for mode in func shift; do \
	    $(SLICE_ORFS) RUN_SCRIPT=$(FLOW_REPO)/scripts/ci_flow_checks.tcl RUN_LOG_NAME_STEM=3_checks_$$mode \
	        CHECK_DB=$(SLICE_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(FLOW_REPO)/constraints/qsc_slice.sdc \
	        SIGNOFF_MODE=$$mode run || exit 1; \
	done
	$(SLICE_ORFS) 3_place.odb.def
	python3 $(FLOW_REPO)/scripts/vt_share.py --max 25 $(SLICE_RESULTS)/3_place.odb.def

slice-image: slice-place
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(SLICE_RESULTS)/3_place.odb \
	    IMAGE_FILE=$(FLOW_REPO)/build/flow/qsc_slice_$(SLICE_VARIANT)_place.png \
	    openroad -gui -no_init -no_splash $(FLOW_REPO)/flow/save_image.tcl

slice-timing:
	for corner in slow fast; do \
	    TIMING_CORNER=$$corner TIMING_SOURCE=4_cts $(SLICE_ORFS) RUN_SCRIPT=$(FLOW_REPO)/flow/stage_timing.tcl \
	        RUN_LOG_NAME_STEM=4_timing_func_$$corner run || exit 1; \
	done

slice-cts-image:
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(SLICE_RESULTS)/4_cts.odb \
	    IMAGE_FILE=$(FLOW_REPO)/build/flow/qsc_slice_$(SLICE_VARIANT)_cts.png \
	    openroad -gui -no_init -no_splash $(FLOW_REPO)/flow/save_image.tcl

# TOP
# The top needs the slice abstract and its slow and fast views (qsc_slice.lef, qsc_slice_slow.lib,
# qsc_slice_fast.lib), from the slice results of SLICE_VARIANT or from the folder SLICE_VIEWS.
top-synth:
	$(TOP_ORFS) NUM_CORES=$(TOP_CORES) synth

$(TOP_OUTLINE):
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-synth
	mkdir -p $(dir $@)
	$(TOP_ORFS) NUM_CORES=$(TOP_CORES) RUN_SCRIPT=$(FLOW_REPO)/flow/top_outline.tcl RUN_LOG_NAME_STEM=1_3_outline run

top-outline:
	rm -f $(TOP_OUTLINE)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(TOP_OUTLINE)

top-floorplan: top-synth $(TOP_OUTLINE)
	$(TOP_ORFS) NUM_CORES=$(TOP_CORES) floorplan

top-place: top-floorplan
	$(TOP_ORFS) NUM_CORES=$(TOP_CORES) place

top-cts: top-place
	$(TOP_ORFS) NUM_CORES=$(TOP_CORES) cts

top-route: top-cts
	$(TOP_ORFS) NUM_CORES=$(TOP_CORES) grt
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) route

top-final: top-route
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) finish

# ECO on the routed top, as the variant eco, timed with the routed slice's views, in four stages, each
# started again only when its own inputs change: the routed database, its SDC and SPEF are copied in
# and flow/top_eco.tcl repairs (6_eco_repair); flow/top_eco_grt.tcl routes every net globally, with the
# base flow's routing resources (6_eco_grt); flow/top_eco_route.tcl routes every net in detail
# (6_1_fill); the flow's final report and GDS steps follow.
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/qsc_top/eco
TOP_ECO_ORFS = $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) FLOW_VARIANT=eco SLICE_VIEWS=$(SLICE_RESULT_VIEW_DIR)
top-eco: top-final
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(TOP_ECO_RESULTS)/6_final.gds

# The ECO sources the committed SDC afresh (flow/top_eco.tcl), so a change of its content sends the top
# through its ECO again, as does a change of the slice's result views, which the ECO times the top
# against (a digest in the build folder, rewritten only when it differs).
slice_result_views_digest = $(shell mkdir -p $(FLOW_REPO)/build/flow/eco_inputs && \
    digest=$$(cat $(SLICE_RESULT_VIEW_DIR)/qsc_slice.lef $(SLICE_RESULT_VIEW_DIR)/qsc_slice_slow.lib \
        $(SLICE_RESULT_VIEW_DIR)/qsc_slice_fast.lib $(SLICE_RESULT_VIEW_DIR)/qsc_slice_typical.lib 2>/dev/null | md5sum) && \
    file=$(FLOW_REPO)/build/flow/eco_inputs/slice_result_views.md5 && \
    { [ -f $$file ] && [ "$$(cat $$file)" = "$$digest" ] || echo "$$digest" > $$file; } && echo $$file)

$(TOP_ECO_RESULTS)/6_eco_repair.odb: $(TOP_RESULTS)/6_final.odb $(call eco_input,flow/top_eco.tcl) \
    $(call eco_input,flow/top_channel_buffers.tcl) \
    $(call eco_input,constraints/qsc_top.sdc) $(slice_result_views_digest)
	mkdir -p $(TOP_ECO_RESULTS)
	for ext in odb sdc spef; do cp $(TOP_RESULTS)/6_final.$$ext $(TOP_ECO_RESULTS)/6_eco_start.$$ext || exit 1; done
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	$(TOP_ECO_ORFS) RUN_SCRIPT=$(FLOW_REPO)/flow/top_eco.tcl RUN_LOG_NAME_STEM=6_eco run

$(TOP_ECO_RESULTS)/6_eco_grt.odb: $(TOP_ECO_RESULTS)/6_eco_repair.odb $(call eco_input,flow/top_eco_grt.tcl) \
    $(call eco_input,flow/top_pre_grt.tcl) $(call eco_input,flow/top_channel_buffers.tcl)
	$(TOP_ECO_ORFS) RUN_SCRIPT=$(FLOW_REPO)/flow/top_eco_grt.tcl RUN_LOG_NAME_STEM=6_eco_grt run

$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_ECO_RESULTS)/6_eco_grt.odb $(call eco_input,flow/top_eco_route.tcl)
	$(TOP_ECO_ORFS) RUN_SCRIPT=$(FLOW_REPO)/flow/top_eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route run

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_ECO_ORFS) do-6_final.sdc do-6_report do-gds

# Threshold round and grid on the ECO's routed layout, as the variant eco_vt (flow/top_eco_vt.tcl):
# setup and slew by threshold swaps alone, hold raised towards 8 ps by slower flavours where setup
# allows (flow/hold_vt.tcl), and the M8 and M9 grid drawn again with an M7 strap of each
# net over each slice's centre (flow/top_grid.tcl); no signal wire changes.
TOP_VT_RESULTS = $(TOP_WORK)/results/asap7/qsc_top/eco_vt
TOP_VT_ORFS = $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) FLOW_VARIANT=eco_vt SLICE_VIEWS=$(SLICE_RESULT_VIEW_DIR)
top-eco-vt: top-eco
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(TOP_VT_RESULTS)/6_final.gds

$(TOP_VT_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_final.gds $(call eco_input,flow/top_eco_vt.tcl) $(call eco_input,flow/top_grid.tcl) \
    $(call eco_input,flow/hold_vt.tcl)
	mkdir -p $(TOP_VT_RESULTS)
	for ext in odb sdc spef; do cp $(TOP_ECO_RESULTS)/6_final.$$ext $(TOP_VT_RESULTS)/6_eco_start.$$ext || exit 1; done
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_VT_RESULTS)/5_route.sdc
	ECO_VT_STEP=choose $(TOP_VT_ORFS) RUN_SCRIPT=$(FLOW_REPO)/flow/top_eco_vt.tcl RUN_LOG_NAME_STEM=6_eco_vt_choose run
	ECO_VT_STEP=apply $(TOP_VT_ORFS) RUN_SCRIPT=$(FLOW_REPO)/flow/top_eco_vt.tcl RUN_LOG_NAME_STEM=6_eco_vt_apply run
	$(TOP_VT_ORFS) do-6_final.sdc do-6_report do-gds

# The top's result is the threshold round's layout (TOP_RESULT_VARIANT); its views are written from
# that layout, with the slice's result views: make top-views after make top-eco-vt.
TOP_RESULT_VARIANT = eco_vt
TOP_RESULT_ORFS = $(TOP_ORFS) NUM_CORES=$(TOP_CORES) FLOW_VARIANT=$(TOP_RESULT_VARIANT) SLICE_VIEWS=$(SLICE_RESULT_VIEW_DIR)
TOP_VIEW_DIR = $(TOP_WORK)/views_6_final$(if $(filter-out base,$(TOP_RESULT_VARIANT)),_$(TOP_RESULT_VARIANT))
# The top's port slews and load for its views, as for the slice's, with the SDC's output load.
TOP_VIEW_PORTS = VIEW_INPUT_SLEW=150 VIEW_CLOCK_SLEW=0 VIEW_OUTPUT_LOAD=4
top-views:
	for corner in slow fast typical; do \
	    VIEW_CORNER=$$corner VIEW_SOURCE=6_final VIEW_DIR=$(TOP_VIEW_DIR) $(TOP_VIEW_PORTS) \
	    $(TOP_RESULT_ORFS) RUN_SCRIPT=$(FLOW_REPO)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done
	for mode in func shift; do \
	    VIEW_CORNER=slow VIEW_MODE=$$mode VIEW_SOURCE=6_final VIEW_DIR=$(TOP_VIEW_DIR) \
	    $(TOP_RESULT_ORFS) RUN_SCRIPT=$(FLOW_REPO)/flow/views.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode run || exit 1; \
	done

# The bump source points of the top's sign-off configuration, from the M9 straps of the top's result.
top-bumps:
	BUMP_ODB=$(TOP_WORK)/results/asap7/qsc_top/$(TOP_RESULT_VARIANT)/6_final.odb BUMP_OUT=$(FLOW_REPO)/signoff/qsc_top_bumps.toml \
	    openroad -exit -no_init -no_splash $(FLOW_REPO)/scripts/bump_sources.tcl

# Only the scan chain rules apply to the top so far.
top-checks:
	openroad -exit -no_init -no_splash -python $(FLOW_REPO)/scripts/check_floorplan.py \
	    $(TOP_RESULTS)/3_place.odb $(FLOW_REPO)/flow/qsc_top/config.mk

# One stage at one corner in one mode, as sign-off times it: make top-timing TOP_TIMING_SOURCE=5_1_grt
# TOP_TIMING_CORNER=fast TOP_TIMING_MODE=shift.
TOP_TIMING_SOURCE ?= 3_place
TOP_TIMING_CORNER ?= slow
TOP_TIMING_MODE ?= func
top-timing:
	TIMING_CORNER=$(TOP_TIMING_CORNER) TIMING_SOURCE=$(TOP_TIMING_SOURCE) SIGNOFF_MODE=$(TOP_TIMING_MODE) \
	    $(TOP_ORFS) NUM_CORES=$(TOP_CORES) RUN_SCRIPT=$(FLOW_REPO)/flow/stage_timing.tcl \
	    RUN_LOG_NAME_STEM=$(TOP_TIMING_SOURCE)_timing_$(TOP_TIMING_MODE)_$(TOP_TIMING_CORNER) run

top-image:
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(TOP_RESULTS)/3_place.odb \
	    IMAGE_FILE=$(FLOW_REPO)/build/flow/qsc_top_$(TOP_VARIANT)_place.png \
	    openroad -gui -no_init -no_splash $(FLOW_REPO)/flow/save_image.tcl
