export DESIGN_NAME = qsc_slice
export DESIGN_NICKNAME = qsc_slice
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# SYNTHESIS
SLICE_RTL ?= $(call design_files,qsc_slice)
ifeq ($(strip $(SLICE_RTL)),)
  $(error no slice RTL: designs/qsc_slice.json is missing or lists no files)
endif
export VERILOG_FILES := $(call mirror_all,$(SLICE_RTL),rtl/)
export FLOW_SDC := $(call mirror,$(REPO_DIR)/constraints/qsc_slice.sdc,$(INPUTS_DIR)/qsc_slice.sdc)
$(call write_if_changed,$(INPUTS_DIR)/flow.sdc,source $(FLOW_SDC))
export SDC_FILE := $(INPUTS_DIR)/flow.sdc
export SYNTH_CANONICALIZE_TCL := $(call mirror,$(FLOW_DIR)/instance_lists.tcl,$(INPUTS_DIR)/instance_lists.tcl)

# The first threshold named gives the flops and clock buffers. RVT must stay in the list for the
# hand-placed ICGx1_ASAP7_75t_R.
export ASAP7_USE_VT = LVT RVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
export SLICE_AREA_ALLOWANCE = 1.20
export SLICE_UTILISATION = 0.56
export SLICE_HOLD_STRIP = 4.0
export OUTLINE_FILE = $(WORK_HOME)/outline/$(FLOW_VARIANT).mk
-include $(OUTLINE_FILE)

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export IO_CONSTRAINTS := $(call mirror,$(FLOW_DIR)/slice_pins.tcl,$(INPUTS_DIR)/slice_pins.tcl)
export POST_FLOORPLAN_TCL := $(call mirror,$(FLOW_DIR)/scan_swap.tcl,$(INPUTS_DIR)/scan_swap.tcl)

export MACRO_PLACEMENT_TCL := $(call mirror,$(FLOW_DIR)/slice_macros.tcl,$(INPUTS_DIR)/slice_macros.tcl)
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

export TAPCELL_TCL := $(call mirror,$(FLOW_DIR)/tapcell.tcl,$(INPUTS_DIR)/tapcell.tcl)
export PDN_TCL := $(call mirror,$(FLOW_DIR)/slice_pdn.tcl,$(INPUTS_DIR)/slice_pdn.tcl)

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL := $(call mirror,$(FLOW_DIR)/scan_stitch.tcl,$(INPUTS_DIR)/scan_stitch.tcl)
export POST_GLOBAL_PLACE_TCL := $(call mirror,$(FLOW_DIR)/connect_supply.tcl,$(INPUTS_DIR)/connect_supply.tcl)
export POST_RESIZE_TCL := $(POST_GLOBAL_PLACE_TCL)
export POST_DETAIL_PLACE_TCL := $(POST_GLOBAL_PLACE_TCL)

# CLOCK TREE
export PRE_CTS_TCL := $(call mirror,$(FLOW_DIR)/pre_cts.tcl,$(INPUTS_DIR)/pre_cts.tcl)
export POST_CTS_TCL := $(call mirror,$(FLOW_DIR)/post_cts.tcl,$(INPUTS_DIR)/post_cts.tcl)

# ROUTING
# The stock global-route adjustment (0.25 on M2 to M6), clock wires from M4, and the stock repair after
# global routing with both corners and the hold margin above.

$(eval $(stage_rules))
