#!/usr/bin/env bash
# Gate cell models against RTL memories and multipliers through synth_ecp5
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../../.." && pwd)
out=$root/build/tb/gate_cells
cells=$(yosys-config --datdir)/ecp5
mkdir -p "$out"

echo "cells: synthesizing the memory shapes and multipliers"
yosys -q -l "$out/yosys.log" -p "read_verilog $here/cell_suite.v; synth_ecp5 -top cell_suite; \
  rename cell_suite cell_suite_gate; stat; write_verilog -noattr $out/cell_suite_gate.v"
blocks=$(grep -E '^ +[0-9]+ +DP16KD' "$out/yosys.log" | tail -1 | awk '{print $1}')
multipliers=$(grep -E '^ +[0-9]+ +MULT18X18D' "$out/yosys.log" | tail -1 | awk '{print $1}')
echo "cells: $blocks DP16KD, $(grep -c 'DATA_WIDTH_A(32.d36)' "$out/cell_suite_gate.v") of them 36 bits wide, ${multipliers:-0} MULT18X18D"
[ "${blocks:-0}" -ge 5 ] || { echo "cells: the shapes did not all map to block RAM"; exit 1; }
[ "${multipliers:-0}" -ge 2 ] || { echo "cells: the products did not map to MULT18X18D"; exit 1; }

# The testbench's own TRELLIS_IO replaces the library one, as in tb/tb.mk
python3 "$root/tb/gate/split_modules.py" --exclude-module TRELLIS_IO "$cells/common_sim.vh" \
  -o "$out/yosys_common_sim.v" 2> /dev/null

echo "cells: simulating RTL against the netlist"
iverilog -g2005 -o "$out/cells.vvp" -s cell_tb -I "$cells" "$here/cell_tb.v" "$here/cell_suite.v" \
  "$out/cell_suite_gate.v" "$out/yosys_common_sim.v" "$cells/ccu2c_sim.vh" "$root/tb/gate/gate_cells_sim.v"
vvp -n "$out/cells.vvp"
