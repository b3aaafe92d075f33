#!/usr/bin/env bash
# Four-state run of screen_top in Icarus
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
dut=${1:-rtl}
timeout_seconds=${XCHECK_TIMEOUT:-600}
out=$root/build/tb/icarus/$dut
mkdir -p "$out"

# Check the tools first
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || { echo "xcheck: $tool is not installed" >&2; exit 1; }
done

case "$dut" in
  rtl)
    mapfile -t design < <(find "$root/rtl" -name '*.v' | sort)
    design+=("$root/tb/sim/ecp5_prims.v")
    defines=(-DXCHECK_RTL)
    ;;
  standin)
    design=("$root/tb/standin/screen_top.v")
    defines=()
    ;;
  *)
    echo "usage: tb/icarus/run_xcheck.sh [rtl|standin]" >&2
    exit 2
    ;;
esac
for file in "${design[@]}"; do
  [ -f "$file" ] || { echo "xcheck: missing $file" >&2; exit 1; }
done
sram_model=$root/tb/models/zbt_sram.v
[ -f "$sram_model" ] || sram_model=$root/tb/standin/zbt_sram.v

echo "xcheck: compiling $dut with Icarus"
rm -f "$out/xcheck.vvp" "$out/xcheck.log"
includes=()
for folder in $(find "$root/rtl" -name '*.vh' -printf '%h\n' 2>/dev/null | sort -u); do includes+=(-I "$folder"); done
iverilog -g2005 -Wall -Wno-timescale -o "$out/xcheck.vvp" -s xcheck_tb "${defines[@]}" "${includes[@]}" \
  "$root/tb/icarus/xcheck_tb.v" "${design[@]}" "$sram_model" 2>&1 | grep -v "^$" | head -40 || true
[ -s "$out/xcheck.vvp" ] || { echo "xcheck: compilation failed" >&2; exit 1; }

# Run with a time limit, then judge the whole log, not only its verdict line
echo "xcheck: running, at most $timeout_seconds s"
status=0
timeout "$timeout_seconds" vvp -n "$out/xcheck.vvp" 2>&1 | tee "$out/xcheck.log" || status=$?
[ "$status" -ne 124 ] || { echo "xcheck: timed out after $timeout_seconds s" >&2; exit 1; }
[ "$status" -eq 0 ] || echo "xcheck: vvp exited with $status"
python3 "$root/tb/icarus/check_log.py" --dut "$dut" "$out/xcheck.log" && [ "$status" -eq 0 ]
