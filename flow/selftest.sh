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

# Require a line in the output of a check
expect_text() {
  local name=$1 pattern=$2
  if grep -q -E -- "$pattern" "$out/$name.txt"; then
    echo "selftest: $name: printed $(grep -E -- "$pattern" "$out/$name.txt" | head -n 1 | sed 's/  */ /g')"
  else
    echo "selftest: $name: no line matches $pattern, see $out/$name.txt"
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

# Place and route five runs, two at a time: clean, raw crossing, impossible
# clock, a clock skewed through LUTs that fails hold, and a reset asserted
# from a register and from a later pin
echo "selftest: placing and routing five runs, two at a time"
PNR_LPF= PNR_FLOORPLAN= PNR_OPTIONS="--out-of-context --freq 125" flow/pnr.sh 1 "$out/good/synth.json" "$out/good" > "$out/pnr_good.txt" 2>&1 &
PNR_LPF= PNR_FLOORPLAN= PNR_OPTIONS="--out-of-context --freq 125" flow/pnr.sh 1 "$out/bad/synth.json" "$out/bad" > "$out/pnr_bad.txt" 2>&1 &
wait
PNR_LPF= PNR_FLOORPLAN= PNR_OPTIONS="--out-of-context --freq 1000" flow/pnr.sh 1 "$out/good/synth.json" "$out/fast" > "$out/pnr_fast.txt" 2>&1 &
mkdir -p "$out/skewed"
yosys -q -l "$out/skewed/synth.log" -p "read_verilog tests/flow/skewed_clock.v; synth_ecp5 -top skewed_clock -json $out/skewed/synth.json" \
  > /dev/null 2>&1 || { echo "selftest: synthesis of the skewed clock failed"; exit 1; }
nextpnr-ecp5 --25k --package CABGA256 --json "$out/skewed/synth.json" --no-promote-globals --freq 100 \
  --report "$out/skewed/report.json" --detailed-timing-report -l "$out/skewed/nextpnr.log" -q > /dev/null 2>&1 || true
printf '%s\n' tests/flow/late_reset_pin.v rtl/common/reset_sync.v > "$out/late_pin.f"
flow/synth.sh "$out/late_pin.f" "$out/late_pin/synth.json" late_reset_pin > "$out/synth_late_pin.txt" 2>&1 ||
  { echo "selftest: synthesis of the late reset pin failed"; exit 1; }
PNR_LPF= PNR_FLOORPLAN= PNR_OPTIONS="--freq 125" flow/pnr.sh 1 "$out/late_pin/synth.json" "$out/late_pin" \
  > "$out/pnr_late_pin.txt" 2>&1
wait
for run in good bad fast skewed late_pin; do
  report=$out/$run/seed1/report.json
  [ "$run" != skewed ] || report=$out/skewed/report.json
  [ -s "$report" ] || { echo "selftest: the $run run wrote no report"; cat "$out/pnr_$run.txt" 2>/dev/null; exit 1; }
done

# Stop a run at a wall-clock limit of one second
PNR_LIMIT=1 PNR_LPF= PNR_FLOORPLAN= PNR_OPTIONS="--out-of-context --freq 125" flow/pnr.sh 1 "$out/good/synth.json" \
  "$out/stopped" > "$out/pnr_stopped.txt" 2>&1
expect fail seed_stopped python3 tools/seed_summary.py "$out/stopped" 1 --signoff 1 --clocks flow/selftest/clocks.txt
expect_text seed_stopped '^1 +FAIL +[0-9]+ .*stopped at the 1 s limit while (packing or placing|placed|routing)'

# Check the unit growth limit on the release 1.0 sizes and on copies grown by 10% and 11%
python3 - runs/unit_size_release1.json "$out" <<'PY'
import json, sys
sizes = json.load(open(sys.argv[1]))
for name, factor in (("grown10", 1.10), ("grown11", 1.11)):
    grown = json.loads(json.dumps(sizes))
    grown["units"]["tracker"]["lut4_equivalent"] = int(grown["units"]["tracker"]["lut4_equivalent"] * factor)
    json.dump(grown, open("%s/%s.json" % (sys.argv[2], name), "w"))
PY
expect pass growth_within python3 tools/unit_growth.py compare runs/unit_size_release1.json "$out/grown10.json"
expect fail growth_over python3 tools/unit_growth.py compare runs/unit_size_release1.json "$out/grown11.json"
expect_text growth_over 'tracker grew from 4658 to 5170 LUT4 equivalents, above 5123'

# Check timing on good and bad input
good=$out/good/seed1
fast=$out/fast/seed1
sed 's/125$/1000/' flow/selftest/clocks.txt > "$out/clocks_fast.txt"
sed 's/125$/150/' flow/selftest/clocks.txt > "$out/clocks_other.txt"
head -c 3000 "$good/report.json" > "$out/truncated_report.json"
head -n 200 "$good/nextpnr.log" > "$out/truncated.log"
sed 's/^Info: Program finished normally\.$/Warning: an unfamiliar line\n&/' "$good/nextpnr.log" > "$out/unknown_line.log"
expect pass timing_clean python3 tools/timing_report.py "$good/report.json" "$good/nextpnr.log" --clocks flow/selftest/clocks.txt
expect fail timing_missed python3 tools/timing_report.py "$fast/report.json" "$fast/nextpnr.log" --clocks "$out/clocks_fast.txt"
expect fail timing_wrong_target python3 tools/timing_report.py "$good/report.json" "$good/nextpnr.log" --clocks "$out/clocks_other.txt"
expect fail timing_truncated_report python3 tools/timing_report.py "$out/truncated_report.json" "$good/nextpnr.log" --clocks flow/selftest/clocks.txt
expect fail timing_truncated_log python3 tools/timing_report.py "$good/report.json" "$out/truncated.log" --clocks flow/selftest/clocks.txt
expect fail timing_unknown_line python3 tools/timing_report.py "$good/report.json" "$out/unknown_line.log" --clocks flow/selftest/clocks.txt
expect pass timing_run_folder python3 tools/timing_report.py "$good" --clocks flow/selftest/clocks.txt

# Check timing on excerpts of whole-design runs, with the hold violation of the skewed clock
if tests/flow/run.sh "$out/excerpts" "$out/skewed/nextpnr.log" > "$out/excerpts.txt" 2>&1; then
  echo "selftest: $(tail -n 1 "$out/excerpts.txt")"
else
  echo "selftest: excerpts: failed, see $out/excerpts.txt"
  grep -v 'as expected\|printed' "$out/excerpts.txt" | sed 's/^/    /'
  failures=$((failures + 1))
fi

# Check the crossings on good and bad input
python3 -c "import json,sys; r=json.load(open(sys.argv[1])); r.pop('detailed_net_timings'); json.dump(r, open(sys.argv[2], 'w'))" \
  "$good/report.json" "$out/no_details.json"
expect pass crossing_clean python3 tools/crossing_check.py "$good/report.json" "$good/routed.json"
expect fail crossing_raw python3 tools/crossing_check.py "$out/bad/seed1/report.json" "$out/bad/seed1/routed.json"
expect fail crossing_over_bound python3 tools/crossing_check.py "$fast/report.json" "$fast/routed.json"
expect fail crossing_no_details python3 tools/crossing_check.py "$out/no_details.json" "$good/routed.json"
python3 - "$good/routed.json" "$out/unrouted.json" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
for net in next(iter(design["modules"].values()))["netnames"].values():
    net.get("attributes", {}).pop("ROUTING", None)
json.dump(design, open(sys.argv[2], "w"))
PY
head -c 20000 "$good/routed.json" > "$out/truncated_routed.json"
expect pass crossing_run_folder python3 tools/crossing_check.py "$good"
expect fail crossing_unrouted python3 tools/crossing_check.py "$good/report.json" "$out/unrouted.json"
expect fail crossing_truncated_netlist python3 tools/crossing_check.py "$good/report.json" "$out/truncated_routed.json"
expect fail crossing_other_run python3 tools/crossing_check.py "$out/skewed/report.json" "$good/routed.json"
expect_text crossing_raw '^crossing_check: unsynchronized a_clk -> b_clk'
expect_text crossing_over_bound 'over the 1\.00 ns bound'

# Check a reset synchronizer asserted from a_clk and from a pin that arrives after the bound
late=$out/late_pin/seed1
expect pass crossing_late_pin python3 tools/crossing_check.py "$late" --clocks flow/selftest/clocks.txt
expect_text crossing_late_pin '^\S*a_clk\S* +\S*b_clk\S* +reset synchronizer +b_reset\.stages +2 +[0-7]\.[0-9]+ +8\.00$'
expect_text crossing_late_pin '^<pin> +\S*b_clk\S* +reset synchronizer +b_reset\.stages +2 +([89]|[1-9][0-9])\.[0-9]+ +-$'
expect_text crossing_late_pin ' ([0-9]+) routed delays computed, \1 of them matched'

# Raise the a_clk arrival at the first stage by 50 ps, so it matches none
mkdir -p "$out/crossing_unmatched"
cp "$late/routed.json" "$out/crossing_unmatched/routed.json"
python3 - "$late/report.json" "$out/crossing_unmatched/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
listed = [endpoint for net in report["detailed_net_timings"] for endpoint in net["endpoints"]
          if endpoint["cell"] == "b_reset.stages_TRELLIS_FF_Q" and endpoint["port"] == "LSR"]
min(listed, key=lambda endpoint: endpoint["delay"][1])["delay"][1] += 0.05
json.dump(report, open(sys.argv[2], "w"))
PY
expect fail crossing_unmatched python3 tools/crossing_check.py "$out/crossing_unmatched" --clocks flow/selftest/clocks.txt
expect_text crossing_unmatched 'computed arrival [0-9.]+ ns from \S*a_clk\S* \(a_flush_TRELLIS_FF_Q\) at b_reset\.stages_TRELLIS_FF_Q\.LSR matches none'

# Check the endpoint report on good and bad run folders
mkdir -p "$out/endpoint_altered" "$out/endpoint_unpriced" "$out/endpoint_no_netlist" "$out/endpoint_unrouted"

# Raise one of nextpnr's arrivals by 50 ps
cp "$good/routed.json" "$out/endpoint_altered/routed.json"
python3 - "$good/report.json" "$out/endpoint_altered/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
endpoint = next(endpoint for net in report["detailed_net_timings"] if net["event"] == "posedge a_clk"
                for endpoint in net["endpoints"] if endpoint["event"] == "posedge a_clk")
endpoint["delay"][1] += 0.05
json.dump(report, open(sys.argv[2], "w"))
PY

# Cut the sink wires of one net on the critical path out of its routing
python3 - "$good" "$out/endpoint_unpriced" <<'PY'
import json, shutil, sys
shutil.copy(sys.argv[1] + "/report.json", sys.argv[2] + "/report.json")
report = json.load(open(sys.argv[1] + "/report.json"))
design = json.load(open(sys.argv[1] + "/routed.json"))
path = next(path for path in report["critical_paths"] if path["from"] == "posedge a_clk")
name = next(step["net"] for step in path["path"] if step["type"] == "routing")
net = design["modules"]["top"]["netnames"][name]
fields = net["attributes"]["ROUTING"].split(";")
kept = [fields[start:start + 3] for start in range(0, len(fields) - 2, 3)
        if not (fields[start].endswith("_SLICE") and fields[start + 1])]
net["attributes"]["ROUTING"] = ";".join(field for triple in kept for field in triple)
json.dump(design, open(sys.argv[2] + "/routed.json", "w"))
PY

# Leave out the netlist, or its routing
cp "$good/report.json" "$out/endpoint_no_netlist/report.json"
cp "$good/report.json" "$out/endpoint_unrouted/report.json"
cp "$out/unrouted.json" "$out/endpoint_unrouted/routed.json"

expect pass endpoint_clean python3 tools/endpoint_report.py "$good" --clocks flow/selftest/clocks.txt
expect pass endpoint_excluded python3 tools/endpoint_report.py "$good" --clocks flow/selftest/clocks.txt \
  --clock write_clock --exclude-through 'fifo\.wr_flush' --traces 1
expect fail endpoint_altered python3 tools/endpoint_report.py "$out/endpoint_altered" --clocks flow/selftest/clocks.txt
expect fail endpoint_unpriced python3 tools/endpoint_report.py "$out/endpoint_unpriced" --clocks flow/selftest/clocks.txt
expect fail endpoint_no_netlist python3 tools/endpoint_report.py "$out/endpoint_no_netlist" --clocks flow/selftest/clocks.txt
expect fail endpoint_unrouted python3 tools/endpoint_report.py "$out/endpoint_unrouted" --clocks flow/selftest/clocks.txt
expect fail endpoint_unknown_clock python3 tools/endpoint_report.py "$good" --clocks flow/selftest/clocks.txt --clock sram_clk
expect fail endpoint_no_database python3 tools/endpoint_report.py "$good" --clocks flow/selftest/clocks.txt \
  --trellis "$out/no_trellis"
expect_text endpoint_clean '^Arrivals at [0-9]+ endpoints agree with nextpnr'
expect_text endpoint_altered '1 endpoint arrivals disagree with nextpnr by more than 0\.010 ns, worst 0\.050 ns'
expect_text endpoint_unpriced 'cannot be priced \(sink pin not found on its routed net\)'
expect_text endpoint_no_netlist 'routed\.json is missing'
expect_text endpoint_unrouted 'is not routed'

# Draw the placement
head -c 100000 "$good/placed.svg" > "$out/truncated.svg"
expect pass png_clean python3 tools/placement_png.py "$good/placed.svg" "$out/placed.png"
expect fail png_truncated python3 tools/placement_png.py "$out/truncated.svg" "$out/truncated.png"

if [ $failures -ne 0 ]; then
  echo "selftest: FAIL, $failures checks did not behave as expected"
  exit 1
fi
echo "selftest: PASS, every check passed good input and rejected bad input"
