#!/usr/bin/env python3
"""Pin plan check against the Trellis package database."""
import argparse
import collections
import json
import os
import re
import sys

DEFAULT_DB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"
EXPECTED_USED = 177
EXPECTED_TOTAL = 205
VOLTAGE = {"LVCMOS25": "2.5", "LVCMOS33": "3.3", "LVDS": "2.5", "SSTL25_I": "2.5"}
# configuration flash pins of bank 8 (SPI x1 to x4 and its chip select)
FLASH_FUNCTIONS = ("D0/", "D1/", "D2/", "D3/", "SN/CSN", "HOLDN")
SIDE_BANKS = {"net": {6, 7}, "gw": {2, 3}, "sram": {0, 1}, "host": {8}}


def fail(errors, message):
    errors.append(message)
    print("  FAIL " + message)


def read_ports(top_path):
    ports = []
    for line in open(top_path):
        match = re.match(r"\s*(input|output|inout)\s+wire\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", line)
        if not match:
            continue
        msb, lsb, name = match.group(2), match.group(3), match.group(4)
        if msb:
            ports += ["%s[%d]" % (name, i) for i in range(int(lsb), int(msb) + 1)]
        else:
            ports.append(name)
    if not ports:
        raise SystemExit("check_pins: no ports found in %s" % top_path)
    return ports


