#!/bin/sh
# Walker unit tests: generate the cases, simulate each with Icarus, compare
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${WALK_BUILD:-$root/build/walk/unit}
mkdir -p "$build"

for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || { echo "missing tool: $tool"; exit 1; }
done

echo "== generating cases"
python3 "$here/gen_cases.py" "$build/cases" || exit 1

sources="$root/rtl/walk/walker.v $root/rtl/walk/token_bucket.v $root/rtl/walk/frag_buffer.v $root/rtl/common/xfifo.v $root/rtl/common/gray_step_check.v $here/tb_walker.v"
for bits in 12 6; do
  echo "== compiling the testbench with a CT FIFO of 2^$bits words"
  iverilog -g2005 -Wall -Wno-timescale -I "$root/rtl/walk" -DCT_BITS=$bits -s tb_walker \
    -o "$build/tb_ct$bits.vvp" $sources || exit 1
done

failed=""
for name in $(cat "$build/cases/list.txt"); do
  folder="$build/cases/$name"
  options=$(python3 -c "
import json
o = json.load(open('$folder/expect.json'))['options']
print(o['ct_bits'], ' '.join('+%s=%d' % (k, int(o[k])) for k in
      ('fast', 'tracker_held', 'tx_hold', 'job_delay', 'min_first', 'frag_cost', 'frag_depth')))")
  bits=${options%% *}
  plusargs=${options#* }
  echo "== case $name"
  rm -f "$folder/walk.log"
  if ! timeout 1200 vvp -n "$build/tb_ct$bits.vvp" +stim="$folder/stim.txt" +log="$folder/walk.log" \
       $plusargs > "$folder/sim.out" 2>&1; then
    echo "  simulation failed, see $folder/sim.out"
    failed="$failed $name"
    continue
  fi
  grep -E "^(stimulus|simulation)" "$folder/sim.out" | sed 's/^/  /'
  python3 "$here/check.py" "$folder/walk.log" "$folder/expect.json" || failed="$failed $name"
done

if [ -n "$failed" ]; then
  echo "walker unit tests FAILED:$failed"
  exit 1
fi
echo "walker unit tests passed"
