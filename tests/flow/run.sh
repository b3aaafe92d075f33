#!/usr/bin/env bash
# Timing report on excerpts of whole-design runs
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${1:-build/flow/excerpts}
hold_log=${2:-}
rm -rf "$out"
mkdir -p "$out"
failures=0

# Run the report and compare its exit status with the expected outcome
expect() {
  local outcome=$1 name=$2
  shift 2
  local status=pass
  python3 tools/timing_report.py "$@" > "$out/$name.txt" 2>&1 || status=fail
  if [ "$status" = "$outcome" ]; then
    echo "excerpts: $name: ${outcome}ed as expected ($(grep -E 'FAIL|PASS' "$out/$name.txt" | tail -n 1))"
  else
    echo "excerpts: $name: should $outcome but did not, see $out/$name.txt"
    tail -n 5 "$out/$name.txt" | sed 's/^/    /'
    failures=$((failures + 1))
  fi
}

# Require a line in the output of a case
expect_text() {
  local name=$1 pattern=$2
  if grep -q -E -- "$pattern" "$out/$name.txt"; then
    echo "excerpts: $name: printed $(grep -E -- "$pattern" "$out/$name.txt" | head -n 1 | sed 's/  */ /g')"
  else
    echo "excerpts: $name: no line matches $pattern, see $out/$name.txt"
    failures=$((failures + 1))
  fi
}

# Report the first place and route, which missed six clocks
first=tests/cases/flow/first_full_pnr_seed1
expect fail missed_clocks $first.report.json $first.nextpnr.txt
expect_text missed_clocks '^core_clk +\S+ +90\.00 +76\.72 .* FAIL$'
expect_text missed_clocks '^gw_rx3 +\S+ +125\.00 +109\.10 .* FAIL$'
expect_text missed_clocks '^net_rx0 +\S+ +125\.00 +146\.56 .* PASS$'

# Report the same run raised to meet every clock
python3 tests/flow/meet_every_clock.py $first "$out/met" > /dev/null || { echo "excerpts: editing failed"; exit 1; }
expect pass every_clock_met "$out/met.report.json" "$out/met.nextpnr.txt"
head -n 4 "$out/met.nextpnr.txt" > "$out/met_truncated.log"
expect fail truncated_log "$out/met.report.json" "$out/met_truncated.log"
head -c 2000 "$out/met.report.json" > "$out/met_truncated.report.json"
expect fail truncated_report "$out/met_truncated.report.json" "$out/met.nextpnr.txt"

# Report a run whose core_clk rounds to its target in the log but fails there
rounded=tests/cases/flow/rounded_fail_seed1
expect fail rounded_fail $rounded.report.json $rounded.nextpnr.txt
expect_text rounded_fail '^core_clk +\S+ +90\.00 +90\.00 .* FAIL$'
expect_text rounded_fail 'the log marks clock \$glbnet\$core_clk FAIL at 90\.00 MHz'

# Report the first closure pass, which allowed timing to fail
closure=tests/cases/flow/closure_pass_seed1
expect fail allow_fail $closure.report.json $closure.nextpnr.txt
expect_text allow_fail '^core_clk +\S+ +90\.00 +75\.57 .* FAIL$'
expect_text allow_fail 'used --timing-allow-fail and cannot count for sign-off'

# A met run whose options show --timing-allow-fail
mkdir -p "$out/allow_met"
cp "$out/met.report.json" "$out/allow_met/report.json"
cp "$out/met.nextpnr.txt" "$out/allow_met/nextpnr.log"
echo "--seed 1 --placer static --timing-allow-fail" > "$out/allow_met/options.txt"
expect fail allow_fail_met "$out/allow_met"
expect_text allow_fail_met "options.txt shows --timing-allow-fail"

# Add a hold violation that nextpnr reported on another design
if [ -n "$hold_log" ]; then
  python3 tests/flow/meet_every_clock.py $first "$out/hold" --hold-from "$hold_log" > /dev/null ||
    { echo "excerpts: no hold violation in $hold_log"; exit 1; }
  expect fail hold "$out/hold.report.json" "$out/hold.nextpnr.txt"
  expect_text hold "^  'posedge .*' -> .*, slack -[0-9.]+ ns$"
fi

# Report four seeds, one of them stopped at the wall-clock limit while routing
seeds=$out/seeds
mkdir -p "$seeds"/seed{1,2,3,4}
for seed in 1 2; do
  cp "$out/met.report.json" "$seeds/seed$seed/report.json"
  cp "$out/met.nextpnr.txt" "$seeds/seed$seed/nextpnr.log"
  echo "finished 2000 0" > "$seeds/seed$seed/status.txt"
done
cp $closure.report.json "$seeds/seed3/report.json"
cp $closure.nextpnr.txt "$seeds/seed3/nextpnr.log"
echo "finished 2100 0" > "$seeds/seed3/status.txt"
cp tests/cases/flow/stalled_seed4.nextpnr.txt "$seeds/seed4/nextpnr.log"
echo "stopped 3600 3600" > "$seeds/seed4/status.txt"
summary() {
  local outcome=$1 name=$2
  shift 2
  local status=pass
  python3 tools/seed_summary.py "$seeds" "$@" > "$out/$name.txt" 2>&1 || status=fail
  if [ "$status" = "$outcome" ]; then
    echo "excerpts: $name: ${outcome}ed as expected ($(tail -n 1 "$out/$name.txt"))"
  else
    echo "excerpts: $name: should $outcome but did not, see $out/$name.txt"
    failures=$((failures + 1))
  fi
}
summary pass seeds_two_met 1 2 3 4 --signoff 1
expect_text seeds_two_met '^4 +FAIL +3600 .*stopped at the 3600 s limit while routing, 10465 of 254814 arcs left after 4329 s'
expect_text seeds_two_met '^3 +FAIL +2100 '
summary fail seeds_signoff_stopped 1 2 3 4 --signoff 4
summary fail seeds_one_met 1 3 4 --signoff 1
summary fail seeds_not_run 1 2 5 --signoff 5
expect_text seeds_not_run '^5 +FAIL .*no status\.txt'

if [ $failures -ne 0 ]; then
  echo "excerpts: FAIL, $failures cases did not behave as expected"
  exit 1
fi
echo "excerpts: PASS, the report passed the met run and rejected every failing one"
