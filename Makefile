SIGNOFF_CORES ?= 12

include flow/flow.mk

.PHONY: test function function-top function-slice early early-slice early-top checks four-state model signoff views clean-signoff flat-timing

# CI
test:
	tests/ci.sh

function: function-top function-slice

function-top:
	signoff run signoff/qsc_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci_top_function

function-slice:
	signoff run signoff/qsc_slice.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci_slice_function

four-state:
	tests/four_state/run.sh build/four_state

early: early-slice early-top

early-slice:
	signoff run signoff/qsc_slice.toml --early $(SLICE_RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early_slice

early-top:
	signoff run signoff/qsc_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_CORES) --out build/signoff/early_top

# PROTOCOL MODELS (outside CI)
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model/murphi BUILD=$(CURDIR)/build/model

# HAND-OFF VIEWS (outside CI)
# GDS, abstract, Liberty at three corners, netlist, SPEF and one SDC a mode, for each level.
HANDOFF = build/handoff
views:
	$(MAKE) slice-final
	$(MAKE) slice-views
	$(MAKE) slice-eco-vt
	$(MAKE) slice-views slice-sdc SLICE_VARIANT=$(SLICE_RESULT_VARIANT)
	$(MAKE) top-eco-vt
	$(MAKE) top-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/qsc_slice $(HANDOFF)/qsc_top
	for ext in gds v spef; do \
	    cp $(SLICE_WORK)/results/asap7/qsc_slice/$(SLICE_RESULT_VARIANT)/6_final.$$ext $(HANDOFF)/qsc_slice/qsc_slice.$$ext && \
	    cp $(TOP_WORK)/results/asap7/qsc_top/$(TOP_RESULT_VARIANT)/6_final.$$ext $(HANDOFF)/qsc_top/qsc_top.$$ext || exit 1; \
	done
	cp $(SLICE_RESULT_VIEW_DIR)/qsc_slice.lef $(SLICE_RESULT_VIEW_DIR)/qsc_slice_*.lib $(SLICE_RESULT_VIEW_DIR)/qsc_slice_*.sdc $(HANDOFF)/qsc_slice/
	cp $(TOP_VIEW_DIR)/qsc_top.lef $(TOP_VIEW_DIR)/qsc_top_*.lib $(TOP_VIEW_DIR)/qsc_top_*.sdc $(HANDOFF)/qsc_top/
	ls -l $(HANDOFF)/*

# FLAT TIMING (outside CI)
# Both levels' final netlists and sign-off's parasitics, one mode and corner a session.
FLAT_MODE ?= func
FLAT_CORNER ?= slow
FLAT_SPEF = $(if $(filter slow,$(FLAT_CORNER)),SS,FF).spef
flat-timing:
	mkdir -p build/flat_timing
	FLAT_TOP_NETLIST=build/signoff/qsc_top/layout/final.v FLAT_SLICE_NETLIST=build/signoff/qsc_slice/layout/final.v \
	FLAT_TOP_SPEF=build/signoff/qsc_top/parasitics/$(FLAT_SPEF) FLAT_SLICE_SPEF=build/signoff/qsc_slice/parasitics/$(FLAT_SPEF) \
	FLAT_CORNER=$(FLAT_CORNER) FLAT_MODE=$(FLAT_MODE) FLAT_REPORT=build/flat_timing/$(FLAT_MODE)_$(FLAT_CORNER).rpt \
	    sta -no_init -exit scripts/flat_timing.tcl

# SIGN-OFF (outside CI)
# Every level to GDS, the sign-off command at each level, then the project's own checks. A failing step
# does not stop the rest; tests/signoff.sh lists every result and fails if any step failed.
signoff: views
	tests/signoff.sh
