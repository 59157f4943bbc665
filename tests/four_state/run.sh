#!/bin/bash
# Four-state run of the RTL in Icarus: yosys elaborates the SystemVerilog into plain Verilog first.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/four_state}
mkdir -p "$out"
files=$(python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('$root/designs/qsc_top.json'))['files']))")

# Kit cell and macro as empty modules: slang elaborates them as black boxes, Icarus takes the models.
cat > "$out/boxes.v" <<'BOXES'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in);
endmodule
BOXES

yosys -q -l "$out/yosys.log" -p "read_slang --empty-blackboxes $out/boxes.v $files; hierarchy -top qsc_top; proc; opt_clean; write_verilog -noattr $out/qsc_top_rtl.v"

iverilog -g2012 -o "$out/four_state.vvp" -s qsc_four_state_tb \
  "$root/tb/qsc_fault_pkg.sv" "$root/model/fakeram_256x64.sv" "$root/tb/cells/ICGx1_ASAP7_75t_R.v" "$out/qsc_top_rtl.v" \
  "$root/tests/four_state/qsc_four_state_tb.v"
vvp -n "$out/four_state.vvp" | tee "$out/four_state.log"
grep -q "^FOUR-STATE PASS" "$out/four_state.log"
