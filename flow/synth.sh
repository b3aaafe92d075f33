#!/usr/bin/env bash
# Synthesis for the ECP5
set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: flow/synth.sh FILE_LIST OUT_JSON [TOP]" >&2
  echo "  FILE_LIST holds one source per line (paths from the repository root)," >&2
  echo "  with +incdir+DIR and +define+NAME[=VALUE] lines and # comments allowed" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
file_list=$1
out_json=$2
top=${3:-screen_top}
out_dir=$(dirname "$out_json")
[ -f "$file_list" ] || { echo "synth: no file list $file_list" >&2; exit 1; }
mkdir -p "$out_dir"

# Read the file list
sources=()
options=(-DSYNTHESIS)
while read -r line || [ -n "$line" ]; do
  line=${line%%#*}
  line=${line//[[:space:]]/}
  [ -n "$line" ] || continue
  case "$line" in
    +incdir+/*) options+=("-I${line#+incdir+}") ;;
    +incdir+*) options+=("-I$root/${line#+incdir+}") ;;
    +define+*) options+=("-D${line#+define+}") ;;
    /*) sources+=("$line") ;;
    *) sources+=("$root/$line") ;;
  esac
done < "$file_list"
[ ${#sources[@]} -gt 0 ] || { echo "synth: $file_list names no sources" >&2; exit 1; }
for source in "${sources[@]}"; do
  [ -f "$source" ] || { echo "synth: missing source $source" >&2; exit 1; }
done

# Wide LUTs stay on, because -nowidelut cost the tracker a tenth of its Fmax
# (runs/synth_options.md). SYNTH_OPTIONS adds options for such comparisons.
synth_options="${SYNTH_OPTIONS:-}"

# Synthesize and count cells
echo "synth: $top from ${#sources[@]} files into $out_json"
log="$out_dir/yosys.log"
start=$(date +%s)
yosys -q -l "$log" -p "
  read_verilog ${options[*]} ${sources[*]}
  synth_ecp5 -top $top $synth_options -json $out_json
  tee -q -o $out_dir/stat.json stat -json
  check -assert
" || { echo "synth: yosys failed, see $log" >&2; tail -n 20 "$log" >&2; exit 1; }
echo "synth: yosys done in $(( $(date +%s) - start )) s, $(grep -c '^Warning:' "$log" || true) warnings in $log"

# Write the utilization table
python3 "$root/flow/utilization.py" synth "$out_dir/stat.json" > "$out_dir/utilization.txt"
cat "$out_dir/utilization.txt"
