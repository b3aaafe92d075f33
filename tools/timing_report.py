#!/usr/bin/env python3
"""Timing summary and sign-off check of one nextpnr-ecp5 run."""
import argparse
import json
import re
import sys

# Warnings that are understood, and whether each one fails the run
KNOWN_WARNINGS = [
    (re.compile(r"net '.*' does not exist in design, ignoring clock constraint"), True),
    (re.compile(r"IO '.*' is unconstrained in LPF"), True),
    (re.compile(r"Use of default value for --package is deprecated"), False),
    (re.compile(r"Trellis limitation: DRIVE can only be set on 3V3 IO pins"), True),
]

FMAX_LINE = re.compile(r"Max frequency for clock +'(?P<clock>[^']+)': (?P<achieved>[\d.]+) MHz "
                       r"\((?P<status>PASS|FAIL) at (?P<target>[\d.]+) MHz\)$")
HOLD_COUNT = re.compile(r"(?P<count>\d+) Hold/min time violations \(showing \d+ worst paths\):$")
HOLD_PATH = re.compile(r"Hold/min time violation for (clock|path) (?P<where>.+):$")
PATH_STEP = re.compile(r"^ +(?P<type>clk-skew|clk-to-q|routing|logic|setup|hold|source) +(?P<delay>-?[\d.]+) +"
                       r"(?P<total>-?[\d.]+) ")
SUMMARY_LINE = re.compile(r"^(?P<warnings>\d+) warnings?, (?P<errors>\d+) errors?$")
UTILIZATION = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL",
               "DCCA", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC"]


class ReportError(Exception):
    pass


def read_clock_table(path):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError("cannot read the clock table %s (%s)" % (path, error))
    for number, line in enumerate(lines, 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) not in (3, 4) or (len(fields) == 4 and fields[3] != "optional"):
            raise ReportError("%s:%d is not 'NAME PATTERN MHZ [optional]'" % (path, number))
        try:
            rows.append({"name": fields[0], "pattern": re.compile(fields[1] + "$"),
                         "mhz": float(fields[2]), "optional": len(fields) == 4})
        except (re.error, ValueError) as error:
            raise ReportError("%s:%d: %s" % (path, number, error))
    if not rows:
        raise ReportError("the clock table %s is empty" % path)
    return rows


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError("cannot read the report %s (%s)" % (path, error))
    for section in ("fmax", "critical_paths", "utilization"):
        if section not in report:
            raise ReportError("the report %s has no %s section" % (path, section))
    for clock, entry in report["fmax"].items():
        if not isinstance(entry, dict) or not {"achieved", "constraint"} <= set(entry):
            raise ReportError("the fmax entry of %s is not understood" % clock)
    return report


def read_log(path):
    """Return the final Fmax lines, hold violations, warnings and errors of a log."""
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        raise ReportError("cannot read the log %s (%s)" % (path, error))
    result = {"fmax": {}, "hold_count": 0, "hold_paths": [], "fatal": [], "warnings": [], "errors": 0}
    routed = finished = False
    hold_path = None
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        prefix, _, text = line.partition(": ")
        if SUMMARY_LINE.match(line):
            result["errors"] = int(SUMMARY_LINE.match(line).group("errors"))
            continue
        if prefix == "Info":
            if text == "Routing complete.":
                routed = True
                result["fmax"] = {}
            elif text == "Program finished normally.":
                finished = True
            elif text.startswith("Max frequency for clock"):
                match = FMAX_LINE.match(text)
                if not match:
                    raise ReportError("%s:%d is not understood: %s" % (path, number, line))
                result["fmax"][match.group("clock")] = match.groupdict()
            elif HOLD_COUNT.match(text):
                result["hold_count"] = int(HOLD_COUNT.match(text).group("count"))
            step = PATH_STEP.match(text)
            if hold_path is not None and step:
                hold_path["slack"] = float(step.group("total"))
            elif hold_path is not None and not text.startswith(" "):
                hold_path = None
        elif prefix in ("Warning", "ERROR"):
            match = HOLD_PATH.match(text)
            if match:
                hold_path = {"where": match.group("where"), "slack": None}
                result["hold_paths"].append(hold_path)
                continue
            if prefix == "ERROR":
                if not FMAX_LINE.match(text):
                    result["fatal"].append(line)
                else:
                    result["fmax"][FMAX_LINE.match(text).group("clock")] = FMAX_LINE.match(text).groupdict()
                continue
            for pattern, fatal in KNOWN_WARNINGS:
                if pattern.search(text):
                    (result["fatal"] if fatal else result["warnings"]).append(line)
                    break
            else:
                raise ReportError("%s:%d is not understood: %s" % (path, number, line))
        else:
            raise ReportError("%s:%d is not understood: %s" % (path, number, line))
    if not routed:
        raise ReportError("%s has no 'Routing complete' line, so the design was not routed" % path)
    if not finished:
        raise ReportError("%s does not end with 'Program finished normally' (truncated or crashed)" % path)
    if not result["fmax"]:
        raise ReportError("%s has no Fmax line after routing" % path)
    return result


