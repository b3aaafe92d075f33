#!/bin/bash
# I/O unit tests: lint, crossing FIFO, CRC, port loopback, resets and delay cells
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${IO_BUILD:-$root/build/io/unit}
mkdir -p "$out"
cd "$root"

passed=0
failed=0

pass() { echo "  ok: $1"; passed=$((passed + 1)); }
fail() { echo "  FAILED: $1"; failed=$((failed + 1)); }

for tool in verilator iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "missing tool: $tool"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

rtl="rtl/common/*.v rtl/io/*.v rtl/mac/*.v"
models="tb/sim/ecp5_prims.v"

# Lint every module of the area as its own top
# SYNCASYNCNET is waived as in the whole-design lint: a domain reset drives
# synchronous logic and the asynchronously set flush acknowledges.
echo "lint"
for top in sync_bit reset_sync gray_counter gray_count_sync crc32 xfifo fwft_stage \
           domain_reset clock_gen rgmii_rx rgmii_tx rx_watchdog reset_ctrl \
           mac_rx mac_tx return_check net_port gw_port; do
  if verilator --lint-only -Wall -Wno-SYNCASYNCNET --timing --timescale 1ps/1ps --top-module $top \
       $rtl $models > "$out/lint_$top.log" 2>&1; then
    pass "lint $top"
  else
    fail "lint $top (see $out/lint_$top.log)"
  fi
done
if verilator --lint-only -Wall -GBYTES=4 rtl/common/crc32.v > "$out/lint_crc32_word.log" 2>&1; then
  pass "lint crc32 word step"
else
  fail "lint crc32 word step"
fi

# Run one Icarus simulation and look for its PASS line
simulate() {
  local name=$1 top=$2 limit=$3
  shift 3
  echo "simulate $name"
  if ! iverilog -g2005 -o "$out/$name.vvp" -s $top "$@" > "$out/$name.build.log" 2>&1; then
    fail "$name does not build (see $out/$name.build.log)"
    return
  fi
  timeout $limit vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1
  grep -E "^  |^ERROR|^PASS|^FAIL" "$out/$name.log" | head -40
  if grep -q "^PASS" "$out/$name.log" && ! grep -q "ERROR" "$out/$name.log"; then
    pass "$name"
  else
    fail "$name (see $out/$name.log)"
  fi
}

simulate crc32 tb_crc32 60 tests/unit/io/tb_crc32.v rtl/common/crc32.v
simulate delay tb_delay 60 tests/unit/io/tb_delay.v $models

for config in "4 1 4000 5555" "4 0 4000 5555" "4 1 5555 3333" "4 0 5555 3333" "9 0 4000 5555" "9 1 3333 5555"; do
  set -- $config
  simulate "xfifo_a$1_c$2_w$3_r$4" tb_xfifo 600 \
    -Ptb_xfifo.ADDR_BITS=$1 -Ptb_xfifo.AUTO_COMMIT=$2 -Ptb_xfifo.WR_HALF=$3 -Ptb_xfifo.RD_HALF=$4 \
    tests/unit/io/tb_xfifo.v rtl/common/xfifo.v rtl/common/gray_step_check.v
done

simulate xfifo_first tb_xfifo_first 120 tests/unit/io/tb_xfifo_first.v rtl/common/xfifo.v \
  rtl/common/gray_step_check.v

# Let each pointer bit cross after its own delay, up to the bound:
# address bits, auto commit, half periods of the write and read clocks, bound, seed
for config in "10 0 4000 3950 6500 1" "10 0 4000 3950 6500 2" "10 0 3950 4000 6000 3" \
              "5 0 4000 3950 6500 4" "12 0 5555 4000 7000 5" "10 0 5555 4000 7000 6" \
              "10 1 4000 3950 6500 7" "5 1 3950 4000 6500 8"; do
  set -- $config
  simulate "xfifo_skew_a$1_c$2_w$3_r$4_s$6" tb_xfifo_skew 300 \
    -Ptb_xfifo_skew.ADDR_BITS=$1 -Ptb_xfifo_skew.AUTO_COMMIT=$2 -Ptb_xfifo_skew.WR_HALF=$3 \
    -Ptb_xfifo_skew.RD_HALF=$4 -Ptb_xfifo_skew.BOUND=$5 -Ptb_xfifo_skew.SEED=$6 \
    tests/unit/io/tb_xfifo_skew.v rtl/common/xfifo.v rtl/common/gray_step_check.v
done

simulate reset tb_reset 600 tests/unit/io/tb_reset.v $rtl $models
simulate port_resets tb_port_resets 900 tests/unit/io/tb_port_resets.v tests/unit/io/rgmii_models.v $rtl $models
simulate rx_after_reset tb_rx_after_reset 600 tests/unit/io/tb_rx_after_reset.v tests/unit/io/rgmii_models.v $rtl $models
simulate loopback tb_loopback 1800 tests/unit/io/tb_loopback.v tests/unit/io/rgmii_models.v $rtl $models

# Run one testbench in Verilator with --timing and look for its PASS line
verilate() {
  local name=$1 top=$2
  shift 2
  echo "verilator $name"
  if ! verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module $top \
       -Mdir "$out/verilator_$name" -o $top "$@" > "$out/verilator_$name.build.log" 2>&1; then
    fail "verilator $name does not build (see $out/verilator_$name.build.log)"
    return
  fi
  timeout 600 "$out/verilator_$name/$top" > "$out/verilator_$name.log" 2>&1
  grep -E "^  |^ERROR|^PASS|^FAIL" "$out/verilator_$name.log"
  if grep -q "^PASS" "$out/verilator_$name.log" && ! grep -q "ERROR" "$out/verilator_$name.log"; then
    pass "verilator $name"
  else
    fail "verilator $name (see $out/verilator_$name.log)"
  fi
}

# The PLL, DDR and delay models must also run in Verilator
verilate reset tb_reset tests/unit/io/tb_reset.v $rtl $models
verilate delay tb_delay tests/unit/io/tb_delay.v $models

# Place the receive cells on their real pins and check the delay cells
echo "receive delay cells"
if IO_BUILD="$out/delay" tests/unit/io/delay_cells.sh > "$out/delay_cells.log" 2>&1; then
  grep -E "^[a-z]|^  (rejected|check_delay_cells: passed)" "$out/delay_cells.log"
  pass "receive delay cells"
else
  cat "$out/delay_cells.log"
  fail "receive delay cells (see $out/delay_cells.log)"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
