#!/usr/bin/env python3
"""Seed table of a place-and-route run"""
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

ROUTE_START = re.compile(r"^Info: Routing (?P<arcs>\d+) arcs\.$")
ROUTER1_LINE = re.compile(r"^Info: +(?P<iterations>\d+) \| +\d+ +\d+ \| +\d+ +\d+ \| +(?P<left>\d+)\| +"
                          r"[\d.]+ +(?P<seconds>[\d.]+)\|$")
ROUTER2_LINE = re.compile(r"^Info: +iter=(?P<iteration>\d+) wires=(?P<wires>\d+) overused=(?P<overused>\d+) "
                          r"overuse=(?P<overuse>\d+)")
TABLE_ROW = re.compile(r"^(?P<name>\S+) +\S+ +(?P<target>[\d.]+) +(?P<achieved>-?[\d.]+) +(?P<slack>-?[\d.]+|-inf) +"
                       r"\S+ +(?P<status>PASS|FAIL.*)$")


class SummaryError(Exception):
    pass


def read_status(folder):
    """Return (state, seconds) from the status file that flow/pnr.sh writes."""
    path = os.path.join(folder, "status.txt")
    try:
        fields = open(path).read().split()
    except OSError:
        raise SummaryError("no status.txt, so the seed did not run or is still running")
    if len(fields) != 3 or fields[0] not in ("finished", "stopped") or not all(f.isdigit() for f in fields[1:]):
        raise SummaryError("status.txt is not understood: %s" % " ".join(fields))
    return fields[0], int(fields[1]), int(fields[2])


def run_state(folder):
    """Describe how far nextpnr got, from its log."""
    try:
        lines = open(os.path.join(folder, "nextpnr.log"), errors="replace").read().splitlines()
    except OSError:
        return "no log"
    state = "packing or placing"
    total = None
    router1 = router2 = None
    for line in lines:
        if line.startswith("Info: Routing globals"):
            state = "placed"
        match = ROUTE_START.match(line)
        if match:
            total = int(match.group("arcs"))
            state = "routing"
        match = ROUTER1_LINE.match(line)
        if match:
            router1 = match
        match = ROUTER2_LINE.match(line)
        if match:
            router2 = match
        if line == "Info: Routing complete.":
            state = "routed"
    if state == "routing" and router1 is not None:
        return "routing, %s of %d arcs left after %.0f s of routing" % (
            router1.group("left"), total, float(router1.group("seconds")))
    if state == "routing" and router2 is not None:
        return "routing, iteration %s with %s overused wires" % (router2.group("iteration"),
                                                                 router2.group("overused"))
    return state


def timing(folder, clocks):
    """Run the timing report into timing.txt and return its verdict, its worst clock and core_clk."""
    command = [sys.executable, os.path.join(ROOT, "tools", "timing_report.py"), folder]
    if clocks:
        command += ["--clocks", clocks]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(folder, "timing.txt"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    rows = [TABLE_ROW.match(line) for line in result.stdout.splitlines()]
    rows = [row for row in rows if row]
    core = next((row.group("achieved") for row in rows if row.group("name") == "core_clk"), "-")
    worst = min(rows, key=lambda row: float(row.group("slack")), default=None)
    worst_text = "%s %s ns" % (worst.group("name"), worst.group("slack")) if worst else "-"
    last = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "no output"
    return result.returncode == 0, core, worst_text, last


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("root", help="folder holding seedN run folders of flow/pnr.sh")
    parser.add_argument("seeds", nargs="+", type=int)
    parser.add_argument("--signoff", type=int, required=True, help="seed that must meet every clock")
    parser.add_argument("--clocks", help="clock table passed to tools/timing_report.py")
    args = parser.parse_args()

    met = []
    print("%-5s %-9s %8s %12s  %-24s %s" % ("Seed", "Result", "Wall s", "core_clk MHz", "Least slack", "State"))
    for seed in args.seeds:
        folder = os.path.join(args.root, "seed%d" % seed)
        try:
            ended, seconds, detail = read_status(folder)
        except SummaryError as error:
            print("%-5d %-9s %8s %12s  %-24s %s" % (seed, "FAIL", "-", "-", "-", error))
            continue
        state = run_state(folder)
        if ended == "stopped":
            print("%-5d %-9s %8d %12s  %-24s stopped at the %d s limit while %s" % (
                seed, "FAIL", seconds, "-", "-", detail, state))
            continue
        passed, core, worst, last = timing(folder, args.clocks)
        if passed:
            met.append(seed)
        note = state if detail == 0 else "nextpnr exit status %d, %s" % (detail, state)
        if not passed:
            note += "; " + last
        print("%-5d %-9s %8d %12s  %-24s %s" % (seed, "PASS" if passed else "FAIL", seconds, core, worst, note))

    # Apply the sign-off rule
    if args.signoff not in met:
        print("seed_summary: FAIL, the sign-off seed %d does not meet every clock" % args.signoff)
        return 1
    if len(met) < 2:
        print("seed_summary: FAIL, no seed other than %d meets every clock" % args.signoff)
        return 1
    print("seed_summary: PASS, seeds %s meet every clock, sign-off seed %d" % (
        ", ".join(str(seed) for seed in met), args.signoff))
    return 0


if __name__ == "__main__":
    sys.exit(main())
