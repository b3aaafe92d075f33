#!/usr/bin/env python3
"""Line coverage of the design sources from Verilator coverage data."""

import argparse
import os
import subprocess
import sys
import tempfile


ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def read_info(path):
    """Lines and their hit counts per source file from an lcov file. Relative
    source names are as Verilator was given them, from the repository root."""
    files = {}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("SF:"):
                current = files.setdefault(os.path.realpath(os.path.join(ROOT, line[3:])), {})
            elif line.startswith("DA:") and current is not None:
                number, count = line[3:].split(",")[:2]
                current[int(number)] = max(current.get(int(number), 0), int(count))
            elif line == "end_of_record":
                current = None
    return files


def missed_groups(lines):
    """Runs of missed lines with no covered line between them, as (first, last, count)."""
    groups = []
    run = []
    for number in sorted(lines):
        if lines[number] > 0:
            if run:
                groups.append((run[0], run[-1], len(run)))
            run = []
        else:
            run.append(number)
    if run:
        groups.append((run[0], run[-1], len(run)))
    return groups


def report_groups(chosen, base, count):
    groups = []
    for path, lines in chosen.items():
        groups += [(size, os.path.relpath(path, base), first, last, path)
                   for first, last, size in missed_groups(lines)]
    groups.sort(key=lambda group: (-group[0], group[1], group[2]))
    print(f"coverage: {min(count, len(groups))} largest of {len(groups)} groups of missed lines")
    for size, name, first, last, path in groups[:count]:
        with open(path, errors="replace") as handle:
            text = handle.read().splitlines()
        shown = text[first - 1].strip() if first <= len(text) else ""
        print(f"coverage: {size:4d} lines  {name}:{first}-{last}  {shown[:60]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("data", nargs="+", help="coverage.dat files from the harness")
    parser.add_argument("--under", default="rtl", help="report files below this folder (default rtl)")
    parser.add_argument("--min", type=float, default=90.0, help="required percentage (default 90)")
    parser.add_argument("--uncovered", type=int, default=0, help="list up to this many missed lines per file")
    parser.add_argument("--groups", type=int, default=0,
                        help="list this many of the largest groups of missed lines across the files")
    args = parser.parse_args()

    for path in args.data:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"coverage: ERROR no coverage data in {path}")
            return 2

    with tempfile.TemporaryDirectory() as folder:
        info = os.path.join(folder, "coverage.info")
        merged = subprocess.run(["verilator_coverage", "--write-info", info] + args.data,
                                capture_output=True, text=True)
        if merged.returncode != 0 or not os.path.isfile(info):
            print(f"coverage: ERROR verilator_coverage failed: {merged.stderr.strip()}")
            return 2
        files = read_info(info)

    under = os.path.realpath(args.under) + os.sep
    chosen = {path: lines for path, lines in files.items() if path.startswith(under)}
    if not chosen:
        print(f"coverage: ERROR no covered source below {args.under}")
        return 2

    total = hit = 0
    print(f"coverage: {len(args.data)} runs, {len(chosen)} files below {args.under}")
    for path in sorted(chosen):
        lines = chosen[path]
        covered = sum(1 for count in lines.values() if count > 0)
        total += len(lines)
        hit += covered
        print(f"coverage: {100.0 * covered / len(lines):6.1f}%  {covered:5d}/{len(lines):<5d} "
              f"{os.path.relpath(path, os.path.dirname(under.rstrip(os.sep)))}")
        missed = sorted(number for number, count in lines.items() if count == 0)
        if args.uncovered and missed:
            print("coverage:          missed lines " + ", ".join(map(str, missed[:args.uncovered])))
    if args.groups:
        report_groups(chosen, os.path.dirname(under.rstrip(os.sep)), args.groups)
    percent = 100.0 * hit / total if total else 0.0
    verdict = "PASS" if percent >= args.min else "FAIL"
    print(f"coverage: total {percent:.1f}% of {total} lines, required {args.min:.1f}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
