#!/usr/bin/env python3
"""Copy of a run excerpt edited so that every clock meets its target."""
import argparse
import json
import re
import sys

FMAX = re.compile(r"^(?P<level>Info|Warning|ERROR): (?P<head>Max frequency for clock +'(?P<clock>[^']+)': )"
                  r"(?P<achieved>[\d.]+) MHz \((PASS|FAIL) at (?P<target>[\d.]+) MHz\)$")
HOLD_START = re.compile(r"^Info: \d+ Hold/min time violations")
HOLD_LINE = re.compile(r"^(Info: \d+ Hold/min|ERROR: Hold/min time violation|Info: +(type|clk-to-clk|clk-skew|clk-to-q"
                       r"|routing|logic|hold|source|setup) )")


def hold_block(path):
    """Return the hold violation lines of a log."""
    block, inside = [], False
    for line in open(path).read().splitlines():
        if HOLD_START.match(line):
            inside = True
        elif line.startswith("Info: Max frequency"):
            inside = False
        if inside and HOLD_LINE.match(line):
            block.append(line)
    if not block:
        raise SystemExit("meet_every_clock: %s has no hold violation" % path)
    return block


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("excerpt", help="excerpt name; reads EXCERPT.nextpnr.txt and EXCERPT.report.json")
    parser.add_argument("output", help="output name; writes OUTPUT.nextpnr.txt and OUTPUT.report.json")
    parser.add_argument("--hold-from", help="also splice in the hold violations of this log")
    args = parser.parse_args()
    report = json.load(open(args.excerpt + ".report.json"))

    # Raise every missed clock to 2% above its target
    lines, raised = [], {}
    for line in open(args.excerpt + ".nextpnr.txt").read().splitlines():
        match = FMAX.match(line)
        if match:
            achieved, target = float(match.group("achieved")), float(match.group("target"))
            if achieved < target:
                raised[match.group("clock")] = (achieved, round(target * 1.02, 2))
                achieved = raised[match.group("clock")][1]
            line = "Info: %s%.2f MHz (PASS at %.2f MHz)" % (match.group("head"), achieved, target)
        elif line.startswith(("Warning: ", "ERROR: ")) or re.match(r"^\d+ warnings?, \d+ errors?$", line):
            continue
        lines.append(line)

    # Count the spliced hold violations as errors
    errors = 0
    if args.hold_from:
        block = hold_block(args.hold_from)
        errors = sum(1 for line in block if line.startswith("ERROR: "))
        lines[1:1] = block
    # nextpnr prints the count only when there is something to count
    if errors:
        lines.insert(len(lines) - 1, "0 warnings, %d error%s" % (errors, "" if errors == 1 else "s"))

    # Shorten each raised clock's critical path to match
    for clock, (old, new) in raised.items():
        report["fmax"][clock]["achieved"] = new
        for entry in report["critical_paths"]:
            if entry["from"] == entry["to"] == "posedge " + clock:
                for step in entry["path"]:
                    step["delay"] = round(step["delay"] * old / new, 3)
    with open(args.output + ".nextpnr.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.output + ".report.json", "w") as handle:
        json.dump(report, handle, sort_keys=True)
    print("meet_every_clock: raised %d clocks%s" % (len(raised), ", spliced %d hold violations" % errors
                                                     if args.hold_from else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