def read_lpf(path):
    sites, iotypes, freqs = {}, {}, {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.match(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$', line)
        if match:
            sites.setdefault(match.group(1), []).append(match.group(2))
            continue
        match = re.match(r'IOBUF\s+PORT\s+"([^"]+)"\s+(.*);$', line)
        if match:
            attrs = dict(a.split("=", 1) for a in match.group(2).split())
            iotypes[match.group(1)] = attrs
            continue
        match = re.match(r'FREQUENCY\s+PORT\s+"([^"]+)"\s+([\d.]+)\s+MHZ\s*;$', line)
        if match:
            freqs[match.group(1)] = float(match.group(2))
            continue
        raise SystemExit("check_pins: line %d of %s not understood: %s" % (number, path, line))
    return sites, iotypes, freqs


def read_port_table(path):
    lines = open(path).read().splitlines()
    for start in range(len(lines) - 2):
        border = lines[start]
        if not re.match(r"=+( +=+)+\s*$", border):
            continue
        spans = [match.start() for match in re.finditer(r"=+", border)]
        header = [lines[start + 1][a:b].strip() for a, b in zip(spans, spans[1:] + [None])]
        if "Port" in header and "Pins" in header and lines[start + 2] == border:
            break
    else:
        raise SystemExit("check_pins: no table with Port and Pins columns in %s" % path)
    edges = list(zip(spans, spans[1:] + [None]))
    port_column = edges[header.index("Port")]
    pins_column = edges[header.index("Pins")]

    # collect rows, a blank Port cell continues the row above
    entries = []
    for number in range(start + 3, len(lines)):
        line = lines[number]
        if line == border:
            return entries
        port = line[port_column[0]:port_column[1]].strip()
        pins = line[pins_column[0]:pins_column[1]].split()
        if port:
            match = re.match(r"``(\w+)(?:\[(\d+):(\d+)\])?``$", port)
            if not match:
                raise SystemExit("check_pins: line %d of %s: port %s not understood" % (number + 1, path, port))
            entries.append({"name": match.group(1), "line": number + 1, "pins": pins,
                            "range": (int(match.group(2)), int(match.group(3))) if match.group(2) else None})
        elif entries:
            entries[-1]["pins"] += pins
    raise SystemExit("check_pins: port table in %s has no closing border" % path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", default="constraints/screen.lpf")
    parser.add_argument("--top", default="rtl/screen_top.v")
    parser.add_argument("--ports", default="doc/interface.rst", help="document with the frozen port table")
    parser.add_argument("--db", default=DEFAULT_DB)
    args = parser.parse_args()

    for path in (args.lpf, args.top, args.ports, args.db):
        if not os.path.isfile(path):
            raise SystemExit("check_pins: missing input %s" % path)
    database = json.load(open(args.db))
    package = database["packages"][PACKAGE]
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for pin, location in package.items():
        pins[pin] = metadata[(location["row"], location["col"], location["pio"])]
    if len(pins) != EXPECTED_TOTAL:
        raise SystemExit("check_pins: package has %d pins, expected %d" % (len(pins), EXPECTED_TOTAL))

    ports = read_ports(args.top)
    sites, iotypes, freqs = read_lpf(args.lpf)
    errors = []
    print("check_pins: %d top-level signals, %d located in %s" % (len(ports), len(sites), args.lpf))

    # check every port has one existing, unshared site and an I/O standard
    print("checking sites and I/O standards")
    used = collections.Counter()
    for port in ports:
        if port not in sites:
            fail(errors, "%s has no LOCATE" % port)
            continue
        if len(sites[port]) != 1:
            fail(errors, "%s located %d times" % (port, len(sites[port])))
        site = sites[port][0]
        used[site] += 1
        if site not in pins:
            fail(errors, "%s on %s, which is not a %s pin" % (port, site, PACKAGE))
        attrs = iotypes.get(port)
        if not attrs or "IO_TYPE" not in attrs:
            fail(errors, "%s has no IO_TYPE" % port)
        elif attrs["IO_TYPE"] not in VOLTAGE:
            fail(errors, "%s has unknown IO_TYPE %s" % (port, attrs["IO_TYPE"]))
    for name in set(sites) - set(ports):
        fail(errors, "LOCATE for %s, which is not a top-level port" % name)
    for site, count in used.items():
        if count > 1:
            fail(errors, "site %s used %d times" % (site, count))

    # check that no bank mixes 2.5 V and 3.3 V
    print("checking bank voltages")
    bank_voltage = collections.defaultdict(set)
    for port in ports:
        if port in sites and sites[port][0] in pins and port in iotypes and iotypes[port].get("IO_TYPE") in VOLTAGE:
            bank_voltage[pins[sites[port][0]]["bank"]].add(VOLTAGE[iotypes[port]["IO_TYPE"]])
    for bank, volts in sorted(bank_voltage.items()):
        print("  bank %d: %s V" % (bank, "/".join(sorted(volts))))
        if len(volts) > 1:
            fail(errors, "bank %d mixes %s V" % (bank, " and ".join(sorted(volts))))

    # check clock pins, sides and the flash pins
    print("checking clock pins, sides and configuration pins")
    for port in ports:
        if port not in sites or sites[port][0] not in pins:
            continue
        info = pins[sites[port][0]]
        function = info.get("function", "")
        base = port.split("[")[0]
        if base in ("net_rxc", "gw_rxc") and not function.startswith("PCLKT"):
            fail(errors, "%s on %s (%s) is not a PCLKT pin" % (port, sites[port][0], function or "no function"))
        if base in ("net_rxc", "gw_rxc") and freqs.get(port) != 125.0:
            fail(errors, "%s has no 125 MHz FREQUENCY" % port)
        if base == "osc_125":
            if not re.match(r"(LLC|LRC|ULC|URC)_GPLL\dT_IN", function):
                fail(errors, "osc_125 on %s (%s) is not a PLL input" % (sites[port][0], function or "no function"))
            if freqs.get(port) != 125.0:
                fail(errors, "osc_125 has no 125 MHz FREQUENCY")
        group = "sram" if base.startswith("sram") else "host" if base.startswith("host") else base.split("_")[0]
        if group in SIDE_BANKS and info["bank"] not in SIDE_BANKS[group]:
            fail(errors, "%s in bank %d, expected one of %s" % (port, info["bank"], sorted(SIDE_BANKS[group])))
        if info["bank"] == 8 and function.startswith(FLASH_FUNCTIONS):
            fail(errors, "%s on %s takes configuration flash pin %s" % (port, sites[port][0], function))

    # check every site against the frozen pin list
    print("checking sites against the port table of %s" % args.ports)
    bits = collections.OrderedDict()
    for port in ports:
        bits.setdefault(port.split("[")[0], []).append(port)
    frozen = {}
    for entry in read_port_table(args.ports):
        name = entry["name"]
        if name not in bits:
            fail(errors, "port table line %d lists %s, which is not a top-level port" % (entry["line"], name))
            continue
        width = len(bits[name])
        if entry["range"] and entry["range"] != (width - 1, 0):
            fail(errors, "port table line %d gives %s[%d:%d], the top level has %d bits"
                 % ((entry["line"], name) + entry["range"] + (width,)))
        if len(entry["pins"]) != width:
            fail(errors, "port table line %d gives %d pins for %s, which has %d bits"
                 % (entry["line"], len(entry["pins"]), name, width))
            continue
        for port, pin in zip(bits[name], entry["pins"]):
            if port in frozen:
                fail(errors, "port table lists %s twice" % port)
            frozen[port] = pin
    moved = 0
    for port in ports:
        if port not in frozen:
            fail(errors, "%s is missing from the port table" % port)
        elif port in sites and sites[port][0] != frozen[port]:
            fail(errors, "%s on %s, the port table has %s" % (port, sites[port][0], frozen[port]))
            moved += 1
    print("  %d of %d signals listed, %d on another pin" % (len(frozen), len(ports), moved))

    print("checking the total")
    total = len([p for p in ports if p in sites])
    print("  %d of %d I/O used" % (total, len(pins)))
    if total != EXPECTED_USED:
        fail(errors, "%d signals located, the plan has %d" % (total, EXPECTED_USED))

    if errors:
        print("check_pins: FAILED, %d errors" % len(errors))
        sys.exit(1)
    print("check_pins: passed")


if __name__ == "__main__":
    main()
