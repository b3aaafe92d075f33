#!/usr/bin/env python3
"""Line coverage of the design sources from Verilator coverage data."""

import argparse
import os
import re
import subprocess
import sys
import tempfile


ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
EXCLUSIONS = os.path.join(ROOT, "tb", "coverage_exclusions.tsv")

# Constructs for which Verilator places line coverage points
COUNTED = re.compile(r"\?|\b(always|always_ff|always_comb|initial|function|task)\b")


class ReportError(Exception):
    pass


def strip_comments(text):
    """Blank out comments and keep the line structure."""
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_info(path):
    """Lines and their hit counts per source file from an lcov file. Relative
    source names are as Verilator was given them, from the repository root.
    Every line must be one of the records verilator_coverage writes, and the
    totals of each file must agree with its lines. BRH is not checked, because
    verilator_coverage counts hit branches in its own way."""
    files = {}
    current = None
    branches = 0
    totals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            where = f"{path}:{number}"
            if not line or line.startswith("TN:"):
                continue
            if line.startswith("SF:"):
                if current is not None:
                    raise ReportError(f"{where}: new file before end_of_record")
                name = os.path.realpath(os.path.join(ROOT, line[3:]))
                if name in files:
                    raise ReportError(f"{where}: second record for {line[3:]}")
                current = files[name] = {}
                branches = 0
                totals = {}
                continue
            if current is None:
                raise ReportError(f"{where}: '{line[:60]}' outside a file record")
            match = re.fullmatch(r"DA:(\d+),(\d+)(,\S+)?", line)
            if match:
                number_in_file, count = int(match.group(1)), int(match.group(2))
                current[number_in_file] = max(current.get(number_in_file, 0), count)
                continue
            if re.fullmatch(r"BRDA:\d+,\d+,\d+,(\d+|-)", line):
                branches += 1
                continue
            if re.fullmatch(r"BRH:\d+", line):
                continue
            match = re.fullmatch(r"(BRF|LF|LH):(\d+)", line)
            if match:
                totals[match.group(1)] = int(match.group(2))
                continue
            if line == "end_of_record":
                found = {"BRF": branches, "LF": len(current),
                         "LH": sum(1 for count in current.values() if count > 0)}
                for key, value in totals.items():
                    if value != found[key]:
                        raise ReportError(f"{where}: {key} is {value} but the record holds {found[key]}")
                if not current:
                    raise ReportError(f"{where}: file record without lines")
                current = None
                continue
            raise ReportError(f"{where}: unparsed line '{line[:60]}'")
    if current is not None:
        raise ReportError(f"{path}: the last file record has no end_of_record")
    if not files:
        raise ReportError(f"{path}: no file records")
    return files


def merge(data, info):
    """Merge the coverage.dat files into one lcov file with verilator_coverage."""
    try:
        merged = subprocess.run(["verilator_coverage", "--write-info", info] + data,
                                capture_output=True, text=True, timeout=600)
    except FileNotFoundError:
        raise ReportError("verilator_coverage is not installed")
    except subprocess.TimeoutExpired:
        raise ReportError("verilator_coverage timed out after 600 s")
    if merged.returncode != 0 or not os.path.isfile(info):
        raise ReportError(f"verilator_coverage failed: {merged.stderr.strip()}")


def expected_sources(under):
    """Design files below the folder that contain counted constructs and so
    must have a record. Files of instances only have no coverage points."""
    expected = set()
    for folder, _, names in os.walk(under):
        for name in names:
            if name.endswith(".v"):
                path = os.path.realpath(os.path.join(folder, name))
                with open(path, errors="replace") as handle:
                    if COUNTED.search(strip_comments(handle.read())):
                        expected.add(path)
    return expected


