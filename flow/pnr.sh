#!/usr/bin/env bash
# Place and route, one seed
set -euo pipefail

# Read the whole script before running it, so that an edit cannot upset a
# run that is still going
{
if [ $# -lt 1 ] || [ $# -gt 3 ] || ! [[ $1 =~ ^[0-9]+$ ]]; then
  echo "usage: flow/pnr.sh SEED [NETLIST_JSON [OUT_ROOT]]" >&2
  echo "  PNR_LPF= (empty) with PNR_OPTIONS='--out-of-context --freq MHZ' runs a unit alone" >&2
  echo "  PNR_FLOORPLAN= (empty) places without flow/floorplan.py, which a unit run never uses" >&2
  echo "  PNR_LIMIT=SECONDS stops nextpnr at that wall-clock time" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
seed=$1
netlist=${2:-build/synth/screen.json}
out=${3:-build/pnr}/seed$seed
lpf=${PNR_LPF-$root/constraints/screen.lpf}
[ -f "$netlist" ] || { echo "pnr: no netlist $netlist" >&2; exit 1; }
mkdir -p "$out"
rm -f "$out"/{nextpnr.log,report.json,routed.json,screen.config,placed.svg,time.txt,status.txt}

# Gather the constraints and outputs
# Each seed writes only into its own folder, so seeds can run side by side.
constraints=()
[ -z "$lpf" ] || constraints=(--lpf "$lpf")
default_floorplan=$root/flow/floorplan.py
[ -n "$lpf" ] || default_floorplan=""
floorplan=${PNR_FLOORPLAN-$default_floorplan}
[ -z "$floorplan" ] || constraints+=(--pre-place "$floorplan")
config=(--textcfg "$out/screen.config")
[[ " ${PNR_OPTIONS:-} " != *" --out-of-context "* ]] || config=()

# Place and route
# The static placer is used because it was quicker than the default heap
# placer on a design of 45,000 LUTs and left less wire to route. The heap
# placer of nextpnr 0.11 also fails to legalise cells into the regions of
# flow/floorplan.py.
placer=${PNR_PLACER:-static}
echo "pnr: seed $seed, $placer placer, ${floorplan:-no floorplan}, $netlist into $out"
echo "--seed $seed --placer $placer ${PNR_OPTIONS:-}" > "$out/options.txt"
# Stop a seed at the wall-clock limit, so that a seed whose router stalls
# ends in a report like the others
limit=${PNR_LIMIT:-0}
stopper=()
[ "$limit" = 0 ] || stopper=(timeout --signal=TERM --kill-after=60 "$limit")
start=$(date +%s)
status=0
/usr/bin/time -f "%e s elapsed, %M KB peak" -o "$out/time.txt" "${stopper[@]}" \
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$netlist" "${constraints[@]}" \
    --seed "$seed" --placer "$placer" ${PNR_OPTIONS:-} \
    --report "$out/report.json" --detailed-timing-report \
    --placed-svg "$out/placed.svg" --write "$out/routed.json" "${config[@]}" \
    -l "$out/nextpnr.log" -q || status=$?
elapsed=$(( $(date +%s) - start ))
if [ "$limit" != 0 ] && [ $status = 124 ]; then
  echo "stopped $elapsed $limit" > "$out/status.txt"
  echo "pnr: seed $seed stopped at the limit of $limit s"
else
  echo "finished $elapsed $status" > "$out/status.txt"
  echo "pnr: seed $seed finished in $elapsed s with status $status ($(tail -n 1 "$out/time.txt"))"
fi
grep -E '^ERROR' "$out/nextpnr.log" | head -n 20 || true
exit $status
}