def path_summary(entry):
    steps = entry.get("path")
    if not steps:
        raise ReportError("a critical path from %s to %s has no steps" % (entry.get("from"), entry.get("to")))
    try:
        delay = sum(step["delay"] for step in steps)
        start = steps[0]["from"]["cell"]
        end = steps[-1]["to"]["cell"]
        logic = sum(1 for step in steps if step["type"] == "logic")
    except (KeyError, TypeError):
        raise ReportError("a critical path from %s to %s is not understood" % (entry.get("from"), entry.get("to")))
    return delay, start, end, logic


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr --report JSON")
    parser.add_argument("log", help="nextpnr log of the same run")
    parser.add_argument("--clocks", required=True, help="clock table: NAME PATTERN MHZ [optional]")
    args = parser.parse_args()

    try:
        problems = summarize(args)
    except ReportError as error:
        print("timing_report: FAIL, %s" % error)
        return 1
    for problem in problems:
        print("timing_report: " + problem)
    if problems:
        print("timing_report: FAIL, %d problems" % len(problems))
        return 1
    print("timing_report: PASS, every clock meets its target")
    return 0


def summarize(args):
    table = read_clock_table(args.clocks)
    print("timing_report: reading %s and %s" % (args.report, args.log), flush=True)
    report = read_report(args.report)
    log = read_log(args.log)
    problems = []

    # Match every reported clock to one row of the table
    print("%-16s %-40s %10s %12s %10s  %s" % ("Clock", "Net", "Target MHz", "Achieved MHz", "Slack ns", "Status"))
    seen = set()
    periods = {}
    for clock in sorted(report["fmax"]):
        entry = report["fmax"][clock]
        rows = [row for row in table if row["pattern"].match(clock)]
        achieved, target = float(entry["achieved"]), float(entry["constraint"])
        periods[clock] = 1000.0 / target
        slack = 1000.0 / target - 1000.0 / achieved
        if len(rows) != 1:
            status = "UNKNOWN CLOCK" if not rows else "AMBIGUOUS"
            problems.append("clock %s matches %d rows of the clock table, so its target is unknown"
                            % (clock, len(rows)))
            name = "?"
        else:
            row = rows[0]
            name = row["name"]
            seen.add(name)
            status = "met" if achieved >= target else "MISSED"
            # Derived PLL constraints are rounded (150.01 MHz for 150 MHz)
            if abs(target - row["mhz"]) > 0.001 * row["mhz"]:
                status = "WRONG TARGET"
                problems.append("clock %s is constrained at %.2f MHz, not %.2f MHz (unconstrained?)"
                                % (clock, target, row["mhz"]))
            elif achieved < target:
                problems.append("clock %s misses %.2f MHz, achieved %.2f MHz" % (clock, target, achieved))
        logged = log["fmax"].get(clock)
        if logged is None or abs(float(logged["achieved"]) - achieved) > 0.01:
            problems.append("the log and the report disagree on clock %s" % clock)
        print("%-16s %-40s %10.2f %12.2f %10.3f  %s" % (name, clock, target, achieved, slack, status))
    for row in table:
        if row["name"] not in seen:
            if row["optional"]:
                print("%-16s %-40s %10.2f %12s %10s  %s" % (row["name"], "-", row["mhz"], "-", "-",
                                                          "no paths inside this clock"))
            else:
                problems.append("clock %s has no Fmax in the report" % row["name"])
    extra = set(log["fmax"]) - set(report["fmax"])
    if extra:
        problems.append("the log reports clocks missing from the report: %s" % ", ".join(sorted(extra)))

    # Report hold
    if log["hold_count"] or log["hold_paths"]:
        problems.append("%d hold violations" % max(log["hold_count"], len(log["hold_paths"])))
        for path in log["hold_paths"]:
            slack = "%.2f ns" % path["slack"] if path["slack"] is not None else "slack not printed"
            print("hold violation %s, %s" % (path["where"], slack))
    else:
        print("hold: no violation reported (nextpnr prints hold paths only when they fail, so no slack figure)")

    # List the worst paths
    paths = []
    crossings = 0
    for entry in report["critical_paths"]:
        delay, start, end, logic = path_summary(entry)
        launch, capture = entry.get("from", ""), entry.get("to", "")
        if launch != capture:
            crossings += 1
            continue
        clock = launch.split()[-1]
        if clock not in periods:
            problems.append("a critical path of clock %s has no Fmax entry" % clock)
            continue
        paths.append((periods[clock] - delay, clock, delay, logic, start, end))
    paths.sort()
    print("Worst paths (nextpnr reports the critical path of each clock)")
    print("%10s %10s %6s  %-40s %s" % ("Slack ns", "Delay ns", "Logic", "Clock", "Start -> end"))
    for slack, clock, delay, logic, start, end in paths[:5]:
        print("%10.3f %10.3f %6d  %-40s %s -> %s" % (slack, delay, logic, clock, start, end))
    print("%d cross-domain paths are left to the crossing check" % crossings)

    # Print the utilization
    utilization = report["utilization"]
    print("%-16s %8s %10s" % ("Resource", "Used", "Available"))
    for name in UTILIZATION:
        if name not in utilization:
            raise ReportError("the utilization section has no %s" % name)
        print("%-16s %8d %10d" % (name, utilization[name]["used"], utilization[name]["available"]))

    # Collect fatal log lines
    if log["errors"]:
        problems.append("nextpnr counted %d errors" % log["errors"])
    for line in log["warnings"]:
        print("timing_report: harmless log line: " + line)
    for line in log["fatal"]:
        problems.append("log: " + line)
    return problems


if __name__ == "__main__":
    sys.exit(main())
