#!/bin/bash
# Synthesis of the I/O modules and out-of-context timing of the port wrappers
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${IO_BUILD:-$root/build/io/synth}
target_mhz=${TARGET_MHZ:-167}
floor_mhz=${FLOOR_MHZ:-160}
mkdir -p "$out"
cd "$root"

for tool in yosys nextpnr-ecp5; do
  if ! command -v $tool > /dev/null; then
    echo "missing tool: $tool"
    exit 1
  fi
done

sources="rtl/common/*.v rtl/io/*.v rtl/mac/*.v"
failed=0

# Synthesize every top module of the area
printf "%-14s %7s %7s %7s %5s\n" module LUT4 CCU2C FF BRAM
for top in xfifo crc32 gray_count_sync fwft_stage clock_gen reset_ctrl rx_watchdog \
           mac_rx mac_tx return_check net_port gw_port; do
  if ! yosys -p "read_verilog $sources; synth_ecp5 -top $top; stat" > "$out/$top.synth.log" 2>&1; then
    echo "$top: synthesis failed (see $out/$top.synth.log)"
    failed=1
    continue
  fi
  stats=$(sed -n '/^[0-9.]* Printing statistics/,$p' "$out/$top.synth.log" | tail -n 40)
  count() { echo "$stats" | awk -v cell=$1 '$2 == cell { n = $1 } END { print n + 0 }'; }
  printf "%-14s %7s %7s %7s %5s\n" $top $(count LUT4) $(count CCU2C) $(count TRELLIS_FF) $(count DP16KD)
done

# Time the port wrappers alone. Out of context there are no pads, so the
# DDR I/O cells are replaced by fabric flops and the input delays by wires
# for this run only; the pin timing belongs to the I/O budget.
for top in net_port gw_port; do
  echo "timing $top at $target_mhz MHz, out of context"
  yosys -p "read_verilog $sources tests/unit/io/ooc_ddr_fabric.v; chtype -map IDDRX1F ooc_iddr;
            chtype -map DELAYG ooc_delay; chtype -map ODDRX1F ooc_oddr; synth_ecp5 -top $top -json $out/${top}_ooc.json" \
    > "$out/${top}_ooc.synth.log" 2>&1 || { echo "$top: synthesis failed"; failed=1; continue; }
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq $target_mhz --seed 1 \
    --json "$out/${top}_ooc.json" > "$out/${top}_ooc.pnr.log" 2>&1
  lines=$(grep -E "Max frequency for clock" "$out/${top}_ooc.pnr.log" | tail -n 3)
  if [ -z "$lines" ]; then
    echo "$top: no timing report (see $out/${top}_ooc.pnr.log)"
    failed=1
    continue
  fi
  echo "$lines" | sed -e 's/^Info: *//' -e 's/^ERROR: *//' -e 's/^/  /'
  grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD" "$out/${top}_ooc.pnr.log" | head -n 3 | sed 's/^Info: */  /'
  while read -r mhz; do
    if awk -v f=$mhz -v floor=$floor_mhz 'BEGIN { exit !(f < floor) }'; then
      echo "  below $floor_mhz MHz"
      failed=1
    fi
  done < <(echo "$lines" | sed -E 's/.*: ([0-9.]+) MHz.*/\1/')
done

[ $failed -eq 0 ] && echo "synthesis and timing: PASS" || echo "synthesis and timing: FAIL"
exit $failed
