#!/bin/bash
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan_shift
out=""
if [ "${1:-}" = "-o" ]; then
    out=$2
    shift 2
fi
if [ $# -lt 2 ] || { [ "$1" != slice ] && [ "$1" != top ]; }; then
    echo "use: $0 [-o DIR] slice|top NETLIST [BLOCK_NETLIST...]"
    exit 2
fi
level=$1
shift
out=${out:-$root/build/scan_shift/$level}
mkdir -p "$out"
out=$(cd "$out" && pwd)
jobs=${SCAN_SHIFT_JOBS:-4}
lib=${FLOW_HOME:?FLOW_HOME must name the OpenROAD-flow-scripts flow folder}/platforms/asap7/lib/NLDM
rm -f "$out"/*.log "$out/scan_shift"

stop() {
    echo "$1 failed, see $2"
    tail -n 15 "$2"
    echo "scan_shift: 0 chains passed, 1 failed"
    exit 1
}

# NETLISTS
netlists=()
for file in "$@"; do
    [ -f "$file" ] || { echo "no file $file"; echo "scan_shift: 0 chains passed, 1 failed"; exit 1; }
    if [[ $file == *.odb ]]; then
        netlist=$out/netlist${#netlists[@]}_$(basename "$file" .odb).v
        SCAN_SHIFT_ODB=$file SCAN_SHIFT_NETLIST=$netlist \
            openroad -exit -no_init -no_splash "$here/write_netlist.tcl" > "$out/netlist.log" 2>&1 \
            || stop "netlist from $file" "$out/netlist.log"
        file=$netlist
    fi
    netlists+=("$(cd "$(dirname "$file")" && pwd)/$(basename "$file")")
done

# CELL MODELS
# read_liberty drops the clock gates, which have no output function. They get scan_shift_icg.v.
libraries=$(ls $lib/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_*.lib* 2>/dev/null | tr '\n' ' ')
[ -n "$libraries" ] || { echo "no ASAP7 Liberty files under $lib"; echo "scan_shift: 0 chains passed, 1 failed"; exit 1; }
yosys -q -l "$out/models.log" -p "read_liberty -ignore_miss_func $libraries; write_verilog -noattr $out/cells.v" \
    > /dev/null 2>&1 || stop "cell models" "$out/models.log"
yosys -q -l "$out/ports.log" -p "read_liberty -lib $libraries $lib/fakeram_256x64.lib; write_verilog -noattr -blackboxes $out/ports.v" \
    > /dev/null 2>&1 || stop "cell ports" "$out/ports.log"

# CHAINS
# Top chains 0 to 7 each hold one plain head register in front of their slice.
head_chains=""
if [ "$level" = top ]; then
    head_chains="0 1 2 3 4 5 6 7"
fi
python3 "$here/scan_chains.py" trace --top qsc_$level --ports "$out/ports.v" --models "$out/cells.v" "$root/model/fakeram_256x64.sv" \
    --head-chains $head_chains --out "$out" -- "${netlists[@]}" > "$out/trace.log" 2>&1 || stop "chain trace" "$out/trace.log"
cat "$out/trace.log"

iverilog -g2012 -o "$out/cell_check.vvp" -s cell_check "$out/cells.v" "$here/scan_shift_icg.v" "$out/cell_models.v" \
    "$out/cell_check.v" > "$out/cell_check.log" 2>&1 || stop "cell check build" "$out/cell_check.log"
vvp -n "$out/cell_check.vvp" >> "$out/cell_check.log" 2>&1 || stop "cell check" "$out/cell_check.log"

# SIMULATION
start=$SECONDS
verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module scan_shift_tb --Mdir "$out/obj" -o scan_shift -I"$out" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$root/tb/qsc_fault_pkg.sv" "$root/model/fakeram_256x64.sv" "$out/cells.v" "$here/scan_shift_icg.v" \
    "$out/cell_models.v" "${netlists[@]}" "$out/scan_shift_dut.sv" "$here/scan_shift_tb.sv" \
    > "$out/build.log" 2>&1 || stop "Verilator build" "$out/build.log"
echo "build: $((SECONDS - start)) s"
start=$SECONDS
"$out/obj/scan_shift" > "$out/sim.log" 2>&1 || stop "simulation" "$out/sim.log"
echo "simulation: $((SECONDS - start)) s"

# RESULT
python3 "$here/scan_chains.py" report --trace "$out/chains.json" "$out/cell_check.log" "$out/sim.log"
