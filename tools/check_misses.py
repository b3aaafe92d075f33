#!/usr/bin/env python3
"""Compare a run summary with the listed misses."""
import argparse
import re
import sys


def read_misses(path):
    misses = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0].strip() or not fields[1].strip():
            raise SystemExit("check_misses: line %d of %s needs a name, a tab and a reason" % (number, path))
        misses[fields[0].strip()] = fields[1].strip()
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary", help="lines 'run_cases: pass NAME' or 'run_cases: FAIL NAME'")
    parser.add_argument("misses", help="tab-separated NAME and reason, one per line")
    parser.add_argument("--expected", type=int, required=True, help="number of cases that were run")
    args = parser.parse_args()

    misses = read_misses(args.misses)
    results = {}
    for line in open(args.summary):
        match = re.match(r"run_cases: (pass|FAIL)\s+(\S+)", line)
        if match:
            results[match.group(2)] = match.group(1)
    if len(results) != args.expected:
        print("check_misses: %d results for %d cases" % (len(results), args.expected))
        sys.exit(1)

    errors = 0
    for name, verdict in sorted(results.items()):
        if verdict == "pass" and name in misses:
            print("check_misses: %s passes but is listed as a miss; take it off the list" % name)
            errors += 1
        elif verdict == "FAIL" and name in misses:
            print("check_misses: listed miss %s: %s" % (name, misses[name]))
        elif verdict == "FAIL":
            print("check_misses: %s failed and is not a listed miss" % name)
            errors += 1
    for name in sorted(set(misses) - set(results)):
        print("check_misses: listed miss %s was not run" % name)
        errors += 1
    passed = sum(1 for verdict in results.values() if verdict == "pass")
    print("check_misses: %d passed, %d listed misses, %d errors" % (passed, len(results) - passed, errors))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
