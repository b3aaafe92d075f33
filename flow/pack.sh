#!/usr/bin/env bash
# Packing and device fit check
set -euo pipefail

if [ $# -gt 2 ]; then
  echo "usage: flow/pack.sh [NETLIST_JSON [OUT_DIR]]" >&2
  echo "  PACK_LPF= (empty) with PACK_OPTIONS=--out-of-context packs a unit alone" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-build/synth/screen.json}
out_dir=${2:-build/pack}
lpf=${PACK_LPF-$root/constraints/screen.lpf}
[ -f "$netlist" ] || { echo "pack: no netlist $netlist" >&2; exit 1; }
mkdir -p "$out_dir"

# Pack with the pin constraints, so every port must have its site
constraints=()
[ -z "$lpf" ] || constraints=(--lpf "$lpf")
echo "pack: packing $netlist with ${lpf:-no pin constraints}"
start=$(date +%s)
if ! nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$netlist" "${constraints[@]}" ${PACK_OPTIONS:-} \
    --pack-only --report "$out_dir/report.json" -l "$out_dir/nextpnr.log" -q; then
  echo "pack: FAIL, nextpnr stopped, see $out_dir/nextpnr.log" >&2
  grep -E '^ERROR' "$out_dir/nextpnr.log" >&2 || true
  exit 1
fi
echo "pack: done in $(( $(date +%s) - start )) s"

# Check the fit
python3 "$root/flow/utilization.py" pack "$out_dir/report.json" | tee "$out_dir/utilization.txt"
exit "${PIPESTATUS[0]}"
