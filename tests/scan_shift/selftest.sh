#!/bin/bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan_shift
out=""
if [ "${1:-}" = "-o" ]; then
    out=$2
    shift 2
fi
if [ $# -lt 2 ]; then
    echo "use: $0 [-o DIR] slice|top NETLIST [BLOCK_NETLIST...]"
    exit 2
fi
level=$1
netlist=$2
shift 2
out=${out:-$root/build/scan_shift/selftest_$level}
mkdir -p "$out"
jobs=${SCAN_SHIFT_JOBS:-4}
passed=0
failed=0

# BROKEN COPY
# Exit 100 means no copy could be made.
check_copy() {
    local mode=$1
    shift
    python3 "$here/break_chain.py" --members "$out/good/chain_members.txt" --mode "$mode" \
        "$netlist" "$out/$mode.v" > "$out/$mode.log" 2>&1 || return 100
    "$here/run.sh" -o "$out/$mode" "$level" "$out/$mode.v" "$@" >> "$out/$mode.log" 2>&1
}

# GOOD NETLIST
if [[ $netlist == *.odb ]]; then
    SCAN_SHIFT_ODB=$netlist SCAN_SHIFT_NETLIST=$out/netlist.v \
        openroad -exit -no_init -no_splash "$here/write_netlist.tcl" > "$out/netlist.log" 2>&1 \
        || { echo "netlist from $netlist failed, see $out/netlist.log"; exit 1; }
    netlist=$out/netlist.v
fi

# The top's one copy bypasses a head register, found by name, so it runs beside the good netlist on
# half the cores. A top run takes six minutes, most of them in a single Verilator thread.
modes="skip cross enable"
share=$jobs
if [ "$level" = top ]; then
    modes="bypass"
    share=$((jobs > 1 ? jobs / 2 : 1))
    (export SCAN_SHIFT_JOBS=$share; check_copy bypass "$@") &
    early=$!
fi
if SCAN_SHIFT_JOBS=$share "$here/run.sh" -o "$out/good" "$level" "$netlist" "$@" > "$out/good.log" 2>&1; then
    echo "PASS good netlist passes"
    passed=$((passed + 1))
else
    echo "FAIL good netlist fails, see $out/good.log"
    tail -n 20 "$out/good.log"
    echo "selftest: $passed passed, $((failed + 1)) failed"
    [ -z "${early:-}" ] || wait "$early"
    exit 1
fi

# BROKEN COPIES
for mode in $modes; do
    if [ "$mode" = bypass ]; then
        wait "$early"
    else
        check_copy "$mode" "$@"
    fi
    status=$?
    if [ $status -eq 100 ]; then
        echo "FAIL $mode: no broken copy, see $out/$mode.log"
        failed=$((failed + 1))
        continue
    fi
    # A tool error is not a catch. The report must list a failing chain.
    if [ $status -ne 0 ] && grep -qE "^ +([0-9]+|none) .* FAIL$" "$out/$mode.log"; then
        echo "PASS $mode is caught"
        passed=$((passed + 1))
    else
        echo "FAIL $mode is not caught (exit $status)"
        failed=$((failed + 1))
    fi
    sed -n '/^break_chain/p; /^chain /,/^scan_shift/p' "$out/$mode.log" | sed 's/^/    /'
done
echo "selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
