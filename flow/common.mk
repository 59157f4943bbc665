FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export NUM_CORES ?= 8
export FLOW_VARIANT ?= base
export WORK_HOME ?= $(REPO_DIR)/build/flow/$(DESIGN_NAME)

ifneq ($(origin DONT_USE_CELLS),command line)
  $(error DONT_USE_CELLS must be given on make's command line, because the platform overwrites it (see flow/flow.mk))
endif
ifeq ($(filter DFFHQx4%,$(DONT_USE_CELLS)),)
  $(error DONT_USE_CELLS must bar DFFHQx4, which has no scan twin)
endif

# RUN-TIME INPUTS
# Inputs are mirrored under the run folder and a copy is rewritten only when its content differs,
# so a checkout or a touched file does not send the flow back to synthesis.
INPUTS_DIR = $(WORK_HOME)/inputs/$(FLOW_VARIANT)
RESULTS_PATH = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)

# ORFS expands every variable once to record it, so the helpers do nothing without arguments.
mirror = $(if $(2),$(shell mkdir -p $(dir $(2)) && { cmp -s $(1) $(2) || cp $(1) $(2); } && echo $(2)))
mirror_all = $(foreach source,$(1),$(call mirror,$(source),$(INPUTS_DIR)/$(2)$(notdir $(source))))

define write_if_changed
$(if $(1),$(file >$(1).new,$(2))$(shell cmp -s $(1).new $(1) && rm -f $(1).new || mv -f $(1).new $(1)))
endef

# RTL files in the order of a level's design description.
design_files = $(if $(1),$(addprefix $(REPO_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REPO_DIR)/designs/$(1).json)))

stage_values = $(foreach name,$(1),$(name)=$($(name))$(newline_text))
define newline_text


endef

# SYNTHESIS
# The flow's default corner is the fast one. An empty adder map and -noabc at the coarse step leave the
# adders to ABC, which maps them for delay.
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000

# TIMING
# Both corners are repaired, slow for setup and both for hold. The SDCs hold test_mode and scan_en only
# in sign-off. Here they stay free so that hold repair sees the shift paths too.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SDC_FREE_TEST_PINS = 1
export HOLD_SLACK_MARGIN = 15

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
# Port budgets follow the built tree, so timing repair waits for post_cts.tcl, which reads the SDC again.
export SKIP_CTS_REPAIR_TIMING = 1

# STAGE DEPENDENCIES
# Each stage also depends on a stamp of its own settings and on the hooks that ORFS does not track.
# A stamp holds only settings made here or on the command line: values that the platform appends
# differ between ORFS's own make levels and would trigger a rerun every time.
# A configuration calls this last, once all its settings are known.
SYNTH_STAGE_VARS = DESIGN_NAME VERILOG_FILES SYNTH_HDL_FRONTEND SYNTH_ARGS ADDER_MAP_FILE ASAP7_USE_VT \
    CORNER DONT_USE_CELLS ABC_CLOCK_PERIOD_IN_PS SYNTH_BLACKBOXES
SDC_STAGE_VARS = SDC_FREE_TEST_PINS CORNERS
FLOORPLAN_STAGE_VARS = DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V \
    MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y SLICE_HOLD_STRIP
PLACE_STAGE_VARS = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN HOLD_SLACK_MARGIN
CTS_STAGE_VARS = SKIP_CTS_REPAIR_TIMING HOLD_SLACK_MARGIN

define stage_rules
$(call write_if_changed,$(INPUTS_DIR)/synth.stamp,$(call stage_values,$(SYNTH_STAGE_VARS)))
$(call write_if_changed,$(INPUTS_DIR)/sdc.stamp,$(call stage_values,$(SDC_STAGE_VARS)))
$(call write_if_changed,$(INPUTS_DIR)/floorplan.stamp,$(call stage_values,$(FLOORPLAN_STAGE_VARS)))
$(call write_if_changed,$(INPUTS_DIR)/place.stamp,$(call stage_values,$(PLACE_STAGE_VARS)))
$(call write_if_changed,$(INPUTS_DIR)/cts.stamp,$(call stage_values,$(CTS_STAGE_VARS)))
$(RESULTS_PATH)/1_1_yosys_canonicalize.rtlil: $(INPUTS_DIR)/synth.stamp $(SYNTH_CANONICALIZE_TCL)
$(RESULTS_PATH)/1_synth.odb: $(INPUTS_DIR)/sdc.stamp $(FLOW_SDC)
$(RESULTS_PATH)/2_1_floorplan.odb: $(INPUTS_DIR)/floorplan.stamp $(POST_FLOORPLAN_TCL)
$(RESULTS_PATH)/3_1_place_gp_skip_io.odb: $(INPUTS_DIR)/place.stamp $(POST_GLOBAL_PLACE_SKIP_IO_TCL)
$(RESULTS_PATH)/3_3_place_gp.odb: $(INPUTS_DIR)/place.stamp $(POST_GLOBAL_PLACE_TCL)
$(RESULTS_PATH)/3_4_place_resized.odb: $(POST_RESIZE_TCL)
$(RESULTS_PATH)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)
$(RESULTS_PATH)/4_1_cts.odb: $(INPUTS_DIR)/cts.stamp $(PRE_CTS_TCL) $(POST_CTS_TCL) $(FLOW_SDC)
endef
