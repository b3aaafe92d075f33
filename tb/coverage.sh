#!/usr/bin/env bash
# Line coverage of the design over a set of cases
set -uo pipefail

usage() {
  cat <<'USAGE'
usage: tb/coverage.sh [--dut rtl|standin] [--under DIR] [--min PERCENT] CASE.json[=EXPECT.json]...
  Runs every case with line coverage, merges the data and reports the lines
  below DIR (default rtl). Fails if a case fails or coverage is below PERCENT.
USAGE
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
dut=rtl
under=$root/rtl
min=90
cases=()
while [ $# -gt 0 ]; do
  case "$1" in
    --dut) dut=$2; shift 2 ;;
    --under) under=$(realpath "$2"); shift 2 ;;
    --min) min=$2; shift 2 ;;
    -h|--help) usage ;;
    -*) usage ;;
    *) cases+=("$1"); shift ;;
  esac
done
[ ${#cases[@]} -gt 0 ] || usage

out=$root/build/tb/coverage
mkdir -p "$out"
data=()
failed=0
for entry in "${cases[@]}"; do
  case_file=${entry%%=*}
  expect_args=()
  [ "$entry" = "$case_file" ] || expect_args=(--expect "${entry#*=}")
  name=$(basename "$case_file" .json)
  echo "coverage: running $name"
  if ! "$root/tb/run_case.sh" "$case_file" --dut "$dut" --coverage "${expect_args[@]}" --out "$out/$name" \
       > "$out/$name.log" 2>&1; then
    echo "coverage: $name FAILED (log in $out/$name.log)"
    failed=$((failed + 1))
  fi
  [ -s "$out/$name/coverage.dat" ] && data+=("$out/$name/coverage.dat")
done
[ ${#data[@]} -gt 0 ] || { echo "coverage: no run produced coverage data"; exit 1; }

python3 "$root/tb/coverage_report.py" --under "$under" --min "$min" --uncovered 12 "${data[@]}"
status=$?
[ "$failed" -eq 0 ] || { echo "coverage: $failed case(s) failed"; exit 1; }
exit $status
