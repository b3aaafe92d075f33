#!/usr/bin/env python3
"""Clock targets of the flow against the specification and the constraints."""
import argparse
import re
import sys


def fail(message):
    print("check_clocks: FAIL " + message)
    sys.exit(1)


def spec_clocks(path):
    """Frequencies of the clock table in section Clocks and time."""
    text = open(path).read()
    section = text.split("Clocks and time", 1)
    if len(section) != 2:
        fail(f"{path} has no section Clocks and time")
    clocks = {}
    for line in section[1].split("Frame path", 1)[0].splitlines():
        match = re.match(r"``(\w+)(\[(\d+):(\d+)\])?``\s+(\d+(\.\d+)?) MHz\s", line)
        if not match:
            continue
        name, high, low, mhz = match.group(1), match.group(3), match.group(4), float(match.group(5))
        if high is None:
            clocks[name] = mhz
        else:
            for index in range(int(low), int(high) + 1):
                clocks[f"{name}[{index}]"] = mhz
    if not clocks:
        fail(f"no clock table read from {path}")
    return clocks


def flow_clocks(path):
    """Targets of flow/clocks.txt, without the optional clocks."""
    targets = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) not in (3, 4) or (len(fields) == 4 and fields[3] != "optional"):
            fail(f"{path}:{number} is not 'name net target [optional]'")
        try:
            targets[fields[0]] = (float(fields[2]), len(fields) == 4)
        except ValueError:
            fail(f"{path}:{number} has no number as target")
    return targets


def lpf_frequencies(path):
    found = {}
    for line in open(path):
        match = re.match(r'\s*FREQUENCY\s+PORT\s+"([^"]+)"\s+([\d.]+)\s+MHZ', line)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


# Names in the flow table and their clock in the specification and input pin
FLOW_TO_SPEC = {"core_clk": ("core_clk", None), "tx_clk": ("tx_clk", None), "sram_clk": ("sram_clk", None)}
for index in range(4):
    FLOW_TO_SPEC[f"net_rx{index}"] = (f"net_rxc[{index}]", f"net_rxc[{index}]")
    FLOW_TO_SPEC[f"gw_rx{index}"] = (f"gw_rxc[{index}]", f"gw_rxc[{index}]")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--spec", default="doc/specification.rst")
parser.add_argument("--clocks", default="flow/clocks.txt")
parser.add_argument("--lpf", default="constraints/screen.lpf")
args = parser.parse_args()

spec = spec_clocks(args.spec)
flow = flow_clocks(args.clocks)
pins = lpf_frequencies(args.lpf)
print(f"check_clocks: {len(spec)} clocks in the specification, {len(flow)} in {args.clocks}, "
      f"{len(pins)} FREQUENCY lines in {args.lpf}")

problems = []
for name, (spec_name, pin) in FLOW_TO_SPEC.items():
    if name not in flow:
        problems.append(f"{name} is missing from {args.clocks}")
        continue
    target, optional = flow[name]
    if optional:
        problems.append(f"{name} is marked optional")
    if spec_name not in spec:
        problems.append(f"{spec_name} is missing from the specification's clock table")
    elif target != spec[spec_name]:
        problems.append(f"{name} target {target:g} MHz, the specification says {spec[spec_name]:g} MHz")
    if pin is not None and pins.get(pin) != spec.get(spec_name):
        problems.append(f"{pin} has FREQUENCY {pins.get(pin)} in {args.lpf}, the specification says {spec.get(spec_name)}")
for name in flow:
    if name not in FLOW_TO_SPEC and not flow[name][1]:
        problems.append(f"{name} in {args.clocks} is not a clock of the specification")

for problem in problems:
    print("check_clocks: " + problem)
if problems:
    fail(f"{len(problems)} clock targets differ")
print("check_clocks: every clock target matches the specification")
