#!/usr/bin/env python3
"""Check that the synthesized index keeps its banks in true dual-port block RAM."""

import json
import sys

EXPECTED_RAMS = 32


def constant(bits):
    return all(bit in ("0", "1", "x", "z") for bit in bits)


def main():
    if len(sys.argv) != 2:
        print("usage: check_netlist.py NETLIST.json")
        return 2
    with open(sys.argv[1]) as f:
        netlist = json.load(f)
    module = netlist["modules"].get("dgram_index")
    if module is None:
        print("netlist: no module dgram_index")
        return 1

    cells = module["cells"].values()
    rams = [c for c in cells if c["type"] == "DP16KD"]
    pseudo = [c for c in cells if c["type"] == "PDPW16KD"]
    flops = sum(1 for c in cells if c["type"] == "TRELLIS_FF")
    luts = sum(1 for c in cells if c["type"] == "LUT4")
    print(f"netlist: {len(rams)} DP16KD, {len(pseudo)} PDPW16KD, {luts} LUT4, {flops} TRELLIS_FF")

    failures = 0
    if len(rams) != EXPECTED_RAMS or pseudo:
        print(f"netlist: expected {EXPECTED_RAMS} DP16KD and no PDPW16KD")
        failures += 1
    shapes = {}
    for ram in rams:
        width_a = ram["parameters"].get("DATA_WIDTH_A")
        width_b = ram["parameters"].get("DATA_WIDTH_B")
        shape = (int(str(width_a), 2), int(str(width_b), 2))
        shapes[shape] = shapes.get(shape, 0) + 1
        connections = ram["connections"]
        for port in ("A", "B"):
            if constant(connections.get(f"WE{port}", ["0"])):
                print(f"netlist: a DP16KD never writes through port {port}")
                failures += 1
            if constant(connections.get(f"CE{port}", ["0"])) and connections.get(f"CE{port}") == ["0"]:
                print(f"netlist: a DP16KD has port {port} disabled")
                failures += 1
    for (width_a, width_b), count in sorted(shapes.items()):
        print(f"netlist: {count} block RAMs with port A {width_a} bits and port B {width_b} bits wide")
    if failures:
        print("netlist: FAIL")
        return 1
    print("netlist: every bank is in true dual-port block RAM, both ports writing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
