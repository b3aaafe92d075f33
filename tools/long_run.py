#!/usr/bin/env python3
"""Full-length runs of the long cases"""

import argparse
import concurrent.futures
import glob
import json
import os
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tools"))

from check_misses import read_misses  # noqa: E402

LAG_PROBE_CASE = os.path.join(ROOT, "tests", "cases", "reordered_datagrams.json")
LAG_PROBE_LIMIT_NS = 5000

# Each testbench check must fail the short case with its limit set below what
# the case really reaches: name, plusarg, error text, probe count, limit
PROBE_CHECKS = [
    ("tracker lag", f"+tracker_lag_limit_ns={LAG_PROBE_LIMIT_NS}", "tracker lag", "lag_violations",
     f"a {LAG_PROBE_LIMIT_NS} ns limit"),
    ("SRAM queue", "+sram_queue_limit=8", "SRAM queue", "queue_violations", "an 8-word limit"),
    ("SRAM efficiency", "+sram_efficiency_floor_permille=990", "SRAM efficiency", None, "a 99% floor"),
]


def say(text):
    print(f"long_run: {text}", flush=True)


def rtl_source():
    """The commit the RTL came from, and whether the tree differs from it."""
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                                text=True, check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "tb", "model", "tools"], cwd=ROOT,
                                capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise SystemExit(f"long_run: cannot read the git state: {error}")
    return commit + (" with uncommitted changes" if status else "")


def build_harness():
    result = subprocess.run(["make", "-s", "-f", os.path.join(ROOT, "tb", "tb.mk"), "TB_DUT=rtl", "tb-path"],
                            cwd=ROOT, capture_output=True, text=True)
    harness = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
    if result.returncode != 0 or not os.access(harness, os.X_OK):
        print(result.stdout + result.stderr)
        raise SystemExit("long_run: the rtl harness does not build")
    return harness


def check_fires(harness, folder, plusarg, error_text, count_key):
    """A testbench check must fail a short case when its limit is set below what the case reaches."""
    os.makedirs(folder, exist_ok=True)
    stim = os.path.join(folder, "stim.txt")
    observed = os.path.join(folder, "observed.json")
    subprocess.run([sys.executable, os.path.join(ROOT, "tools", "case_to_stim.py"), LAG_PROBE_CASE, stim],
                   check=True, capture_output=True)
    with open(os.path.join(folder, "harness.log"), "w") as log:
        subprocess.run([harness, stim, observed, plusarg], cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    try:
        with open(observed) as handle:
            result = json.load(handle)
    except (OSError, ValueError):
        return False, "the harness wrote no output"
    errors = [e for e in result.get("errors", []) if error_text in e]
    if count_key is None:
        return bool(errors), errors[0].split(error_text + ": ", 1)[-1] if errors else "no error reported"
    violations = result.get("probes", {}).get(count_key, 0)
    return bool(errors) and violations > 0, f"{violations} {'jobs' if count_key == 'lag_violations' else 'cycles'} " \
        f"over the limit"


def run_one(name, case_path, folder):
    started = time.time()
    with open(folder + ".log", "w") as log:
        result = subprocess.run([os.path.join(ROOT, "tb", "run_case.sh"), case_path, "--out", folder],
                                cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    return name, result.returncode == 0, time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=6, help="simulations side by side")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "long"), help="run folder")
    parser.add_argument("--cases", default=os.path.join(ROOT, "build", "model", "cases-long"),
                        help="folder the generator writes the long cases into")
    parser.add_argument("--only", nargs="*", help="run these long cases only")
    parser.add_argument("--source", help="where the RTL came from, for a tree exported without git")
    args = parser.parse_args()

    args.out = os.path.abspath(args.out)
    args.cases = os.path.abspath(args.cases)
    source = args.source or rtl_source()
    say(f"RTL {source}")

    # Write every long case afresh
    for stale in glob.glob(os.path.join(args.cases, "*.json")):
        os.remove(stale)
    if subprocess.run([sys.executable, os.path.join(ROOT, "tools", "gen_cases.py"), "--long", "--long-dir",
                       args.cases], cwd=ROOT).returncode != 0:
        raise SystemExit("long_run: the generator failed")
    cases = sorted(glob.glob(os.path.join(args.cases, "*.json")))
    if args.only:
        cases = [c for c in cases if os.path.basename(c)[:-5] in args.only]
    if not cases:
        raise SystemExit("long_run: no long cases to run")
    say(f"{len(cases)} long cases")

    harness = build_harness()
    say(f"harness {harness}")
    for name, plusarg, error_text, count_key, limit in PROBE_CHECKS:
        fires, detail = check_fires(harness, os.path.join(args.out, name.replace(" ", "_").lower() + "_check"),
                                    plusarg, error_text, count_key)
        if not fires:
            raise SystemExit(f"long_run: the {name} check did not fire with {limit} ({detail})")
        say(f"the {name} check fires with {limit} ({detail})")

    # Longest first, so that the slowest case starts at once
    runs_folder = os.path.join(args.out, "runs")
    os.makedirs(runs_folder, exist_ok=True)
    cases.sort(key=os.path.getsize, reverse=True)
    verdicts = []
    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, os.path.basename(c)[:-5], c, os.path.join(runs_folder, os.path.basename(c)[:-5]))
                   for c in cases]
        for future in concurrent.futures.as_completed(futures):
            name, passed, seconds = future.result()
            verdicts.append(f"run_cases: {'pass' if passed else 'FAIL'}  {name}")
            say(f"{'pass' if passed else 'FAIL'}  {name} ({seconds:.0f} s)")
    say(f"{len(cases)} cases in {time.time() - started:.0f} s")
    verdict_file = os.path.join(args.out, "verdicts.txt")
    with open(verdict_file, "w") as handle:
        handle.write("\n".join(sorted(verdicts)) + "\n")

    # Summary of every case that left output
    items = [f"{os.path.basename(c)[:-5]}={os.path.join(runs_folder, os.path.basename(c)[:-5])}={c}" for c in cases]
    summary = subprocess.run([sys.executable, os.path.join(ROOT, "tools", "long_summary.py"), *items,
                              "--verdicts", verdict_file, "--source", source,
                              "--json", os.path.join(args.out, "summary.json"),
                              "--markdown", os.path.join(args.out, "summary.md")], cwd=ROOT)

    # Failures must be listed misses, and listed long misses must fail
    misses = {name: reason for name, reason in read_misses(os.path.join(ROOT, "tests", "known_misses.tsv")).items()
              if name.startswith("long_") and (not args.only or name in args.only)}
    with tempfile.NamedTemporaryFile("w", suffix=".tsv", delete=False) as handle:
        for name, reason in misses.items():
            handle.write(f"{name}\t{reason}\n")
    checked = subprocess.run([sys.executable, os.path.join(ROOT, "tools", "check_misses.py"), verdict_file,
                              handle.name, "--expected", str(len(cases))], cwd=ROOT)
    os.remove(handle.name)
    if summary.returncode != 0:
        say("FAIL: a case left no usable output for the summary")
    return 1 if checked.returncode != 0 or summary.returncode != 0 else 0


if __name__ == "__main__":
    sys.exit(main())