def read_exclusions(path):
    """Constant functions to leave out of the count: file, function, reason."""
    exclusions = []
    if not os.path.isfile(path):
        raise ReportError(f"no exclusion list {path}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3 or not all(field.strip() for field in fields):
                raise ReportError(f"{path}:{number}: needs a file, a function and a reason, tab-separated")
            exclusions.append(tuple(field.strip() for field in fields))
    return exclusions


def function_spans(text):
    """First and last line of every function, by name."""
    spans = {}
    for match in re.finditer(r"^[ \t]*function\b[^;]*?(\w+)\s*;.*?^[ \t]*endfunction\b", text, re.M | re.S):
        spans[match.group(1)] = (text.count("\n", 0, match.start()) + 1, text.count("\n", 0, match.end()) + 1)
    return spans


def check_exclusions(exclusions, files, under):
    """Line ranges to leave out per file. Each function must exist and be
    called only in parameter declarations or in other listed functions,
    which makes it run at elaboration only, and none of its lines may be hit."""
    by_file = {}
    for name, function, reason in exclusions:
        path = os.path.realpath(os.path.join(ROOT, name))
        if not os.path.isfile(path):
            raise ReportError(f"excluded functions in {name}, which does not exist")
        if path.startswith(under):
            by_file.setdefault(path, []).append((name, function, reason))
    excluded = {}
    for path, entries in by_file.items():
        if path not in files:
            raise ReportError(f"excluded functions in {entries[0][0]}, which has no coverage record")
        with open(path, errors="replace") as handle:
            lines = strip_comments(handle.read()).split("\n")
        spans = function_spans("\n".join(lines))
        listed = {function for _, function, _ in entries}
        for name, function, reason in entries:
            if function not in spans:
                raise ReportError(f"no function {function} in {name}")
            for number, text in enumerate(lines, 1):
                if not re.search(rf"\b{function}\s*\(", text):
                    continue
                if any(first <= number <= last for other, (first, last) in spans.items() if other in listed):
                    continue
                if not re.match(r"\s*(localparam|parameter)\b", text):
                    raise ReportError(f"{name}:{number}: {function} is called outside a parameter declaration, "
                                      "so its lines run in simulation and stay counted")
            first, last = spans[function]
            hit = [number for number, count in files[path].items() if first <= number <= last and count > 0]
            if hit:
                raise ReportError(f"{name}:{hit[0]}: line of the excluded function {function} was hit")
            excluded.setdefault(path, []).append((name, function, reason, first, last))
    return excluded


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


def report(args):
    if args.info:
        if not os.path.isfile(args.info):
            raise ReportError(f"no coverage report {args.info}")
        files = read_info(args.info)
    else:
        for path in args.data:
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise ReportError(f"no coverage data in {path}")
        with tempfile.TemporaryDirectory() as folder:
            info = args.write_info or os.path.join(folder, "coverage.info")
            merge(args.data, info)
            files = read_info(info)

    under = os.path.realpath(args.under) + os.sep
    chosen = {path: lines for path, lines in files.items() if path.startswith(under)}
    if not chosen:
        raise ReportError(f"no covered source below {args.under}")
    base = os.path.dirname(under.rstrip(os.sep))
    absent = sorted(expected_sources(under) - set(chosen))
    if absent:
        raise ReportError(f"{len(absent)} design file(s) with counted lines have no record, first "
                          f"{os.path.relpath(absent[0], base)}")

    # Leave out the listed constant functions, and say so
    excluded = check_exclusions(read_exclusions(args.exclusions), chosen, under)
    before_total = sum(len(lines) for lines in chosen.values())
    before_hit = sum(1 for lines in chosen.values() for count in lines.values() if count > 0)
    for path, entries in sorted(excluded.items()):
        for name, function, reason, first, last in entries:
            dropped = [number for number in chosen[path] if first <= number <= last]
            for number in dropped:
                del chosen[path][number]
            print(f"coverage: excluded {len(dropped):3d} lines  {name}:{first}-{last} function {function}: {reason}")
        if not chosen[path]:
            del chosen[path]

    total = hit = 0
    source = f"report {args.info}" if args.info else f"{len(args.data)} runs"
    print(f"coverage: {source}, {len(chosen)} files below {args.under}")
    for path in sorted(chosen):
        lines = chosen[path]
        covered = sum(1 for count in lines.values() if count > 0)
        total += len(lines)
        hit += covered
        print(f"coverage: {100.0 * covered / len(lines):6.1f}%  {covered:5d}/{len(lines):<5d} "
              f"{os.path.relpath(path, base)}")
        missed = sorted(number for number, count in lines.items() if count == 0)
        if args.uncovered and missed:
            print("coverage:          missed lines " + ", ".join(map(str, missed[:args.uncovered])))
    if args.groups:
        report_groups(chosen, base, args.groups)
    if total == 0:
        raise ReportError("no lines to count")
    percent = 100.0 * hit / total
    if excluded:
        print(f"coverage: {100.0 * before_hit / before_total:.1f}% of {before_total} lines before "
              f"{before_total - total} excluded lines")
    verdict = "PASS" if percent >= args.min else "FAIL"
    print(f"coverage: total {percent:.1f}% of {total} lines, required {args.min:.1f}%: {verdict}")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("data", nargs="*", help="coverage.dat files from the harness")
    parser.add_argument("--info", help="read this lcov report instead of merging coverage.dat files")
    parser.add_argument("--write-info", help="keep the merged lcov report in this file")
    parser.add_argument("--under", default="rtl", help="report files below this folder (default rtl)")
    parser.add_argument("--min", type=float, default=90.0, help="required percentage (default 90)")
    parser.add_argument("--exclusions", default=EXCLUSIONS,
                        help="constant functions left out of the count (default tb/coverage_exclusions.tsv)")
    parser.add_argument("--uncovered", type=int, default=0, help="list up to this many missed lines per file")
    parser.add_argument("--groups", type=int, default=0,
                        help="list this many of the largest groups of missed lines across the files")
    args = parser.parse_args()
    if bool(args.data) == bool(args.info):
        parser.error("give either coverage.dat files or --info")

    try:
        return report(args)
    except (ReportError, OSError) as error:
        print(f"coverage: ERROR {error}")
        print("coverage: verdict ERROR")
        return 2


if __name__ == "__main__":
    sys.exit(main())
