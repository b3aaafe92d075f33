#!/usr/bin/env bash
# Testbench self-check on the stand-in design
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/tb/selfcheck
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

check() {
  local name=$1
  shift
  if "$@" > "$work/$name.log" 2>&1; then
    echo "selfcheck: pass  $name"
    passed=$((passed + 1))
  else
    echo "selfcheck: FAIL  $name (log in $work/$name.log)"
    tail -5 "$work/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# A check that expects its command to fail, with a given line in its output
check_fails() {
  local name=$1 pattern=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    echo "selfcheck: FAIL  $name (the command passed)"
    failed=$((failed + 1))
  elif grep -q -- "$pattern" "$work/$name.log"; then
    echo "selfcheck: pass  $name: $(grep -m1 -- "$pattern" "$work/$name.log" | cut -c1-150)"
    passed=$((passed + 1))
  else
    echo "selfcheck: FAIL  $name (failed without '$pattern')"
    tail -5 "$work/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

echo "selfcheck: comparator unit tests"
check compare_unit python3 -m pytest -q -p no:cacheprovider "$root/tests/unit/tb/test_compare.py" \
  "$root/tests/unit/tb/test_compare_resets.py" "$root/tests/unit/tb/test_compare_events.py"

echo "selfcheck: link order checks"
monitor() {
  iverilog -g2012 -o "$work/link_monitor_$1" ${2:+-D$2} "$root/tb/link_monitor.v" "$root/tests/unit/tb/link_monitor_tb.v" &&
    vvp -n "$work/link_monitor_$1"
}
check link_monitor_good monitor good
check_fails link_monitor_late_write "outside the queue when the index clear started" monitor late LATE_WRITE
check_fails link_monitor_delete_early "granted DELETE with 1 writes" monitor waiting WAITING_WRITE

echo "selfcheck: loopback case on the stand-in"
python3 "$root/tests/unit/tb/standin_case.py" --seed 1 "$work/loopback.json" "$work/loopback_expect.json"
check loopback "$root/tb/run_case.sh" "$work/loopback.json" --dut standin --expect "$work/loopback_expect.json" \
  --out "$work/loopback"
observed=$work/loopback/observed.json

check net0_to_gw0_bit_exact python3 - "$work/loopback.json" "$observed" <<'EOF'
import json, sys
case = json.load(open(sys.argv[1]))
observed = json.load(open(sys.argv[2]))
sent = [f["hex"] for f in case["ports"]["net0"]["frames"]]
seen = [f["hex"] for f in observed["ports"]["gw0"]["frames"]]
print(f"net0 sent {len(sent)} frames, gw0 carried {len(seen)}")
sys.exit(0 if sent == seen else 1)
EOF

check registers_and_mdio python3 - "$observed" <<'EOF'
import json, sys
observed = json.load(open(sys.argv[1]))
reads = {address: value for address, value in observed["setup_reads"]}
mdio = [(m["bus"], m["op"], m["phy"], m["reg"], m["data"]) for m in observed["mdio"]]
print("reads", {hex(a): hex(v) for a, v in reads.items()}, "mdio", mdio)
assert reads[0x14] == 25, "TIMEOUT write of 30 must read back clamped"
assert reads[0x10] == 512 and reads[0x30] == 0x01234567
assert mdio == [("net", "read", 1, 2, 0x8022), ("gw", "write", 3, 4, 0x1234), ("gw", "read", 3, 4, 0x1234)]
assert [v for a, v in observed["setup_reads"] if a == 0x44] == [0x8022, 0, 0x1234]
EOF

# Broken copies of the observed output must fail the comparison
mutate() {
  python3 - "$observed" "$2" "$1" <<'EOF'
import json, sys
observed = json.load(open(sys.argv[1]))
frames = observed["ports"]["gw0"]["frames"]
kind = sys.argv[3]
if kind == "byte":
    data = frames[1]["hex"]
    frames[1]["hex"] = data[:60] + format(int(data[60:62], 16) ^ 0x10, "02x") + data[62:]
elif kind == "missing":
    del frames[4]
elif kind == "extra":
    frames.insert(3, dict(frames[2]))
json.dump(observed, open(sys.argv[2], "w"))
EOF
}
compare_with() {
  python3 "$root/tools/compare.py" --observed "$1" --expect "$work/loopback_expect.json" --case "$work/loopback.json" \
    --quiet "${@:2}"
}
for kind in byte missing extra; do
  mutate "$kind" "$work/observed_$kind.json"
done
check_fails changed_byte "frame differs" compare_with "$work/observed_byte.json"
check_fails missing_frame "missing frame" compare_with "$work/observed_missing.json"
check_fails extra_frame "extra frame" compare_with "$work/observed_extra.json"
check_fails latency_limit "latency gw0" compare_with "$observed" --latency-limit-ns 100

echo "selfcheck: domain resets through the hooks"
python3 - "$work" <<'EOF'
import json, sys, zlib
body = bytes.fromhex("02000000000102000000000286dd") + bytes(range(50))
frame = (body + zlib.crc32(body).to_bytes(4, "little")).hex()
# The reset falls in a 40 us gap; the frames after it show that the hook released
frames = [{"gap": 12, "hex": frame}] * 3 + [{"gap": 5000, "hex": frame}] + [{"gap": 12, "hex": frame}]
case = {"name": "standin_tx_reset", "registers": [],
        "ports": {"net0": {"ppm": 20, "frames": frames}},
        "events": [{"at_ns": 20000, "kind": "reset", "domain": "tx"}], "tail_ns": 5000}
expect = {"ports": {"gw0": {"ct": [{"hex": frame, "optional": False}] * 5}}, "counters": {}}
json.dump(case, open(sys.argv[1] + "/tx_reset.json", "w"))
json.dump(expect, open(sys.argv[1] + "/tx_reset_expect.json", "w"))
EOF
check_fails reset_without_hook "cannot be reset alone" "$root/tb/run_case.sh" "$work/tx_reset.json" --dut standin \
  --expect "$work/tx_reset_expect.json" --out "$work/tx_reset_nohook"
check reset_with_hook env TB_TX_RESET=dut.rst "$root/tb/run_case.sh" "$work/tx_reset.json" --dut standin \
  --expect "$work/tx_reset_expect.json" --out "$work/tx_reset_hook"

echo "selfcheck: counters of active pairs only"
python3 - "$work" <<'EOF'
import json, sys
case = json.load(open(sys.argv[1] + "/tx_reset.json"))
case["name"], case["events"] = "standin_net0_only", []
expect = json.load(open(sys.argv[1] + "/tx_reset_expect.json"))
expect["counters"] = {"net0": {"rx_frames": 5, "tx_frames": 5}, "gw0": {"rx_frames": 0}, "net1": {"rx_frames": 0}}
json.dump(case, open(sys.argv[1] + "/net0_only.json", "w"))
json.dump(expect, open(sys.argv[1] + "/net0_only_expect.json", "w"))
EOF
check active_counters "$root/tb/run_case.sh" "$work/net0_only.json" --dut standin --active-counters \
  --expect "$work/net0_only_expect.json" --out "$work/net0_only"
check active_counters_read python3 - "$work/net0_only/observed.json" <<'EOF'
import json, sys
observed = json.load(open(sys.argv[1]))
print("groups read", sorted(observed["counters"]), "not read", observed["counters_not_read"])
assert sorted(observed["counters"]) == ["global", "gw0", "net0"]
EOF

python3 - "$observed" <<'EOF'
import json, sys
sim = json.load(open(sys.argv[1]))["sim"]
print(f"selfcheck: stand-in speed {sim['core_cycles_per_s']:.0f} core cycles/s "
      f"({sim['sim_us']:.0f} us in {sim['wall_s']:.1f} s, {sim['evaluations'] / sim['wall_s']:.0f} evaluations/s)")
EOF
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
