#!/usr/bin/env python3
"""Size of units synthesized alone, and their growth against a baseline"""
import argparse
import concurrent.futures
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
UNITS = ["tracker", "host_block"]


class GrowthError(Exception):
    pass


def say(text):
    print("unit_growth: " + text, flush=True)


def size_of(stat_path):
    """LUT4 equivalents, flip-flops, block RAMs and multipliers from a Yosys statistics file."""
    try:
        with open(stat_path) as handle:
            cells = json.load(handle)["design"]["num_cells_by_type"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise GrowthError("cannot read the cell counts of %s (%s)" % (stat_path, error))
    if not cells.get("LUT4"):
        raise GrowthError("%s counts no LUT4, so the unit was not synthesized for the ECP5" % stat_path)
    return {"lut4_equivalent": cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0) + 4 * cells.get("TRELLIS_DPR16X4", 0),
            "flip_flops": cells.get("TRELLIS_FF", 0), "block_rams": cells.get("DP16KD", 0),
            "multipliers": cells.get("MULT18X18D", 0)}


def synthesize(unit, folder):
    say("synthesizing %s alone" % unit)
    log = os.path.join(folder, unit + ".log")
    with open(log, "w") as handle:
        result = subprocess.run([os.path.join(ROOT, "flow", "synth.sh"), os.path.join(ROOT, "flow", "rtl.f"),
                                 os.path.join(folder, unit, "synth.json"), unit], cwd=ROOT, stdout=handle,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise GrowthError("synthesis of %s failed, see %s" % (unit, log))
    return unit, size_of(os.path.join(folder, unit, "stat.json"))


def measure(args):
    os.makedirs(args.out, exist_ok=True)
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                            text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "flow"], cwd=ROOT, capture_output=True,
                           text=True).stdout.strip()
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(args.units)) as pool:
        sizes = dict(pool.map(lambda unit: synthesize(unit, args.out), args.units))
    result = {"generated_by": "tools/unit_growth.py measure", "commit": commit + (" with changes" if dirty else ""),
              "units": sizes}
    with open(args.json, "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
        handle.write("\n")
    say("wrote %s for %s" % (args.json, result["commit"]))


def load(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
        return data["commit"], data["units"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise GrowthError("cannot read %s (%s)" % (path, error))


def compare(args):
    before_commit, before = load(args.before)
    after_commit, after = load(args.after)
    problems = []
    print("%-12s %-16s %10s %10s %8s" % ("Unit", "Measure", before_commit[:10], after_commit[:10], "Growth"))
    for unit in args.units:
        if unit not in before or unit not in after:
            problems.append("%s is missing from %s" % (unit, args.before if unit not in before else args.after))
            continue
        for measure_name in ("lut4_equivalent", "flip_flops", "block_rams", "multipliers"):
            old, new = before[unit][measure_name], after[unit][measure_name]
            growth = "%+.1f%%" % (100.0 * (new - old) / old) if old else ("+%d" % new if new else "0")
            print("%-12s %-16s %10d %10d %8s" % (unit, measure_name, old, new, growth))
        old, new = before[unit]["lut4_equivalent"], after[unit]["lut4_equivalent"]
        if new > old * (1 + args.limit):
            problems.append("%s grew from %d to %d LUT4 equivalents, above %d (a growth of %.0f%%)"
                            % (unit, old, new, int(old * (1 + args.limit)), 100 * args.limit))
    for problem in problems:
        say(problem)
    if problems:
        say("FAIL, %d problems" % len(problems))
        return 1
    say("PASS, every unit within %.0f%% of its LUT4 equivalents" % (100 * args.limit))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("measure", help="synthesize each unit alone and write its size")
    run.add_argument("json", help="output file")
    run.add_argument("--out", default=os.path.join(ROOT, "build", "unit_size"), help="synthesis folder")
    run.add_argument("--units", nargs="+", default=UNITS)
    check = commands.add_parser("compare", help="compare two size files against the growth limit")
    check.add_argument("before")
    check.add_argument("after")
    check.add_argument("--units", nargs="+", default=UNITS)
    check.add_argument("--limit", type=float, default=0.10, help="largest growth in LUT4 equivalents")
    args = parser.parse_args()
    try:
        return measure(args) or 0 if args.command == "measure" else compare(args)
    except GrowthError as error:
        say("FAIL, " + error.args[0])
        return 1


if __name__ == "__main__":
    sys.exit(main())
