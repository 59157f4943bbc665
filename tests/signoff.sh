#!/bin/bash
# Sign-off of both levels from their final layouts, then the project's own checks.
set -uo pipefail
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:?FLOW_HOME must point at the OpenROAD-flow-scripts flow folder}
cores=${SIGNOFF_CORES:-8}
logs=build/signoff_steps
mkdir -p $logs
passed=0
failed=0
slice=build/flow/qsc_slice/results/asap7/qsc_slice/eco_vt
top=build/flow/qsc_top/results/asap7/qsc_top/eco_vt

step() {
    local name=$1
    shift
    if "$@" > $logs/$name.log 2>&1; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (tail of $logs/$name.log follows)"
        tail -n 15 $logs/$name.log
        failed=$((failed + 1))
    fi
}

# Only SIGNOFF PASS counts: an open item fails the step here, and the pending list says why.
# SIGNOFF_RECORD=1 renews runs/signoff.csv after a change that moves the main figures.
signoff_level() {
    signoff run signoff/$1.toml -j $2 ${SIGNOFF_RECORD:+--record}
    python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' build/signoff/$1/report.json
}

# SIGN-OFF COMMAND
# The slice runs whole before the top: the top's levels check and its power take the slice's own
# passing run. Run side by side, the top counted each slice at 0 mW and failed levels (run 31).
step signoff_slice signoff_level qsc_slice $cores
step top_bumps make top-bumps
step signoff_top signoff_level qsc_top $cores

# OWN CHECKS
step four_state tests/four_state/run.sh build/four_state
step scan_shift_slice tests/scan_shift/run.sh slice $slice/6_final.v
step scan_shift_top tests/scan_shift/run.sh top $top/6_final.v $slice/6_final.v
for mode in func shift; do
    for corner in slow fast; do
        step flat_timing_${mode}_$corner make flat-timing FLAT_MODE=$mode FLAT_CORNER=$corner
    done
done
step scan_enable_budget env BUDGET_ODB=build/signoff/qsc_top/layout/final.odb \
    BUDGET_SPEF=build/signoff/qsc_top/parasitics/SS.spef \
    BUDGET_SLICE_LIB=build/flow/qsc_slice/views_6_final_eco_vt/qsc_slice_slow.lib \
    openroad -exit -no_init -no_splash -threads 2 scripts/scan_enable_budget.tcl
step floorplan_slice openroad -exit -no_init -no_splash -python scripts/check_floorplan.py \
    $slice/6_final.odb flow/qsc_slice/config.mk
step floorplan_top openroad -exit -no_init -no_splash -python scripts/check_floorplan.py \
    $top/6_final.odb flow/qsc_top/config.mk
step vt_share_slice python3 scripts/vt_share.py --max 25 $slice/6_final.def
step vt_share_top python3 scripts/vt_share.py --max 25 $top/6_final.def

echo "signoff: $passed passed, $failed failed"
[ $failed -eq 0 ]
