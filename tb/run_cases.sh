#!/usr/bin/env bash
# Run a set of top-level cases, up to three at a time
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
jobs=3
expect_dir=""
options=()
cases=()
while [ $# -gt 0 ]; do
  case "$1" in
    -j) jobs=$2; shift 2 ;;
    --expect-dir) expect_dir=$(realpath "$2"); shift 2 ;;
    --dut|--netlist|--timeout) options+=("$1" "$2"); shift 2 ;;
    --coverage|--trace|--active-counters) options+=("$1"); shift ;;
    -h|--help|-*)
      echo "usage: tb/run_cases.sh [-j N] [--dut rtl|standin|gate] [--netlist PATH] [--coverage]" \
           "[--active-counters] [--timeout SECONDS (per case)]" \
           "[--expect-dir DIR (NAME_expect.json instead of the model)] CASE.json..." >&2
      exit 2 ;;
    *) cases+=("$1"); shift ;;
  esac
done
[ ${#cases[@]} -gt 0 ] || { echo "run_cases: no cases given" >&2; exit 2; }

# Build once before the runs share the harness
echo "run_cases: building the harness"
dut=rtl
netlist=""
for ((i = 0; i < ${#options[@]}; i++)); do
  [ "${options[$i]}" = --dut ] && dut=${options[$((i + 1))]}
  [ "${options[$i]}" = --netlist ] && netlist=$(realpath "${options[$((i + 1))]}")
done
make_args=(-s -f "$root/tb/tb.mk" TB_DUT="$dut")
[ -z "$netlist" ] || make_args+=(TB_NETLIST="$netlist")
[[ " ${options[*]:-} " == *" --coverage "* ]] && make_args+=(TB_COVERAGE=1)
[[ " ${options[*]:-} " == *" --trace "* ]] && make_args+=(TB_TRACE=1)
make "${make_args[@]}" tb-path > /dev/null || { echo "run_cases: the harness does not build"; exit 1; }

logs=$root/build/tb/logs
mkdir -p "$logs"
started=$(date +%s)
export root logs expect_dir
printf '%s\n' "${cases[@]}" | xargs -P "$jobs" -I{} bash -c '
  name=$(basename "{}" .json)
  begin=$(date +%s)
  expect=()
  [ -z "$expect_dir" ] || expect=(--expect "$expect_dir/${name}_expect.json")
  if "$root/tb/run_case.sh" "{}" "$@" "${expect[@]}" > "$logs/$name.log" 2>&1; then
    echo "run_cases: pass  $name ($(( $(date +%s) - begin )) s)"
  else
    echo "run_cases: FAIL  $name ($(( $(date +%s) - begin )) s, log $logs/$name.log)"
    grep -E "compare: (FAIL|ERROR)|FATAL|[1-9][0-9]* errors|run_case: (the|no) " "$logs/$name.log" | head -3 \
      | sed "s/^/    /"
  fi' _ "${options[@]}" | tee "$logs/summary.txt"

# Count the verdict lines only, not the indented details under a failure
passed=$(grep -c "^run_cases: pass " "$logs/summary.txt")
failed=$(grep -c "^run_cases: FAIL " "$logs/summary.txt")
echo "run_cases: ${#cases[@]} cases in $(( $(date +%s) - started )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq ${#cases[@]} ]
