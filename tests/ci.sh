#!/bin/bash
# Continuous-integration checks: function and mutants, the four-state run, the slice through
# global placement with its own checks, and the early sign-off of both levels.
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/ci
rm -rf $logs
mkdir -p $logs
steps="function_top function_slice four_state slice_place early_slice slice_views slice_checks top_synth early_top"

step() {
    local name=$1
    shift
    if "$@" > $logs/$name.log 2>&1; then
        echo "PASS $name" | tee $logs/$name.result
    else
        echo "FAIL $name" | tee $logs/$name.result
        return 1
    fi
}

# FUNCTION AND FOUR-STATE, beside the flow
# A function run builds the bench three times (bench, coverage, mutants). A build takes four of the
# run's cores and waits while none is free, yet keeps about one busy, since one large file of the
# bench dominates. At -j 9 the top's three builds start together. The slice's third build waits for
# one of its first two and overlaps the top's simulations, which keeps the machine near 14 busy cores.
step function_top make function-top SIGNOFF_CORES=9 &
step function_slice make function-slice SIGNOFF_CORES=5 &
step four_state make four-state &

# SLICE THROUGH GLOBAL PLACEMENT
# The top's synthesis reads the slice's abstract; CI takes it from the placed slice. The slice's views
# and checks run one after the other, because every call of the slice's flow rewrites its stage stamps
# through one scratch file, and two calls at once can date a stamp anew and send the flow back to
# synthesis. A step whose input failed is not run.
{
    step slice_place make slice-place || exit
    step early_slice make early-slice SIGNOFF_CORES=2 &
    if step slice_views make slice-views SLICE_VIEW_SOURCE=3_place; then
        step top_synth make top-synth SLICE_VIEWS=$PWD/build/flow/qsc_slice/views_3_place &&
            step early_top make early-top SIGNOFF_CORES=2 &
    fi
    step slice_checks make slice-checks
    wait
} &
wait

# SUMMARY
passed=0
failed=0
for name in $steps; do
    if grep -q "^PASS" $logs/$name.result 2>/dev/null; then
        passed=$((passed + 1))
        continue
    fi
    failed=$((failed + 1))
    if [ -f $logs/$name.result ]; then
        echo "FAIL $name (tail of $logs/$name.log follows)"
        tail -n 25 $logs/$name.log
    else
        echo "FAIL $name (not run)"
    fi
done

grep -h -E "^(PASS|FAIL) |^SIGNOFF" $logs/function_*.log $logs/early_*.log 2>/dev/null
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
