#!/bin/bash
# Receive delay cells placed on the real pins of network and gateway port 0
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${IO_BUILD:-$root/build/io/delay}
mkdir -p "$out"
cd "$out"
failed=0

for tool in yosys nextpnr-ecp5 python3; do
  command -v $tool > /dev/null || { echo "missing tool: $tool"; exit 1; }
done
lpf=$root/constraints/screen.lpf
[ -f "$lpf" ] || { echo "missing $lpf"; exit 1; }

# Small top: two receive ports looped back to one transmit port
cat > delay_top.v <<'EOF'
module delay_top (
  input  wire net_rxc, input wire [3:0] net_rxd, input wire net_rx_ctl,
  input  wire gw_rxc, input wire [3:0] gw_rxd, input wire gw_rx_ctl,
  input  wire osc_125,
  output wire txc, output wire [3:0] txd, output wire tx_ctl);
  wire net_clk, gw_clk, net_valid, net_error, gw_valid, gw_error;
  wire tx_clk, sram_clk, core_clk, locked;
  wire [7:0] net_data, gw_data;
  reg  [9:0] net_held, gw_held, tx_held;
  rgmii_rx net (.rxc(net_rxc), .rxd(net_rxd), .rx_ctl(net_rx_ctl), .rx_clk(net_clk),
                .rx_data(net_data), .rx_valid(net_valid), .rx_error(net_error));
  rgmii_rx gw (.rxc(gw_rxc), .rxd(gw_rxd), .rx_ctl(gw_rx_ctl), .rx_clk(gw_clk),
               .rx_data(gw_data), .rx_valid(gw_valid), .rx_error(gw_error));
  always @(posedge net_clk) net_held <= {net_data, net_valid, net_error};
  always @(posedge gw_clk) gw_held <= {gw_data, gw_valid, gw_error};
  always @(posedge tx_clk) tx_held <= net_held ^ gw_held;
  clock_gen clocks (.osc_125(osc_125), .tx_clk(tx_clk), .sram_clk(sram_clk),
                    .core_clk(core_clk), .locked(locked));
  rgmii_tx transmit (.tx_clk(tx_clk), .tx_data(tx_held[9:2]), .tx_enable(tx_held[1]),
                     .tx_error(tx_held[0]), .txc(txc), .txd(txd), .tx_ctl(tx_ctl));
endmodule
EOF

# Copy the constraints of each pin from the pin plan under its test name
copy_pin() {
  local name=$1 plan=$2 pattern
  pattern=$(printf '%s' "$plan" | sed 's/[][]/\\&/g')
  if ! grep -q "LOCATE COMP \"$pattern\"" "$lpf"; then
    echo "  $plan is not in $lpf"
    failed=1
  fi
  grep -E "(COMP|PORT) \"$pattern\"" "$lpf" | sed "s/\"$pattern\"/\"$name\"/"
}
{
  copy_pin osc_125 osc_125
  for side in net gw; do
    copy_pin ${side}_rxc "${side}_rxc[0]"
    copy_pin ${side}_rx_ctl "${side}_rx_ctl[0]"
    for i in 0 1 2 3; do copy_pin "${side}_rxd[$i]" "${side}_rxd[$i]"; done
  done
  copy_pin txc "net_txc[0]"
  copy_pin tx_ctl "net_tx_ctl[0]"
  for i in 0 1 2 3; do copy_pin "txd[$i]" "net_txd[$i]"; done
} > delay.lpf

ports=(--port "net_rxc:net_rxd[0],net_rxd[1],net_rxd[2],net_rxd[3],net_rx_ctl"
       --port "gw_rxc:gw_rxd[0],gw_rxd[1],gw_rxd[2],gw_rxd[3],gw_rx_ctl")

# Build one variant of the receive cells and check it
build() {
  local name=$1 rgmii_rx=$2 constraints=$3
  if ! yosys -q -p "read_verilog $rgmii_rx $root/rtl/io/rgmii_tx.v $root/rtl/io/clock_gen.v delay_top.v;
                    synth_ecp5 -top delay_top -json $name.json" > $name.synth.log 2>&1; then
    echo "  synthesis failed (see $out/$name.synth.log)"
    return 2
  fi
  if ! nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed 1 --json $name.json --lpf $constraints \
       --write $name.routed.json --textcfg $name.config > $name.pnr.log 2>&1; then
    echo "  place and route failed (see $out/$name.pnr.log)"
    return 2
  fi
  python3 "$root/tests/unit/io/check_delay_cells.py" --json $name.routed.json --lpf $constraints \
    --config $name.config --taps 39 "${ports[@]}" > $name.check.log 2>&1
}

echo "delay cells of the design, SCLK_CENTERED (39 taps)"
build design "$root/rtl/io/rgmii_rx.v" delay.lpf
status=$?
sed 's/^/  /' design.check.log 2>/dev/null
[ $status -eq 0 ] || failed=1

# The check must reject an explicit DEL_VALUE, which nextpnr takes over the mode
echo "check on a copy with DEL_VALUE(0) added"
sed 's/\.DEL_MODE("SCLK_CENTERED")/.DEL_MODE("SCLK_CENTERED"), .DEL_VALUE(0)/' \
  "$root/rtl/io/rgmii_rx.v" > rgmii_rx_zero.v
build zero rgmii_rx_zero.v delay.lpf
status=$?
grep -m 3 "FAIL" zero.check.log | sed 's/^/  /'
if [ $status -eq 1 ]; then
  echo "  rejected as it should be"
else
  echo "  not rejected"
  failed=1
fi

# The check must reject a receive clock moved off its PCLKT pin
echo "check on constraints with net_rxc and net_rx_ctl swapped"
clock_site=$(sed -nE 's/^LOCATE COMP "net_rxc" SITE "([^"]+)".*/\1/p' delay.lpf)
ctl_site=$(sed -nE 's/^LOCATE COMP "net_rx_ctl" SITE "([^"]+)".*/\1/p' delay.lpf)
sed -e "s/COMP \"net_rxc\" SITE \"$clock_site\"/COMP \"net_rxc\" SITE \"$ctl_site\"/" \
    -e "s/COMP \"net_rx_ctl\" SITE \"$ctl_site\"/COMP \"net_rx_ctl\" SITE \"$clock_site\"/" delay.lpf > swapped.lpf
build swapped "$root/rtl/io/rgmii_rx.v" swapped.lpf
status=$?
grep -m 3 "FAIL" swapped.check.log | sed 's/^/  /'
if [ $status -eq 1 ]; then
  echo "  rejected as it should be"
else
  echo "  not rejected"
  failed=1
fi

[ $failed -eq 0 ] && echo "delay cells: PASS" || echo "delay cells: FAIL"
exit $failed
