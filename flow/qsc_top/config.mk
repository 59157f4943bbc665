export DESIGN_NAME = qsc_top
export DESIGN_NICKNAME = qsc_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# SYNTHESIS
# The slice RTL itself is left out: its Liberty view stands in for it, and the frontend would otherwise
# hand the slice's parameters to a cell that has none.
TOP_RTL ?= $(call design_files,qsc_top)
ifeq ($(strip $(TOP_RTL)),)
  $(error no top RTL: designs/qsc_top.json is missing or lists no files)
endif
export VERILOG_FILES := $(call mirror_all,$(filter-out %/qsc_slice.sv,$(TOP_RTL)),rtl/)
export FLOW_SDC := $(call mirror,$(REPO_DIR)/constraints/qsc_top.sdc,$(INPUTS_DIR)/qsc_top.sdc)
$(call write_if_changed,$(INPUTS_DIR)/flow.sdc,source $(FLOW_SDC))
export SDC_FILE := $(INPUTS_DIR)/flow.sdc
export SYNTH_CANONICALIZE_TCL := $(call mirror,$(FLOW_DIR)/instance_lists.tcl,$(INPUTS_DIR)/instance_lists.tcl)
export ASAP7_USE_VT = LVT RVT SLVT

# The slices are one hardened block. Its abstract and per-corner views come from the slice run, and
# the Liberty view also makes synthesis treat qsc_slice as a black box. The top's flow takes the routed
# slice's views. With the tree-stage views (runs 18 and 20), the slice's clock-to-output arcs were
# 35 ps longer than routed (min_clock_tree_path 243 against 208 ps at the slow corner), so the flow's
# hold repair left 239 endpoints on slice outputs that sign-off, on the routed views, failed by up to
# 28 ps (run 18). The top's trunk is balanced to SLICE_INSERTION_PS below, not to the views' latency.
SLICE_VARIANT ?= base
SLICE_VIEWS ?= $(REPO_DIR)/build/flow/qsc_slice/views_6_final
MEMORY_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(SLICE_VIEWS)/qsc_slice.lef
export ADDITIONAL_LIBS = $(MEMORY_LIB) $(SLICE_VIEWS)/qsc_slice_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIB) $(SLICE_VIEWS)/qsc_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIB) $(SLICE_VIEWS)/qsc_slice_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MEMORY_LIB) $(SLICE_VIEWS)/qsc_slice_typical.lib
# The slice's result: the layout of its ECO.
SLICE_RESULT_VARIANT ?= eco_vt
export ADDITIONAL_GDS = $(REPO_DIR)/build/flow/qsc_slice/results/asap7/qsc_slice/$(SLICE_RESULT_VARIANT)/6_final.gds

# FLOORPLAN
export TOP_CHANNEL = 8.64
export TOP_AREA_ALLOWANCE = 1.20
export TOP_SPINE_UTILISATION = 0.50
export OUTLINE_FILE = $(WORK_HOME)/outline/$(FLOW_VARIANT).mk
-include $(OUTLINE_FILE)

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M7
export IO_CONSTRAINTS := $(call mirror,$(FLOW_DIR)/top_pins.tcl,$(INPUTS_DIR)/top_pins.tcl)
export POST_FLOORPLAN_TCL := $(call mirror,$(FLOW_DIR)/scan_swap.tcl,$(INPUTS_DIR)/scan_swap.tcl)

export MACRO_PLACEMENT_TCL := $(call mirror,$(FLOW_DIR)/top_macros.tcl,$(INPUTS_DIR)/top_macros.tcl)
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

export TAPCELL_TCL := $(call mirror,$(FLOW_DIR)/tapcell.tcl,$(INPUTS_DIR)/tapcell.tcl)
export PDN_TCL := $(call mirror,$(FLOW_DIR)/top_pdn.tcl,$(INPUTS_DIR)/top_pdn.tcl)

# PLACEMENT
# Chains 0 to 7 run through the slices in the RTL and go on through a share of the top's clk_core
# flops each. Chain 8 takes the clk_cfg flops alone.
export SCAN_CLOCK_CHAINS = clk_core:0,1,2,3,4,5,6,7 clk_cfg:8
# Every chain ends at the end of its part nearest the middle of the north edge, where the scan_out pins
# stand (x and y in um). Ended at the far end of its part, chain 7 ran 390 um to its pin and missed its
# budget by 74.9 ps after placement. Ended on the flops nearest that point, six chains met in one spot
# of the spine, fed over long scan hops, and global routing overflowed there (run 36).
export SCAN_TAIL_POINT = 204 505
# The spine's standard cells fill about 28% of it, and placement packs them into its centre at the
# platform's density of 0.60. Spread at 0.40, they cost the link unit's gather of the slice queues
# 170 ps of setup after global routing and cut the router's first pass only from 16,071 to 15,167
# violations (runs 14 and 15), so the platform's density stands.
export PLACE_DENSITY = 0.60
# Routability rounds are off at the top: ten of them took most of the 18 minutes of global placement
# and moved the worst 0.5% of tiles only from 1.10 to 1.09 of capacity. Timing-driven placement is off
# too: it starts by removing every buffer, the scan enable tree with them, and a dont-touch tree stops
# its own buffering (RSZ-3006). Setup repair after placement (top_resize.tcl) takes its place.
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 0
# scan_enable_tree.tcl stitches first, with scan_stitch.tcl from its own folder.
SCAN_STITCH_TCL := $(call mirror,$(FLOW_DIR)/scan_stitch.tcl,$(INPUTS_DIR)/scan_stitch.tcl)
export POST_GLOBAL_PLACE_SKIP_IO_TCL := $(call mirror,$(FLOW_DIR)/scan_enable_tree.tcl,$(INPUTS_DIR)/scan_enable_tree.tcl)
# top_reset_place.tcl puts each slice's reset register beside that slice's reset pin, then connects
# the supply as connect_supply.tcl does after the other placement steps.
CONNECT_SUPPLY_TCL := $(call mirror,$(FLOW_DIR)/connect_supply.tcl,$(INPUTS_DIR)/connect_supply.tcl)
# It also moves each port buffer that placement pulled away from its pin back beside the pin
# (top_port_buffers.tcl).
PORT_BUFFERS_TCL := $(call mirror,$(FLOW_DIR)/top_port_buffers.tcl,$(INPUTS_DIR)/top_port_buffers.tcl)
export POST_GLOBAL_PLACE_TCL := $(call mirror,$(FLOW_DIR)/top_reset_place.tcl,$(INPUTS_DIR)/top_reset_place.tcl)
export POST_RESIZE_TCL := $(call mirror,$(FLOW_DIR)/top_resize.tcl,$(INPUTS_DIR)/top_resize.tcl)
export POST_DETAIL_PLACE_TCL := $(CONNECT_SUPPLY_TCL)

