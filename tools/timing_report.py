#!/usr/bin/env python3
"""Timing summary and sign-off check of one nextpnr-ecp5 run."""
import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_CLOCKS = os.path.join(ROOT, "flow", "clocks.txt")

# Warnings that are understood, and whether each one fails the run
KNOWN_WARNINGS = [
    (re.compile(r"net '.*' does not exist in design, ignoring clock constraint"), True),
    (re.compile(r"IO '.*' is unconstrained in LPF"), True),
    (re.compile(r"Use of default value for --package is deprecated"), False),
    (re.compile(r"Trellis limitation: DRIVE can only be set on 3V3 IO pins"), True),
]

# nextpnr prints a failing clock as ERROR, or as Warning under --timing-allow-fail
FMAX_LINE = re.compile(r"Max frequency for clock +'(?P<clock>[^']+)': (?P<achieved>-?[\d.]+) MHz "
                       r"\((?P<status>PASS|FAIL) at (?P<target>[\d.]+) MHz\)$")
RELATED_FMAX_LINE = re.compile(r"Max frequency for +(?P<launch>\S+ \S+?) +-> +(?P<capture>\S+ \S+?) *: "
                               r"(?P<achieved>-?[\d.]+) MHz \((?P<status>PASS|FAIL) at (?P<target>[\d.]+) MHz\)$")
HOLD_COUNT = re.compile(r"(?P<count>\d+) Hold/min time violations \(showing \d+ worst paths\):$")
HOLD_PATH = re.compile(r"Hold/min time violation for (clock|path) (?P<where>.+):$")
PATH_STEP = re.compile(r"^ +(?P<type>clk-to-clk|clk-skew|clk-to-q|routing|logic|setup|hold|source) +"
                       r"(?P<delay>-?[\d.]+) +(?P<total>-?[\d.]+) ")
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
    if not isinstance(report, dict):
        raise ReportError("the report %s is not a JSON object" % path)
    for section in ("fmax", "critical_paths", "utilization"):
        if section not in report:
            raise ReportError("the report %s has no %s section" % (path, section))
    for clock, entry in report["fmax"].items():
        if not isinstance(entry, dict) or not {"achieved", "constraint"} <= set(entry):
            raise ReportError("the fmax entry of %s is not understood" % clock)
    return report


def read_log(path):
    """Return the Fmax lines after routing, hold violations, warnings and unread lines of a log."""
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        raise ReportError("cannot read the log %s (%s)" % (path, error))
    result = {"fmax": {}, "related": [], "hold_count": 0, "hold_paths": [], "fatal": [], "warnings": [],
              "errors": 0, "unread": [], "routed": False, "finished": False}
    hold_path = None
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        prefix, _, text = line.partition(": ")
        summary = SUMMARY_LINE.match(line)
        if summary:
            result["errors"] = int(summary.group("errors"))
            continue
        if prefix not in ("Info", "Warning", "ERROR"):
            result["unread"].append("%d: %s" % (number, line))
            continue

        # Take the figures after routing only
        if prefix == "Info" and text == "Routing complete.":
            result["routed"] = True
            result["fmax"] = {}
            result["related"] = []
            continue
        if prefix == "Info" and text == "Program finished normally.":
            result["finished"] = True
            continue

        # Collect setup figures at every message level
        match = FMAX_LINE.match(text)
        if match:
            result["fmax"][match.group("clock")] = dict(match.groupdict(), level=prefix)
            continue
        match = RELATED_FMAX_LINE.match(text)
        if match:
            result["related"].append(dict(match.groupdict(), level=prefix))
            continue
        if prefix == "Info" and text.startswith("Max frequency"):
            result["unread"].append("%d: %s" % (number, line))
            continue

        # Collect hold violations and the slack at their hold step
        match = HOLD_COUNT.match(text)
        if match:
            result["hold_count"] = int(match.group("count"))
            continue
        match = HOLD_PATH.match(text)
        if match and prefix != "Info":
            hold_path = {"where": match.group("where"), "slack": None, "level": prefix}
            result["hold_paths"].append(hold_path)
            continue
        step = PATH_STEP.match(text)
        if hold_path is not None and step:
            if step.group("type") == "hold":
                hold_path["slack"] = float(step.group("total"))
                hold_path = None
            continue

        # Sort the remaining warnings and errors
        if prefix == "Info":
            continue
        if prefix == "ERROR":
            result["fatal"].append(line)
            continue
        for pattern, fatal in KNOWN_WARNINGS:
            if pattern.search(text):
                (result["fatal"] if fatal else result["warnings"]).append(line)
                break
        else:
            result["unread"].append("%d: %s" % (number, line))
    if not result["routed"]:
        result["fmax"] = {}
        result["related"] = []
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


