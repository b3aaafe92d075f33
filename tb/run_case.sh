#!/usr/bin/env bash
# Run one top-level case
set -euo pipefail

usage() {
  cat <<'EOF'
usage: tb/run_case.sh CASE.json [options]
  --dut rtl|standin|gate   design under test (default rtl)
  --netlist PATH           synthesized netlist for --dut gate
  --expect FILE            expected output to use instead of running the model
  --out DIR                run folder (default build/tb/runs/<variant>/<case>)
  --coverage               build and run with line coverage
  --trace                  build with FST tracing and write wave.fst
  --latency-limit-ns N     override the case's latency limit
  --active-counters        read the counters of pairs with traffic or events only
  --timeout SECONDS        fail if the simulation runs longer (default no limit)
  --plusarg +NAME=VALUE    pass a plusarg to the harness (repeatable)
EOF
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
case_file=""
dut=rtl
netlist=""
expect=""
out=""
coverage=""
trace=""
latency=()
convert_args=()
timeout_seconds=0
extra_plusargs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --dut) dut=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --expect) expect=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --coverage) coverage=1; shift ;;
    --trace) trace=1; shift ;;
    --latency-limit-ns) latency=(--latency-limit-ns "$2"); shift 2 ;;
    --active-counters) convert_args=(--active-counters); shift ;;
    --timeout) timeout_seconds=$2; shift 2 ;;
    --plusarg) extra_plusargs+=("$2"); shift 2 ;;
    -h|--help) usage ;;
    -*) echo "run_case: unknown option $1" >&2; usage ;;
    *) [ -z "$case_file" ] || usage; case_file=$1; shift ;;
  esac
done
[ -n "$case_file" ] || usage
[ -f "$case_file" ] || { echo "run_case: no case file $case_file" >&2; exit 1; }
case_file=$(realpath "$case_file")
[ -z "$expect" ] || expect=$(realpath "$expect")
[ -z "$netlist" ] || netlist=$(realpath -m "$netlist")
[[ "$timeout_seconds" =~ ^[0-9]+$ ]] || { echo "run_case: --timeout needs whole seconds" >&2; exit 2; }
if [ "$dut" = gate ]; then
  [ -n "$netlist" ] || { echo "run_case: --dut gate needs --netlist" >&2; exit 1; }
  [ -s "$netlist" ] || { echo "run_case: no netlist at $netlist" >&2; exit 1; }
fi

# Build once per variant; make skips an up-to-date harness
echo "run_case: building the $dut harness"
make_args=(-s -f "$root/tb/tb.mk" TB_DUT="$dut")
[ -z "$netlist" ] || make_args+=(TB_NETLIST="$netlist")
[ -z "$coverage" ] || make_args+=(TB_COVERAGE=1)
[ -z "$trace" ] || make_args+=(TB_TRACE=1)
for hook in TB_CORE_RESET TB_SRAM_RESET TB_TX_RESET; do
  [ -z "${!hook:-}" ] || make_args+=("$hook=${!hook}")
done
harness=$(make "${make_args[@]}" tb-path | tail -1)
[ -x "$harness" ] || { echo "run_case: no harness at $harness" >&2; exit 1; }

name=$(basename "$case_file" .json)
variant=$(basename "$(dirname "$(dirname "$harness")")")
out=${out:-$root/build/tb/runs/$variant/$name}
mkdir -p "$out"
out=$(realpath "$out")
rm -f "$out/stim.txt" "$out/observed.json" "$out/coverage.dat"

echo "run_case: converting $name"
python3 "$root/tools/case_to_stim.py" "${convert_args[@]}" "$case_file" "$out/stim.txt"
[ -s "$out/stim.txt" ] || { echo "run_case: converter wrote nothing" >&2; exit 1; }

if [ -z "$expect" ]; then
  echo "run_case: running the reference model"
  [ -f "$root/model/run_model.py" ] || { echo "run_case: model/run_model.py is missing" >&2; exit 1; }
  rm -f "$out/expect.json"
  python3 "$root/model/run_model.py" "$case_file" "$out/expect.json"
  expect=$out/expect.json
fi
[ -s "$expect" ] || { echo "run_case: no expected output in $expect" >&2; exit 1; }

echo "run_case: simulating"
plusargs=()
[ -z "$coverage" ] || plusargs+=("+coverage=$out/coverage.dat")
[ -z "$trace" ] || plusargs+=("+trace=$out/wave.fst")
plusargs+=("${extra_plusargs[@]}")
status=0
(cd "$out" && timeout "$timeout_seconds" "$harness" "$out/stim.txt" "$out/observed.json" "${plusargs[@]}") \
  | tee "$out/harness.log" || status=$?
[ "$status" -ne 124 ] || { echo "run_case: the simulation timed out after $timeout_seconds s"; exit 1; }
[ -s "$out/observed.json" ] || { echo "run_case: the simulation wrote no output" >&2; exit 1; }
[ "$status" -eq 0 ] || echo "run_case: the harness exited with $status"
[ -z "$coverage" ] || [ -s "$out/coverage.dat" ] || { echo "run_case: no coverage data" >&2; exit 1; }

echo "run_case: comparing"
compare_status=0
python3 "$root/tools/compare.py" --observed "$out/observed.json" --expect "$expect" --case "$case_file" \
  "${latency[@]}" || compare_status=$?
if [ "$status" -ne 0 ] || [ "$compare_status" -ne 0 ]; then
  echo "run_case: $name FAILED"
  exit 1
fi
echo "run_case: $name passed"