# CLOCK TREE
# Clock wires are estimated on M5, where the tree is routed, rather than at the platform's average.
# The slices' clock pins leave the tree before it is built (top_pre_cts.tcl), so the builder balances
# registers and clock gates with their insertion delay.
# SLICE_INSERTION_PS is the routed slice's mean clock latency at the slow corner (sign-off run 17,
# clock_latency_ns 0.302; run 11's slice had 0.285).
export PRE_CTS_TCL := $(call mirror,$(FLOW_DIR)/top_pre_cts.tcl,$(INPUTS_DIR)/top_pre_cts.tcl)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets
export SLICE_INSERTION_PS = 302
export POST_CTS_TCL := $(call mirror,$(FLOW_DIR)/top_post_cts.tcl,$(INPUTS_DIR)/top_post_cts.tcl)
export TOP_CLOCK_TRUNK_TCL := $(call mirror,$(FLOW_DIR)/top_clock_trunk.tcl,$(INPUTS_DIR)/top_clock_trunk.tcl)
export TOP_CLOCK_LEAVES_TCL := $(call mirror,$(FLOW_DIR)/top_clock_leaves.tcl,$(INPUTS_DIR)/top_clock_leaves.tcl)
export TOP_CLOCK_REGROUP_TCL := $(call mirror,$(FLOW_DIR)/top_clock_regroup.tcl,$(INPUTS_DIR)/top_clock_regroup.tcl)

# REPAIR
# Every repair_design keeps 20% below the slew limit. Without a margin, the repair after global
# routing left 49 pins over 320 ps at the slow corner (run 22): inverters in the spine that drive
# slice inputs over 40 to 250 um, and the output buffers of the configuration port; sign-off, on the
# extracted wires, found 229 (run 18).
export SLEW_MARGIN = 20

# ROUTING
# Signals and clocks stay on M2 to M7 (MAX_ROUTING_LAYER above), under the M8 and M9 grid.
export PRE_GLOBAL_ROUTE_TCL := $(call mirror,$(FLOW_DIR)/top_pre_grt.tcl,$(INPUTS_DIR)/top_pre_grt.tcl)
CHANNEL_BUFFERS_TCL := $(call mirror,$(FLOW_DIR)/top_channel_buffers.tcl,$(INPUTS_DIR)/top_channel_buffers.tcl)
export PRE_FINAL_REPORT_TCL := $(call mirror,$(FLOW_DIR)/top_final_rc.tcl,$(INPUTS_DIR)/top_final_rc.tcl)

FLOORPLAN_STAGE_VARS += TOP_CHANNEL TOP_SPINE
PLACE_STAGE_VARS += SCAN_CLOCK_CHAINS SCAN_TAIL_POINT
CTS_STAGE_VARS += CTS_ARGS SLICE_INSERTION_PS
$(eval $(stage_rules))
$(RESULTS_PATH)/4_1_cts.odb: $(TOP_CLOCK_TRUNK_TCL) $(TOP_CLOCK_LEAVES_TCL) $(TOP_CLOCK_REGROUP_TCL)
$(RESULTS_PATH)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL) $(CHANNEL_BUFFERS_TCL)
$(RESULTS_PATH)/3_1_place_gp_skip_io.odb: $(SCAN_STITCH_TCL)
$(RESULTS_PATH)/3_3_place_gp.odb: $(CONNECT_SUPPLY_TCL) $(PORT_BUFFERS_TCL)

# The slice views are inputs by content: the abstract from the floorplan on, the Liberty views from the
# first stage that times (repair after placement).
slice_view_digest = $(firstword $(shell cat $(addprefix $(SLICE_VIEWS)/qsc_slice,$(1)) 2>/dev/null | md5sum))
$(call write_if_changed,$(INPUTS_DIR)/slice_lef.stamp,$(call slice_view_digest,.lef))
$(call write_if_changed,$(INPUTS_DIR)/slice_lib.stamp,$(call slice_view_digest,_slow.lib _fast.lib _typical.lib))
$(RESULTS_PATH)/2_1_floorplan.odb: $(INPUTS_DIR)/slice_lef.stamp
$(RESULTS_PATH)/3_4_place_resized.odb: $(INPUTS_DIR)/slice_lib.stamp
# The repair margins are inputs of every stage from the repair after placement on.
$(call write_if_changed,$(INPUTS_DIR)/repair.stamp,$(call stage_values,SLEW_MARGIN CAP_MARGIN))
$(RESULTS_PATH)/3_4_place_resized.odb: $(INPUTS_DIR)/repair.stamp
