#!/usr/bin/env python3
"""Verdict of a four-state run from its log."""

import argparse
import re
import sys

OUTPUTS = ["net_txc", "net_tx_ctl", "gw_txc", "gw_tx_ctl", "mdc", "net_mdio", "gw_mdio", "sram_control",
           "sram_dq_enable", "host_miso", "host_int_n", "net_phy_rst_n", "gw_phy_rst_n", "net_txd", "gw_txd"]
DATA_OUTPUTS = {"net_txd", "gw_txd"}
RESETS = ["core", "tx", "sram"] + [f"net{port}_rx" for port in range(4)] + [f"gw{port}_rx" for port in range(4)]

PATTERNS = {
    "window": r"xcheck: host_rst_n released at \d+ us, checking (\d+) to (\d+) us",
    "released": r"xcheck: (\w+) reset released at [\d.]+ us",
    "held": r"xcheck: (\w+) reset still \S+ at \d+ us",
    "progress": r"xcheck: \d+ us, \d+ samples",
    "known": r"xcheck: (\w+) known",
    "unknown": r"xcheck: (\w+) unknown in \d+ of \d+ samples, first at [\d.]+ us( \(data, not counted\))?",
    "ready": r"xcheck: storage ready at [\d.]+ us",
    "not_ready": r"xcheck: storage not ready by \d+ us \(not counted\)",
    "held_count": r"xcheck: \d+ domain resets still asserted in the window",
    "verdict": r"xcheck: verdict (PASS|FAIL.*)",
    "finish": r"\S+:\d+: \$finish called at (\d+) \(1ps\)",
    "fatal": r"(FATAL: .*|\s+Time: \d+\s+Scope: .*)",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--dut", choices=["rtl", "standin"], default="rtl")
    args = parser.parse_args()

    problems = []
    seen = {key: [] for key in PATTERNS}
    with open(args.log) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            for key, pattern in PATTERNS.items():
                match = re.fullmatch(pattern, line)
                if match:
                    seen[key].append(match)
                    break
            else:
                problems.append(f"unparsed line {number}: {line[:80]}")

    # Every section must be there, once
    if len(seen["window"]) != 1:
        problems.append("no window line")
    reported = [match.group(1) for match in seen["known"] + seen["unknown"]]
    for name in OUTPUTS:
        if reported.count(name) != 1:
            problems.append(f"output {name} reported {reported.count(name)} times")
    for name in set(reported) - set(OUTPUTS):
        problems.append(f"unexpected output {name}")
    for match in seen["unknown"]:
        if match.group(1) not in DATA_OUTPUTS:
            problems.append(f"{match.group(1)} unknown")
    if args.dut == "rtl":
        resets = [match.group(1) for match in seen["released"] + seen["held"]]
        for name in RESETS:
            if resets.count(name) != 1:
                problems.append(f"{name} reset reported {resets.count(name)} times")
        for match in seen["held"]:
            problems.append(f"{match.group(1)} reset still asserted")
        if len(seen["ready"]) + len(seen["not_ready"]) != 1:
            problems.append("no storage line")
    if seen["fatal"]:
        problems.append("the run stopped on $fatal")
    if len(seen["finish"]) != 1:
        problems.append("the run did not reach $finish")
    elif seen["window"] and int(seen["finish"][0].group(1)) < int(seen["window"][0].group(2)) * 1000000:
        problems.append("the run finished before the end of the window")
    verdicts = [match.group(1) for match in seen["verdict"]]
    if verdicts != ["PASS"]:
        problems.append(f"testbench verdict {', '.join(verdicts) or 'missing'}")

    for problem in problems:
        print(f"check_log: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"check_log: {len(reported)} outputs, {len(seen['released'])} resets released, verdict {verdict}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
