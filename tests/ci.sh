#!/bin/bash
# Continuous-integration checks: function and mutants, the four-state run, the slice through
# global placement with its own checks, and the early sign-off of both levels.
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/ci
mkdir -p $logs
passed=0
failed=0

step() {
    local name=$1
    shift
    if "$@" > $logs/$name.log 2>&1; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (tail of $logs/$name.log follows)"
        tail -n 25 $logs/$name.log
        failed=$((failed + 1))
    fi
}

# FUNCTION AND FOUR-STATE, beside the flow
( step function make function SIGNOFF_CORES=6 > $logs/function.result ) &
function_job=$!
( step four_state make four-state > $logs/four_state.result ) &
four_state_job=$!

# SLICE THROUGH GLOBAL PLACEMENT
step slice_place make slice-place
step slice_checks make slice-checks

# The top's synthesis reads the slice's abstract; CI takes it from the placed slice.
step slice_views make slice-views SLICE_VIEW_SOURCE=3_place
step top_synth make top-synth SLICE_VIEWS=$PWD/build/flow/qsc_slice/views_3_place
step early make early SIGNOFF_CORES=6

wait $function_job $four_state_job
for result in $logs/function.result $logs/four_state.result; do
    cat $result
    grep -q "^PASS" $result && passed=$((passed + 1)) || failed=$((failed + 1))
done

grep -h -E "^(PASS|FAIL) |^SIGNOFF" $logs/function.log $logs/early.log 2>/dev/null
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
