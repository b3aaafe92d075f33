#!/usr/bin/env bash
# Netlist of screen_top for the gate-level smoke run
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
dut=${1:-}
out=${2:-}
if [ "$dut" = --from-json ]; then
  json=${2:-}
  out=${3:-}
fi
if [ "$dut" != rtl ] && [ "$dut" != standin ] && [ "$dut" != --from-json ] || [ -z "$out" ]; then
  echo "usage: tb/gate/synth_netlist.sh rtl|standin OUT.v" >&2
  echo "       tb/gate/synth_netlist.sh --from-json SYNTH.json OUT.v   (the netlist of flow/synth.sh)" >&2
  exit 2
fi

# Write the netlist that the flow synthesized, so that the smoke run sees the placed design
if [ "$dut" = --from-json ]; then
  [ -s "$json" ] || { echo "synth_netlist: no synthesized design in $json" >&2; exit 1; }
  mkdir -p "$(dirname "$out")"
  echo "synth_netlist: writing $out from $json"
  rm -f "$out"
  yosys -q -l "${out%.v}.yosys.log" -p "read_json $json; stat; write_verilog -noattr $out"
  [ -s "$out" ] || { echo "synth_netlist: yosys wrote no netlist" >&2; exit 1; }
  exit 0
fi

if [ "$dut" = rtl ]; then
  mapfile -t sources < <(find "$root/rtl" -name '*.v' | sort)
else
  sources=("$root/tb/standin/screen_top.v")
fi
[ ${#sources[@]} -gt 0 ] || { echo "synth_netlist: no sources" >&2; exit 1; }

includes=""
for folder in $(find "$root/rtl" -name '*.vh' -printf '%h\n' 2>/dev/null | sort -u); do includes+=" -I$folder"; done

mkdir -p "$(dirname "$out")"
echo "synth_netlist: synthesizing ${#sources[@]} files into $out"
yosys -q -l "${out%.v}.yosys.log" \
  -p "read_verilog$includes ${sources[*]}; synth_ecp5 -top screen_top; stat; write_verilog -noattr $out"
[ -s "$out" ] || { echo "synth_netlist: yosys wrote no netlist" >&2; exit 1; }
echo "synth_netlist: cells in the netlist"
tac "${out%.v}.yosys.log" | sed -n '1,/Printing statistics/p' | tac \
  | grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|TRELLIS_IO|EHXPLLL|ODDRX1F|IDDRX1F|CCU2C|\$_TBUF_)$' || true
