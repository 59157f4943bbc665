SIGNOFF_CORES ?= 8

include flow/flow.mk

.PHONY: test function early checks four-state model signoff views clean-signoff

# CI
test:
	tests/ci.sh

function:
	signoff run signoff/qsc_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_top_function
	signoff run signoff/qsc_slice.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_slice_function

four-state:
	tests/four_state/run.sh build/four_state

early:
	signoff run signoff/qsc_slice.toml --early $(SLICE_RESULTS)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early_slice
	signoff run signoff/qsc_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_CORES) --out build/signoff/early_top

# PROTOCOL MODELS (outside CI)
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model/murphi BUILD=$(CURDIR)/build/model

# SIGN-OFF (outside CI)
signoff: four-state
	signoff run signoff/qsc_slice.toml -j $(SIGNOFF_CORES)
	signoff run signoff/qsc_top.toml -j $(SIGNOFF_CORES)
