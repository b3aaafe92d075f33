#!/usr/bin/env bash
# Self-test of the flow checks on a small two-clock design
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${1:-build/flow/selftest}
rm -rf "$out"
mkdir -p "$out"
failures=0

# Run one check and compare its exit status with the expected outcome
expect() {
  local outcome=$1 name=$2
  shift 2
  local status=pass
  "$@" > "$out/$name.txt" 2>&1 || status=fail
  if [ "$status" = "$outcome" ]; then
    echo "selftest: $name: ${outcome}ed as expected ($(grep -E 'FAIL|PASS|fits|wrote|ERROR' "$out/$name.txt" | tail -n 1))"
  else
    echo "selftest: $name: should $outcome but did not, see $out/$name.txt"
    tail -n 5 "$out/$name.txt" | sed 's/^/    /'
    failures=$((failures + 1))
  fi
}

# Synthesize the clean design and the one with a raw crossing
echo "selftest: synthesizing the test design twice"
cp flow/selftest/crossing_pair.f "$out/bad.f"
echo "+define+BAD_CROSSING" >> "$out/bad.f"
flow/synth.sh flow/selftest/crossing_pair.f "$out/good/synth.json" crossing_pair > "$out/synth_good.txt" 2>&1 || { echo "selftest: synthesis failed"; exit 1; }
flow/synth.sh "$out/bad.f" "$out/bad/synth.json" crossing_pair > "$out/synth_bad.txt" 2>&1 || { echo "selftest: synthesis failed"; exit 1; }

# Check the device fit
expect pass pack_fit env PACK_LPF= PACK_OPTIONS=--out-of-context flow/pack.sh "$out/good/synth.json" "$out/good/pack"
python3 - "$out/good/pack/report.json" "$out/overfull.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
report["utilization"]["DP16KD"]["used"] = 209
json.dump(report, open(sys.argv[2], "w"))
PY
expect fail pack_overfull python3 flow/utilization.py pack "$out/overfull.json"
expect fail pack_unplaced_ports flow/pack.sh "$out/good/synth.json" "$out/good/pack_lpf"

# Place and route three runs side by side: clean, raw crossing, impossible clock
echo "selftest: placing and routing three runs side by side"
PNR_LPF= PNR_FLOORPLAN= PNR_OPTIONS="--out-of-context --freq 125" flow/pnr.sh 1 "$out/good/synth.json" "$out/good" > "$out/pnr_good.txt" 2>&1 &
PNR_LPF= PNR_FLOORPLAN= PNR_OPTIONS="--out-of-context --freq 125" flow/pnr.sh 1 "$out/bad/synth.json" "$out/bad" > "$out/pnr_bad.txt" 2>&1 &
PNR_LPF= PNR_FLOORPLAN= PNR_OPTIONS="--out-of-context --freq 1000" flow/pnr.sh 1 "$out/good/synth.json" "$out/fast" > "$out/pnr_fast.txt" 2>&1 &
wait
for run in good bad fast; do
  [ -s "$out/$run/seed1/report.json" ] || { echo "selftest: the $run run wrote no report"; cat "$out/pnr_$run.txt"; exit 1; }
done

# Check timing on good and bad input
good=$out/good/seed1
fast=$out/fast/seed1
sed 's/125$/1000/' flow/selftest/clocks.txt > "$out/clocks_fast.txt"
sed 's/125$/150/' flow/selftest/clocks.txt > "$out/clocks_other.txt"
head -c 3000 "$good/report.json" > "$out/truncated_report.json"
head -n 200 "$good/nextpnr.log" > "$out/truncated.log"
sed 's/^Info: Program finished normally\.$/Warning: an unfamiliar line\n&/' "$good/nextpnr.log" > "$out/unknown_line.log"
sed 's/^Info: Program finished normally\.$/Info: 1 Hold\/min time violations (showing 10 worst paths):\n\nERROR: Hold\/min time violation for clock '"'"'posedge a_clk'"'"':\nInfo:       type curr  total name\nInfo:   clk-skew -0.41 -0.41 Net a_clk (10,10) -> (12,10)\nInfo:   clk-to-q  0.40 -0.01 Source x.Q\nInfo:    routing  0.15  0.14 Net y (10,10) -> (12,10)\nInfo:       hold -0.20 -0.06 Source z.M\n\n&/' "$good/nextpnr.log" > "$out/hold.log"
expect pass timing_clean python3 tools/timing_report.py "$good/report.json" "$good/nextpnr.log" --clocks flow/selftest/clocks.txt
expect fail timing_missed python3 tools/timing_report.py "$fast/report.json" "$fast/nextpnr.log" --clocks "$out/clocks_fast.txt"
expect fail timing_wrong_target python3 tools/timing_report.py "$good/report.json" "$good/nextpnr.log" --clocks "$out/clocks_other.txt"
expect fail timing_truncated_report python3 tools/timing_report.py "$out/truncated_report.json" "$good/nextpnr.log" --clocks flow/selftest/clocks.txt
expect fail timing_truncated_log python3 tools/timing_report.py "$good/report.json" "$out/truncated.log" --clocks flow/selftest/clocks.txt
expect fail timing_unknown_line python3 tools/timing_report.py "$good/report.json" "$out/unknown_line.log" --clocks flow/selftest/clocks.txt
expect fail timing_hold python3 tools/timing_report.py "$good/report.json" "$out/hold.log" --clocks flow/selftest/clocks.txt

# Check the crossings on good and bad input
python3 -c "import json,sys; r=json.load(open(sys.argv[1])); r.pop('detailed_net_timings'); json.dump(r, open(sys.argv[2], 'w'))" \
  "$good/report.json" "$out/no_details.json"
expect pass crossing_clean python3 tools/crossing_check.py "$good/report.json" "$good/routed.json"
expect fail crossing_raw python3 tools/crossing_check.py "$out/bad/seed1/report.json" "$out/bad/seed1/routed.json"
expect fail crossing_over_bound python3 tools/crossing_check.py "$fast/report.json" "$fast/routed.json"
expect fail crossing_no_details python3 tools/crossing_check.py "$out/no_details.json" "$good/routed.json"

# Draw the placement
head -c 100000 "$good/placed.svg" > "$out/truncated.svg"
expect pass png_clean python3 tools/placement_png.py "$good/placed.svg" "$out/placed.png"
expect fail png_truncated python3 tools/placement_png.py "$out/truncated.svg" "$out/truncated.png"

if [ $failures -ne 0 ]; then
  echo "selftest: FAIL, $failures checks did not behave as expected"
  exit 1
fi
echo "selftest: PASS, every check passed good input and rejected bad input"
