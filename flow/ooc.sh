#!/usr/bin/env bash
# Out-of-context timing of one unit
set -euo pipefail

if [ $# -lt 1 ] || [ $# -gt 3 ]; then
  echo "usage: flow/ooc.sh MODULE [MHZ [OUT_ROOT]]" >&2
  echo "  synthesizes MODULE alone from flow/rtl.f and places and routes it without pins" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
module=$1
mhz=${2:-120}
out=${3:-build/ooc}/$module

# Synthesize the unit from the design's file list
"$root/flow/synth.sh" "$root/flow/rtl.f" "$out/synth.json" "$module"

# Place and route without pins or floorplan
PNR_LPF= PNR_FLOORPLAN= PNR_OPTIONS="--out-of-context --freq $mhz" \
  "$root/flow/pnr.sh" 1 "$out/synth.json" "$out" || true

# Report the clock against the unit target
log=$out/seed1/nextpnr.log
[ -f "$log" ] || { echo "ooc: $module has no nextpnr log" >&2; exit 1; }
line=$(grep -E "Max frequency for clock" "$log" | tail -n 1)
[ -n "$line" ] || { echo "ooc: $module log has no clock figure" >&2; exit 1; }
echo "ooc: $module: $line"
grep -qE "PASS at" <<< "$line"
