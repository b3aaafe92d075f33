#!/bin/sh
# Model check run
#
# check.sh NAME MODEL MODE MESSAGE [CONSTANT=VALUE ...]
#   MODE pass   the run must finish with no error and every witness hit
#   MODE first  the run must stop on MESSAGE as its first error
#   MODE any    MESSAGE must be among all the errors the run reports
set -u

name=$1
model=$2
mode=$3
message=$4
shift 4

build=${BUILD:-../build/protocol}
threads=${THREADS:-3}
limit=${LIMIT:-300}
mkdir -p "$build"

fail() {
    echo "FAIL $name: $*"
    exit 1
}

# Set the constants of this run
echo "== $name: $model.m $*"
cp "$model.m" "$build/$name.m" || fail "no model $model.m"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    grep -q "^  $constant: [^;]*;" "$build/$name.m" || fail "no constant $constant in $model.m"
    sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$build/$name.m"
done

# Generate and compile the verifier; one thread keeps the search breadth
# first, so a run that must stop on a given error stops on it every time
[ "$mode" = first ] && threads=1
options="--threads $threads --deadlock-detection stuck --pack-state off"
if [ "$mode" = any ]; then
    options="$options --max-errors 1000000 --counterexample-trace off"
fi
rumur $options -o "$build/$name.c" "$build/$name.m" || fail "rumur could not generate the verifier"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || fail "the verifier did not compile"

# Run it
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)
first=$(awk '/error trace for the error:/ { getline; getline; sub(/^[ \t]+/, ""); print; exit }
             /liveness property .* violated/ { sub(/^[ \t]+/, ""); print; exit }' "$build/$name.log")
summary="${states:-?} states, $seconds s"

[ "$status" -eq 124 ] && fail "time-out after $limit s ($summary)"
[ "$status" -gt 128 ] && fail "the verifier crashed with status $status"
[ -n "$states" ] || fail "no state count in $build/$name.log"

case $mode in
pass)
    [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log" \
        || fail "$summary, ${first:-see $build/$name.log}"
    grep "not hit" "$build/$name.log" && fail "a witness was not hit"
    echo "PASS $name: $summary, no error"
    ;;
first)
    [ "$status" -ne 0 ] || fail "$summary, the fault was not caught"
    case $first in
    *"$message"*) echo "PASS $name: $summary, caught: $first" ;;
    *) fail "$summary, stopped on \"$first\" instead of \"$message\"" ;;
    esac
    ;;
any)
    # the verifier exits 0 when it stays below its error limit
    errors=$(sed -n 's/^[[:space:]]*\([0-9]*\) error(s) found.*/\1/p' "$build/$name.log")
    [ "${errors:-0}" -gt 0 ] || fail "$summary, the fault was not caught"
    count=$(grep -c -F "$message" "$build/$name.log")
    [ "$count" -gt 0 ] || fail "$summary, \"$message\" was never reported"
    echo "PASS $name: $summary, caught $count times: $message"
    ;;
*)
    fail "unknown mode $mode"
    ;;
esac
