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
passed=0
failed=0

# GOOD NETLIST
if [[ $netlist == *.odb ]]; then
    SCAN_SHIFT_ODB=$netlist SCAN_SHIFT_NETLIST=$out/netlist.v \
        openroad -exit -no_init -no_splash "$here/write_netlist.tcl" > "$out/netlist.log" 2>&1 \
        || { echo "netlist from $netlist failed, see $out/netlist.log"; exit 1; }
    netlist=$out/netlist.v
fi
if "$here/run.sh" -o "$out/good" "$level" "$netlist" "$@" > "$out/good.log" 2>&1; then
    echo "PASS good netlist passes"
    passed=$((passed + 1))
else
    echo "FAIL good netlist fails, see $out/good.log"
    tail -n 20 "$out/good.log"
    echo "selftest: $passed passed, $((failed + 1)) failed"
    exit 1
fi

# BROKEN COPIES
for mode in skip cross enable; do
    python3 "$here/break_chain.py" --members "$out/good/chain_members.txt" --mode "$mode" \
        "$netlist" "$out/$mode.v" > "$out/$mode.log" 2>&1
    if [ $? -ne 0 ]; then
        echo "FAIL $mode: no broken copy, see $out/$mode.log"
        failed=$((failed + 1))
        continue
    fi
    "$here/run.sh" -o "$out/$mode" "$level" "$out/$mode.v" "$@" >> "$out/$mode.log" 2>&1
    status=$?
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
