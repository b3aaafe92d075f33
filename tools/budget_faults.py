#!/usr/bin/env python3
"""Planted faults for the top-level budget cases."""
import argparse
import concurrent.futures
import os
import sys
import threading

import mutate

TABLE = os.path.join(mutate.ROOT, "tests", "mutants", "budget_cases.tsv")
COLUMNS = ["case", "file", "original", "mutated", "reason"]
HARNESS = "make -s -f tb/tb.mk TB_DUT=rtl tb-path"


def read_table(path):
    rows = []
    for number, row in mutate.read_rows(path, COLUMNS, "budget_faults"):
        if not os.path.isfile(os.path.join(mutate.ROOT, "tests", "cases", row["case"] + ".json")):
            raise SystemExit("budget_faults: %s line %d names case %s, which is not in tests/cases"
                             % (path, number, row["case"]))
        rows.append(row)
    return rows


def find_line(root, row):
    """Index of the row's line in its file under root; the text must occur exactly once."""
    path = os.path.join(root, row["file"])
    if not os.path.isfile(path):
        raise SystemExit("budget_faults: %s is not in the repository" % row["file"])
    matches = [i for i, text in enumerate(mutate.file_lines(path)) if text == row["original"]]
    if len(matches) != 1:
        raise SystemExit("budget_faults: %s holds %r on %d lines, expected exactly one"
                         % (row["file"], row["original"].strip(), len(matches)))
    return matches[0]


class Copy:
    """One copy of the tracked tree, with at most one fault, built once for all its cases."""

    def __init__(self, name, work, fault=None):
        self.name = name
        self.path = os.path.join(work, name)
        self.fault = fault
        self.lock = threading.Lock()
        self.ready = None
        self.problem = ""

    def prepare(self):
        with self.lock:
            if self.ready is not None:
                return self.ready
            mutate.copy_repository(self.path, False)
            with open(os.path.join(self.path, ".mutant"), "w") as handle:
                handle.write(self.name + "\n")
            if self.fault:
                file, original, mutated = self.fault
                target = os.path.join(self.path, file)
                lines = mutate.file_lines(target)
                lines[find_line(self.path, {"file": file, "original": original})] = mutated
                with open(target, "w") as handle:
                    handle.write("\n".join(lines))

                # a fault that does not build proves nothing about the case
                ok, message = mutate.builds({"file": file}, self.path)
                if not ok:
                    self.ready = False
                    self.problem = "does not build: %s" % message.splitlines()[0] if message else "does not build"
                    return self.ready
            code, seconds = mutate.run_check(HARNESS, self.path, self.path + ".build.log")
            self.ready = code == 0
            if not self.ready:
                self.problem = "harness build failed, see %s.build.log" % self.path
            print("  %-8s harness built in %.0f s%s" % (self.name, seconds, "" if self.ready else ", FAILED"),
                  flush=True)
            return self.ready


def run_case(copy, case):
    if not copy.prepare():
        return copy, case, "not run", 0.0, copy.problem
    log = copy.path + "." + case + ".log"
    command = "tb/run_case.sh tests/cases/%s.json" % case
    code, seconds = mutate.run_check(command, copy.path, log)
    state = "timeout" if code is None else "passes" if code == 0 else "fails"
    return copy, case, state, seconds, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default=TABLE)
    parser.add_argument("--work", default=os.path.join(mutate.ROOT, "build", "budget_faults"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="+", metavar="CASE", help="run the rows of these cases alone")
    args = parser.parse_args()

    rows = read_table(os.path.abspath(args.table))
    if args.only:
        unknown = sorted(set(args.only) - {r["case"] for r in rows})
        if unknown:
            raise SystemExit("budget_faults: no row for %s in the table" % ", ".join(unknown))
        rows = [r for r in rows if r["case"] in args.only]
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # check every line in the repository before any copy is made
    for row in rows:
        row["line"] = find_line(mutate.ROOT, row) + 1
    cases = sorted({r["case"] for r in rows})
    print("budget_faults: %d rows, %d cases, %d jobs, work in %s"
          % (len(rows), len(cases), args.jobs, os.path.relpath(work, mutate.ROOT)), flush=True)

    # one copy per distinct fault, numbered in table order
    clean = Copy("clean", work)
    copies = {}
    for row in rows:
        key = (row["file"], row["original"], row["mutated"])
        if key not in copies:
            copies[key] = Copy("F%d" % (len(copies) + 1), work, key)
        row["copy"] = copies[key]
    for key, copy in copies.items():
        print("  %-8s %s: %s" % (copy.name, key[0], key[2].strip()), flush=True)

    # the first case of each copy goes first, so that the harness builds overlap
    tasks = [(clean, case) for case in cases] + [(r["copy"], r["case"]) for r in rows]
    seen = set()
    first = [t for t in tasks if not (t[0] in seen or seen.add(t[0]))]
    tasks = first + [t for t in tasks if t not in first]

    results = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = [pool.submit(run_case, copy, case) for copy, case in tasks]
        for future in concurrent.futures.as_completed(futures):
            copy, case, state, seconds, detail = future.result()
            results[(copy.name, case)] = state
            print("  %-8s %-34s %-8s (%.0f s) %s" % (copy.name, case, state, seconds, detail), flush=True)

    # every case passes on the clean copy and fails with its row's fault
    problems = []
    print("budget_faults: summary")
    for case in cases:
        if results[("clean", case)] != "passes":
            problems.append("%s %s on the clean copy" % (case, results[("clean", case)]))
    for row in rows:
        name = row["copy"].name
        state = results[(name, row["case"])]
        clean_state = results[("clean", row["case"])]
        verdict = "caught" if state == "fails" and clean_state == "passes" else "MISSED"
        print("  %-34s %-4s %s:%d %s" % (row["case"], name, row["file"], row["line"], verdict))
        if state != "fails":
            problems.append("%s %s with fault %s (%s:%d)" % (row["case"], state, name, row["file"], row["line"]))
    if problems:
        for problem in problems:
            print("budget_faults: FAIL " + problem)
        print("budget_faults: FAILED")
        sys.exit(1)
    print("budget_faults: passed, every case fails with its fault and passes without it")


if __name__ == "__main__":
    main()
