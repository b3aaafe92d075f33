#!/usr/bin/env bash
# Line coverage of the design over a set of cases
set -uo pipefail

usage() {
  cat <<'USAGE'
usage: tb/coverage.sh [-j N] [--dut rtl|standin] [--under DIR] [--min PERCENT] [--groups N] [--timeout SECONDS]
                      CASE.json[=EXPECT.json]...
  Runs every case with line coverage, N at a time (default 3), merges the data
  and reports the lines below DIR (default rtl) and the N largest groups of
  missed lines (default 10). Fails if a case fails or runs longer than SECONDS,
  or coverage is below PERCENT.
USAGE
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
dut=rtl
under=$root/rtl
min=90
jobs=3
groups=10
timeout_seconds=0
cases=()
while [ $# -gt 0 ]; do
  case "$1" in
    -j) jobs=$2; shift 2 ;;
    --dut) dut=$2; shift 2 ;;
    --under) under=$(realpath "$2"); shift 2 ;;
    --min) min=$2; shift 2 ;;
    --groups) groups=$2; shift 2 ;;
    --timeout) timeout_seconds=$2; shift 2 ;;
    -h|--help) usage ;;
    -*) usage ;;
    *) cases+=("$1"); shift ;;
  esac
done
[ ${#cases[@]} -gt 0 ] || usage

# Check the tools before the long runs
for tool in verilator verilator_coverage python3; do
  command -v "$tool" > /dev/null || { echo "coverage: $tool is not installed"; exit 1; }
done

# Build once before the runs share the harness
echo "coverage: building the $dut coverage harness"
make -s -f "$root/tb/tb.mk" TB_DUT="$dut" TB_COVERAGE=1 tb-path > /dev/null \
  || { echo "coverage: the harness does not build"; exit 1; }

out=$root/build/tb/coverage
mkdir -p "$out"
for entry in "${cases[@]}"; do
  rm -f "$out/$(basename "${entry%%=*}" .json)/coverage.dat"
done

# Run the cases
echo "coverage: running ${#cases[@]} cases, $jobs at a time"
export root out dut timeout_seconds
printf '%s\n' "${cases[@]}" | xargs -P "$jobs" -I{} bash -c '
  entry={}
  case_file=${entry%%=*}
  expect_args=()
  [ "$entry" = "$case_file" ] || expect_args=(--expect "${entry#*=}")
  name=$(basename "$case_file" .json)
  if "$root/tb/run_case.sh" "$case_file" --dut "$dut" --coverage --timeout "$timeout_seconds" \
       "${expect_args[@]}" --out "$out/$name" > "$out/$name.log" 2>&1; then
    echo "coverage: pass  $name"
  else
    echo "coverage: FAIL  $name (log in $out/$name.log)"
    grep -E "timed out|compare: (FAIL|ERROR)|run_case: (the|no) " "$out/$name.log" | head -2 | sed "s/^/    /"
  fi' | tee "$out/summary.txt"

failed=$(grep -c "^coverage: FAIL " "$out/summary.txt")
passed=$(grep -c "^coverage: pass " "$out/summary.txt")
[ $((passed + failed)) -eq ${#cases[@]} ] || { echo "coverage: $((passed + failed)) results for ${#cases[@]} cases"; exit 1; }
data=()
for entry in "${cases[@]}"; do
  name=$(basename "${entry%%=*}" .json)
  if [ -s "$out/$name/coverage.dat" ]; then
    data+=("$out/$name/coverage.dat")
  else
    echo "coverage: $name left no coverage data"
  fi
done
[ ${#data[@]} -eq ${#cases[@]} ] || { echo "coverage: $(( ${#cases[@]} - ${#data[@]} )) case(s) without data"; exit 1; }

python3 "$root/tb/coverage_report.py" --under "$under" --min "$min" --groups "$groups" \
  --write-info "$out/coverage.info" "${data[@]}" | tee "$out/report.txt"
status=${PIPESTATUS[0]}
[ "$failed" -eq 0 ] || { echo "coverage: $failed case(s) failed"; exit 1; }
exit $status
