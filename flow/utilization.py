#!/usr/bin/env python3
"""Utilization tables from Yosys statistics and nextpnr reports."""
import argparse
import json
import os
import sys

DATABASES = ["/usr/local/share/trellis/database", "/usr/share/trellis/database"]

# Cells whose counts the release tracks, in the order they are printed
SYNTH_CELLS = ["LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_DPR16X4", "TRELLIS_FF",
               "DP16KD", "MULT18X18D", "ALU54B", "EHXPLLL"]
SYNTH_IO_CELLS = ["BB", "IB", "OB", "OBZ", "TRELLIS_IO", "IDDRX1F", "ODDRX1F",
                  "IFS1P3BX", "IFS1P3DX", "IFS1P3IX", "IFS1P3JX",
                  "OFS1P3BX", "OFS1P3DX", "OFS1P3IX", "OFS1P3JX"]
PACK_BUCKETS = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
                "ALU54B", "EHXPLLL", "DCCA", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC"]


def fail(message):
    print("utilization: FAIL, " + message)
    sys.exit(1)


def load_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read %s (%s)" % (path, error))


def synth_table(stat_path):
    stat = load_json(stat_path)
    design = stat.get("design")
    modules = stat.get("modules")
    if not isinstance(design, dict) or "num_cells_by_type" not in design or not modules:
        fail("%s has no design statistics" % stat_path)
    cells = design["num_cells_by_type"]
    top_ports = max(module.get("num_port_bits", 0) for module in modules.values())

    # Count LUTs as nextpnr will pack them
    lut_equivalent = (cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0)
                      + 4 * cells.get("TRELLIS_DPR16X4", 0))
    rows = [(name, cells.get(name, 0)) for name in SYNTH_CELLS]
    rows.append(("LUT4 equivalent", lut_equivalent))
    rows += [(name, cells[name]) for name in SYNTH_IO_CELLS if cells.get(name)]
    rows.append(("top-level port bits", top_ports))
    known = set(SYNTH_CELLS) | set(SYNTH_IO_CELLS) | {"$scopeinfo"}
    rows += [(name + " (other)", count) for name, count in sorted(cells.items()) if name not in known]

    print("Synthesis utilization from %s" % stat_path)
    print("LUT4 equivalent counts LUT4 + 2 x CCU2C + 4 x TRELLIS_DPR16X4.")
    print("%-28s %9s" % ("Cell", "Count"))
    for name, count in rows:
        print("%-28s %9d" % (name, count))


def package_pins(device, package):
    for base in [os.environ.get("TRELLIS_DB", "")] + DATABASES:
        path = os.path.join(base, "ECP5", device, "iodb.json")
        if base and os.path.isfile(path):
            pins = load_json(path).get("packages", {}).get(package)
            if not pins:
                fail("package %s is not in %s" % (package, path))
            return len(pins), path
    fail("no Trellis database with %s (set TRELLIS_DB)" % device)


def pack_table(report_path, device, package):
    report = load_json(report_path)
    buckets = report.get("utilization")
    if not isinstance(buckets, dict) or not buckets:
        fail("%s has no utilization section" % report_path)
    missing = [name for name in PACK_BUCKETS if name not in buckets]
    if missing:
        fail("%s lacks %s" % (report_path, ", ".join(missing)))

    # Bonded pins limit the I/O, not the die's I/O sites
    pins, database = package_pins(device, package)
    limits = {name: entry["available"] for name, entry in buckets.items()}
    limits["TRELLIS_IO"] = min(limits["TRELLIS_IO"], pins)

    print("Packed utilization from %s" % report_path)
    print("TRELLIS_IO is limited to the %d bonded pins of %s (%s)." % (pins, package, database))
    print("%-16s %8s %10s %7s" % ("Resource", "Used", "Available", "Use"))
    over = []
    names = PACK_BUCKETS + sorted(name for name, entry in buckets.items()
                                  if entry["used"] and name not in PACK_BUCKETS)
    for name in names:
        used, limit = buckets[name]["used"], limits[name]
        share = 100.0 * used / limit if limit else 0.0
        flag = "  OVER" if used > limit else ""
        print("%-16s %8d %10d %6.1f%%%s" % (name, used, limit, share, flag))
        if used > limit:
            over.append(name)
    if over:
        fail("the design exceeds the device in %s" % ", ".join(over))
    print("utilization: every resource fits the device")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="mode", required=True)
    synth = sub.add_parser("synth", help="table from a Yosys 'stat -json' file")
    synth.add_argument("stat")
    pack = sub.add_parser("pack", help="table and device check from a nextpnr report")
    pack.add_argument("report")
    pack.add_argument("--device", default="LFE5U-85F")
    pack.add_argument("--package", default="CABGA381")
    args = parser.parse_args()
    if args.mode == "synth":
        synth_table(args.stat)
    else:
        pack_table(args.report, args.device, args.package)


if __name__ == "__main__":
    main()
