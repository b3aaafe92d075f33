#!/bin/bash
# Placement checks: PLL2 reference routing and RGMII DDR cells in the I/O
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${IO_BUILD:-$root/build/io/place}
mkdir -p "$out"
cd "$out"
failed=0

for tool in yosys nextpnr-ecp5 python3; do
  command -v $tool > /dev/null || { echo "missing tool: $tool"; exit 1; }
done

# Small top: both PLLs with a counter on every output
cat > pll_top.v <<'EOF'
module pll_top (input wire osc_125, output wire [4:0] status);
  wire tx_clk, sram_clk, core_clk, locked;
  clock_gen clocks (.osc_125(osc_125), .tx_clk(tx_clk), .sram_clk(sram_clk),
                    .core_clk(core_clk), .locked(locked));
  reg [7:0] a, b, c, d;
  always @(posedge tx_clk) a <= a + 1'b1;
  always @(posedge sram_clk) b <= b + 1'b1;
  always @(posedge sram_clk) c <= c - 1'b1;
  always @(posedge core_clk) d <= d + 1'b1;
  assign status = {a[7], b[7], c[7], d[7], locked};
endmodule
EOF
cat > pll.lpf <<'EOF'
LOCATE COMP "osc_125" SITE "P3";
IOBUF PORT "osc_125" IO_TYPE=LVCMOS25;
FREQUENCY PORT "osc_125" 125 MHZ;
LOCATE COMP "status[0]" SITE "B9";
LOCATE COMP "status[1]" SITE "C9";
LOCATE COMP "status[2]" SITE "D9";
LOCATE COMP "status[3]" SITE "E9";
LOCATE COMP "status[4]" SITE "A9";
EOF

# Route both ways of feeding PLL2: cascaded from PLL1 (the design) and
# straight from the oscillator pin
sed -e 's/\.CLKI(sram_reference)/.CLKI(osc_125)/' "$root/rtl/io/clock_gen.v" > clock_gen_pin.v
for variant in cascade pin; do
  source="$root/rtl/io/clock_gen.v"
  [ $variant = pin ] && source=clock_gen_pin.v
  echo "PLL2 reference: $variant"
  yosys -q -p "read_verilog $source pll_top.v; synth_ecp5 -top pll_top -json pll_$variant.json" \
    > pll_$variant.synth.log 2>&1 || { echo "  synthesis failed"; failed=1; continue; }
  if ! nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json pll_$variant.json --lpf pll.lpf \
       --write pll_$variant.routed.json > pll_$variant.pnr.log 2>&1; then
    echo "  place and route failed (see $out/pll_$variant.pnr.log)"
    [ $variant = cascade ] && failed=1
    continue
  fi
  grep -E "placed PLL" pll_$variant.pnr.log | sed 's/^Info: */  /'
  python3 - pll_$variant.routed.json <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
module = list(design["modules"].values())[0]
for name, net in module["netnames"].items():
    if "sram_reference" in name or name.startswith("osc_125$"):
        wires = [w for w in net.get("attributes", {}).get("ROUTING", "").split(";")[0::3] if w.strip()]
        if wires:
            print("  net %s: %d routing wires to %s" % (name, len(wires), wires[-1]))
EOF
done

# RGMII cells: every DDR cell must sit in an I/O logic site and RXC must
# reach a global clock from its PCLKT pin
cat > io_top.v <<'EOF'
module io_top (input wire rxc, input wire [3:0] rxd, input wire rx_ctl, input wire osc_125,
               output wire txc, output wire [3:0] txd, output wire tx_ctl);
  wire rx_clk, rx_valid, rx_error, tx_clk, sram_clk, core_clk, locked;
  wire [7:0] rx_data;
  reg  [7:0] rx_held, tx_held;
  reg        valid_held, error_held, tx_valid, tx_error;
  rgmii_rx receive (.rxc(rxc), .rxd(rxd), .rx_ctl(rx_ctl), .rx_clk(rx_clk), .rx_data(rx_data),
                    .rx_valid(rx_valid), .rx_error(rx_error));
  always @(posedge rx_clk) {rx_held, valid_held, error_held} <= {rx_data, rx_valid, rx_error};
  always @(posedge tx_clk) {tx_held, tx_valid, tx_error} <= {rx_held, valid_held, error_held};
  clock_gen clocks (.osc_125(osc_125), .tx_clk(tx_clk), .sram_clk(sram_clk),
                    .core_clk(core_clk), .locked(locked));
  rgmii_tx transmit (.tx_clk(tx_clk), .tx_data(tx_held), .tx_enable(tx_valid), .tx_error(tx_error),
                     .txc(txc), .txd(txd), .tx_ctl(tx_ctl));
endmodule
EOF
{
  echo 'LOCATE COMP "osc_125" SITE "P3";'
  echo 'LOCATE COMP "rxc" SITE "F2";'
  pins=(C1 D1 D2 E1 E2 A2 B1 B2 C2 C4 B4)
  names=("rxd[0]" "rxd[1]" "rxd[2]" "rxd[3]" rx_ctl txc "txd[0]" "txd[1]" "txd[2]" "txd[3]" tx_ctl)
  for i in "${!names[@]}"; do echo "LOCATE COMP \"${names[$i]}\" SITE \"${pins[$i]}\";"; done
  for name in osc_125 rxc "${names[@]}"; do echo "IOBUF PORT \"$name\" IO_TYPE=LVCMOS25;"; done
  echo 'FREQUENCY PORT "osc_125" 125 MHZ;'
  echo 'FREQUENCY PORT "rxc" 125 MHZ;'
} > io.lpf
echo "RGMII cells in bank 7, RXC on F2"
yosys -q -p "read_verilog $root/rtl/io/rgmii_rx.v $root/rtl/io/rgmii_tx.v $root/rtl/io/clock_gen.v io_top.v;
             synth_ecp5 -top io_top -json io.json" > io.synth.log 2>&1 || { echo "  synthesis failed"; failed=1; }
if nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json io.json --lpf io.lpf > io.pnr.log 2>&1; then
  cells=$(grep -c "IOLOGIC component" io.pnr.log)
  echo "  $cells DDR cells placed in I/O logic sites"
  grep -E "promoting clock net rxc" io.pnr.log | sed 's/^Info: */  /'
  [ "$cells" -eq 11 ] || { echo "  expected 11"; failed=1; }
  grep -q "promoting clock net rxc" io.pnr.log || { echo "  RXC not on a global"; failed=1; }
else
  echo "  place and route failed (see $out/io.pnr.log)"
  failed=1
fi

[ $failed -eq 0 ] && echo "placement checks: PASS" || echo "placement checks: FAIL"
exit $failed
