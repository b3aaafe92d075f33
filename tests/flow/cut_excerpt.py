#!/usr/bin/env python3
"""Excerpt of a nextpnr run for the timing report self-test."""
import argparse
import json
import os
import re
import sys

KEEP = re.compile(r"^(Info: Routing complete\.|Info: Program finished normally\.|(Info|Warning|ERROR): Max frequency"
                  r"|Info: \d+ Hold/min time violations|Warning: |ERROR: |\d+ warnings?, \d+ errors?$)")
ROUTER_LINE = re.compile(r"^Info: +\d+ \|.*\|$")
STEP = re.compile(r"^Info: +(type|clk-to-clk|clk-skew|clk-to-q|routing|logic|hold|source|setup) ")


def cut_log(lines):
    """Keep the lines after routing that the timing report reads."""
    kept, routed, in_hold = [], False, False
    for line in lines:
        if line == "Info: Routing complete.":
            routed = True
        if not routed:
            continue
        if re.match(r"^Info: \d+ Hold/min time violations", line):
            in_hold = True
        elif line.startswith("Info: Max frequency"):
            in_hold = False
        if KEEP.match(line) or (in_hold and STEP.match(line)):
            kept.append(line)
    return kept


def cut_routing(lines):
    """Keep the start of routing and the first and last three router lines of a run that was stopped."""
    start = next(number for number, line in enumerate(lines) if line.startswith("Info: Routing globals"))
    progress = [number for number, line in enumerate(lines) if ROUTER_LINE.match(line)]
    header = [number for number in range(start, progress[0]) if lines[number].startswith("Info: Routing")
              or "|" in lines[number]]
    return [lines[number] for number in header + progress[:3] + progress[-3:]]


def cut_report(report):
    """Keep the Fmax, the utilization, the five worst critical paths and each clock's earliest arrival."""
    paths = []
    for entry in report["critical_paths"]:
        clock = entry["from"].split(" ", 1)[-1]
        if entry["from"] != entry["to"] or clock not in report["fmax"]:
            continue
        steps = [{"type": step["type"], "delay": round(step["delay"], 3), "from": {"cell": step["from"]["cell"]},
                  "to": {"cell": step["to"]["cell"]}} for step in entry["path"]]
        slack = 1000.0 / report["fmax"][clock]["constraint"] - sum(step["delay"] for step in steps)
        paths.append((slack, {"from": entry["from"], "to": entry["to"], "path": steps}))
    paths = [path for _, path in sorted(paths, key=lambda item: item[0])[:5]]

    # Keep one endpoint per clock, the one that arrives first
    earliest = {}
    for net in report.get("detailed_net_timings", []):
        for endpoint in net["endpoints"]:
            if endpoint["event"] != net["event"]:
                continue
            best = earliest.get(net["event"])
            if best is None or endpoint["delay"][0] < best["endpoints"][0]["delay"][0]:
                earliest[net["event"]] = {"net": net["net"], "driver": net["driver"], "port": net["port"],
                                          "event": net["event"], "endpoints": [endpoint]}
    return {"fmax": report["fmax"], "utilization": report["utilization"], "critical_paths": paths,
            "detailed_net_timings": [earliest[event] for event in sorted(earliest)]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="run folder with nextpnr.log and report.json")
    parser.add_argument("output", help="output name; writes OUTPUT.nextpnr.txt and OUTPUT.report.json")
    parser.add_argument("--stopped", action="store_true",
                        help="cut the router progress of a run stopped while routing into OUTPUT.nextpnr.txt")
    args = parser.parse_args()
    lines = open(os.path.join(args.run, "nextpnr.log"), errors="replace").read().splitlines()

    # Keep the router progress of a stopped run
    if args.stopped:
        kept = cut_routing(lines)
        with open(args.output + ".nextpnr.txt", "w") as handle:
            handle.write("\n".join(kept) + "\n")
        print("cut_excerpt: %d of %d log lines into %s.nextpnr.txt" % (len(kept), len(lines), args.output))
        return 0

    report = json.load(open(os.path.join(args.run, "report.json")))
    kept = cut_log(lines)
    with open(args.output + ".nextpnr.txt", "w") as handle:
        handle.write("\n".join(kept) + "\n")
    with open(args.output + ".report.json", "w") as handle:
        excerpt = cut_report(report)
        handle.write("{\n")
        for number, key in enumerate(sorted(excerpt)):
            items = excerpt[key] if isinstance(excerpt[key], list) else sorted(excerpt[key].items())
            handle.write(' "%s": %s\n' % (key, "[" if isinstance(excerpt[key], list) else "{"))
            for index, item in enumerate(items):
                text = json.dumps(item, sort_keys=True) if isinstance(excerpt[key], list) else \
                    "%s: %s" % (json.dumps(item[0]), json.dumps(item[1], sort_keys=True))
                handle.write("  %s%s\n" % (text, "," if index + 1 < len(items) else ""))
            handle.write(" %s%s\n" % ("]" if isinstance(excerpt[key], list) else "}",
                                       "," if number + 1 < len(excerpt) else ""))
        handle.write("}\n")
    print("cut_excerpt: %d of %d log lines into %s.nextpnr.txt and %s.report.json" % (len(kept), len(lines), args.output,
                                                                            args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
