#!/usr/bin/env python3
# SRAM pin register placement check
import json
import sys

OUTPUT = {"OUTREG.OUTREGMODE": "FF"}
DATA = {"OUTREG.OUTREGMODE": "FF", "TSREG.OUTREGMODE": "FF", "FF.INREGMODE": "FF"}
CLOCK = {"MODE": "IDDRX1_ODDRX1"}
LABELS = {"OUTREG.OUTREGMODE": "output", "TSREG.OUTREGMODE": "enable", "FF.INREGMODE": "input"}


def expected(pin):
    if pin.startswith("sram_dq["):
        return DATA
    if pin.startswith("sram_a[") or pin in ("sram_ce_n", "sram_we_n"):
        return OUTPUT
    if pin == "sram_clk":
        return CLOCK
    return None


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_iologic.py routed.json")
    print("checking SRAM pin registers in", sys.argv[1])
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    module = next(iter(design["modules"].values()))
    cells = module["cells"]

    # Name every top-level bit
    bit_names = {}
    for name, port in module["ports"].items():
        bits = port["bits"]
        for index, bit in enumerate(bits):
            bit_names[bit] = name if len(bits) == 1 else "%s[%d]" % (name, index)

    # Find the I/O cell of every SRAM pin
    found = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_IO":
            continue
        pad = cell["connections"].get("B", [])
        pin = bit_names.get(pad[0]) if pad else None
        if pin and pin.startswith("sram_"):
            found[pin] = (name, cell)

    pins = ["sram_a[%d]" % i for i in range(20)] + ["sram_dq[%d]" % i for i in range(36)]
    pins += ["sram_clk", "sram_ce_n", "sram_we_n", "sram_adv_ld_n"]
    failures = 0
    for pin in pins:
        if pin not in found:
            print("  %-14s missing" % pin)
            failures += 1
            continue
        name, cell = found[pin]
        want = expected(pin)
        logic = cells.get(name + "$IOL")
        site = cell["attributes"].get("NEXTPNR_BEL", "?")
        if want is None:
            print("  %-14s %-18s no register (constant)" % (pin, site))
            continue
        params = logic["parameters"] if logic else {}
        wrong = [key for key, value in want.items() if params.get(key, "").strip() != value]
        if cell["parameters"].get("DATAMUX_ODDR" if want is CLOCK else "DATAMUX_OREG") != "IOLDO":
            wrong.append("output from fabric")
        if want is DATA and cell["parameters"].get("TRIMUX_TSREG") != "IOLTO":
            wrong.append("enable from fabric")
        held = "ODDRX1F" if want is CLOCK else ", ".join(LABELS[key] for key in want)
        if wrong:
            failures += 1
            print("  %-14s %-18s FAIL: %s" % (pin, site, ", ".join(wrong)))
        else:
            print("  %-14s %-18s %s register in the I/O cell" % (pin, site, held))

    if failures:
        print("FAIL: %d pins without their I/O-cell registers" % failures)
        sys.exit(1)
    print("PASS: every SRAM register is in its I/O cell")


if __name__ == "__main__":
    main()