def earliest_arrivals(report):
    """Least arrival time at a register input, per clock, on nets launched by that clock."""
    if "detailed_net_timings" not in report:
        return None
    earliest = {}
    try:
        for net in report["detailed_net_timings"]:
            launch = net["event"]
            for endpoint in net["endpoints"]:
                if endpoint["event"] != launch or not launch.startswith("posedge "):
                    continue
                clock = launch.split(" ", 1)[1]
                delay = float(endpoint["delay"][0])
                earliest[clock] = min(earliest.get(clock, delay), delay)
    except (KeyError, TypeError, IndexError, ValueError):
        raise ReportError("the detailed net timings of the report are not understood")
    return earliest


def locate(args):
    """Return the report and log paths from a run folder or from two file names."""
    if len(args.inputs) == 1 and os.path.isdir(args.inputs[0]):
        return os.path.join(args.inputs[0], "report.json"), os.path.join(args.inputs[0], "nextpnr.log")
    if len(args.inputs) == 2:
        return args.inputs[0], args.inputs[1]
    raise ReportError("give a run folder, or the report and the log (got %s)" % " ".join(args.inputs))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("inputs", nargs="+", metavar="RUN | REPORT LOG",
                        help="run folder of flow/pnr.sh, or the --report JSON and the log of one run")
    parser.add_argument("--clocks", default=DEFAULT_CLOCKS,
                        help="clock table: NAME PATTERN MHZ [optional] (default flow/clocks.txt)")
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
    print("timing_report: PASS, every clock meets its target and nextpnr reported no hold violation")
    return 0


def summarize(args):
    report_path, log_path = locate(args)
    table = read_clock_table(args.clocks)
    print("timing_report: reading %s and %s" % (log_path, report_path), flush=True)
    log = read_log(log_path)
    problems = []

    # Read the report, and carry on with the log alone if it cannot be read
    try:
        report = read_report(report_path)
        earliest = earliest_arrivals(report)
    except ReportError as error:
        problems.append(str(error))
        report, earliest = None, None
    if not log["routed"]:
        problems.append("the log has no 'Routing complete' line, so the design was not routed")
    if not log["finished"]:
        problems.append("the log does not end with 'Program finished normally' (truncated or crashed)")
    if not log["fmax"]:
        problems.append("the log has no Fmax line after routing")
    for line in log["unread"]:
        problems.append("log line %s is not understood" % line)

    # Match every clock of the log to one row of the table
    print("%-16s %-32s %10s %12s %10s %12s  %s" % ("Clock", "Net", "Target MHz", "Achieved MHz", "Slack ns",
                                                   "Earliest ns", "Setup"))
    seen = {}
    periods = {}
    for clock in sorted(log["fmax"]):
        rows = [row for row in table if row["pattern"].match(clock)]
        if len(rows) != 1:
            problems.append("clock %s matches %d rows of the clock table, so its target is unknown"
                            % (clock, len(rows)))
            continue
        seen.setdefault(rows[0]["name"], []).append(clock)
    for row in table:
        nets = seen.get(row["name"], [])
        if not nets:
            if row["optional"]:
                print("%-16s %-32s %10.2f %12s %10s %12s  %s" % (row["name"], "-", row["mhz"], "-", "-", "-",
                                                                "no paths inside this clock"))
            else:
                print("%-16s %-32s %10.2f %12s %10s %12s  %s" % (row["name"], "-", row["mhz"], "-", "-", "-",
                                                                "FAIL, no Fmax"))
                problems.append("clock %s has no Fmax in the log" % row["name"])
            continue
        for clock in nets:
            entry = log["fmax"][clock]
            achieved, target = float(entry["achieved"]), float(entry["target"])
            periods[clock] = 1000.0 / target
            slack = 1000.0 / target - 1000.0 / achieved if achieved > 0 else float("-inf")
            # The log rounds the figure, so a clock shown at its target can still fail there
            status = "PASS" if achieved >= target and entry["status"] == "PASS" else "FAIL"
            # Derived PLL constraints are rounded (150.01 MHz for 150 MHz)
            if abs(target - row["mhz"]) > 0.001 * row["mhz"]:
                status = "FAIL, wrong target"
                problems.append("clock %s is constrained at %.2f MHz, not %.2f MHz (unconstrained?)"
                                % (clock, target, row["mhz"]))
            elif achieved < target:
                problems.append("clock %s misses %.2f MHz, achieved %.2f MHz" % (row["name"], target, achieved))
            if (entry["status"] == "PASS") != (achieved >= target):
                problems.append("the log marks clock %s %s at %.2f MHz" % (clock, entry["status"], achieved))
            first = earliest.get(clock) if earliest else None
            print("%-16s %-32s %10.2f %12.2f %10.3f %12s  %s" % (
                row["name"], clock, target, achieved, slack, "%.3f" % first if first is not None else "-", status))

            # Compare with the report
            if report is not None:
                reported = report["fmax"].get(clock)
                if reported is None or abs(float(reported["achieved"]) - achieved) > 0.01:
                    problems.append("the log and the report disagree on clock %s" % clock)
    if report is not None:
        extra = set(report["fmax"]) - set(log["fmax"])
        if extra:
            problems.append("the report has clocks that the log lacks: %s" % ", ".join(sorted(extra)))
    for entry in log["related"]:
        print("related clocks %s -> %s: %s MHz (%s at %s MHz)" % (entry["launch"], entry["capture"],
                                                                 entry["achieved"], entry["status"], entry["target"]))
        if entry["status"] != "PASS":
            problems.append("the path from %s to %s misses %s MHz" % (entry["launch"], entry["capture"],
                                                                     entry["target"]))

    # Report hold as nextpnr gives it
    print("Hold")
    if log["hold_count"] or log["hold_paths"]:
        count = max(log["hold_count"], len(log["hold_paths"]))
        problems.append("nextpnr reported %d hold violations" % count)
        print("  nextpnr reported %d hold violations, of which it lists %d:" % (count, len(log["hold_paths"])))
        for path in log["hold_paths"]:
            slack = "slack %.2f ns" % path["slack"] if path["slack"] is not None else "slack not printed"
            print("  %s, %s" % (path["where"], slack))
            if path["slack"] is None:
                problems.append("the hold violation %s has no hold step" % path["where"])
    else:
        print("  nextpnr reported no hold violation. It prints a hold slack only for a violating path,")
        print("  takes every global clock network at zero delay and times no path from a pin.")
    if earliest is None:
        print("  The report has no detailed net timings, so no earliest arrival is known.")
    else:
        print("  Earliest is the least arrival at a register input from a register of the same clock,")
        print("  clock-to-out included, from the detailed net timings; it is a delay, not a hold slack.")

    # Refuse an allow-fail run for sign-off
    relaxed = [entry for entry in log["fmax"].values() if entry["level"] == "Warning"] + \
        [entry for entry in log["related"] if entry["level"] == "Warning"] + \
        [path for path in log["hold_paths"] if path["level"] == "Warning"]
    if relaxed:
        problems.append("nextpnr logged %d timing failures as warnings, so the run used --timing-allow-fail "
                        "and cannot count for sign-off" % len(relaxed))
    options_path = os.path.join(os.path.dirname(log_path), "options.txt")
    if os.path.exists(options_path):
        options = open(options_path).read().split()
        for option in ("--timing-allow-fail", "--ignore-loops", "--force"):
            if option in options:
                problems.append("the run's options.txt shows %s, so the run cannot count for sign-off" % option)

    # List the worst paths
    if report is not None:
        try:
            paths, crossings = worst_paths(report, periods, problems)
            print("Worst paths (nextpnr reports the critical path of each clock)")
            print("%10s %10s %6s  %-32s %s" % ("Slack ns", "Delay ns", "Logic", "Clock", "Start -> end"))
            for slack, clock, delay, logic, start, end in paths[:5]:
                print("%10.3f %10.3f %6d  %-32s %s -> %s" % (slack, delay, logic, clock, start, end))
            print("%d cross-domain paths are left to the crossing check" % crossings)
            print_utilization(report["utilization"])
        except ReportError as error:
            problems.append(str(error))

    # Collect fatal log lines
    if log["errors"]:
        problems.append("nextpnr counted %d errors" % log["errors"])
    for line in log["warnings"]:
        print("timing_report: harmless log line: " + line)
    for line in log["fatal"]:
        if not FMAX_LINE.match(line.partition(": ")[2]) and not RELATED_FMAX_LINE.match(line.partition(": ")[2]):
            problems.append("log: " + line)
    return problems


def worst_paths(report, periods, problems):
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
    return paths, crossings


def print_utilization(utilization):
    print("%-16s %8s %10s" % ("Resource", "Used", "Available"))
    for name in UTILIZATION:
        if name not in utilization:
            raise ReportError("the utilization section has no %s" % name)
        print("%-16s %8d %10d" % (name, utilization[name]["used"], utilization[name]["available"]))


if __name__ == "__main__":
    sys.exit(main())
