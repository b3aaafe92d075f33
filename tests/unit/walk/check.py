#!/usr/bin/env python3
"""Compare a walker testbench log with the expected results of its case."""

import json
import sys

JOB_FIELDS = ["addr", "words", "len", "l3", "data_pos", "data_len", "offset", "more", "id",
              "stamp", "gtime", "walk", "nh", "next", "proto", "ulp", "seq"]
HEX_FIELDS = {"id", "stamp", "ulp"}
CORE_NS = 1000 / 90


def parse(path):
    log = {"ev": [], "ct": [], "ch": [], "job": [], "buf": [], "ul": [], "errors": [],
           "values": {}}
    with open(path) as lines:
        for line in lines:
            parts = line.split()
            if not parts:
                continue
            kind = parts[0]
            if kind == "EV":
                log["ev"].append((int(parts[1]), parts[2:]))
            elif kind == "CT":
                log["ct"].append([(int(w, 16) >> 32, int(w, 16) & 0xFFFFFFFF) for w in parts[2:]])
            elif kind == "CH":
                log["ch"].append({"seq": int(parts[1]), "stamp": int(parts[2], 16),
                                  "len": int(parts[3])})
            elif kind == "JOB":
                log["job"].append({name: int(value, 16 if name in HEX_FIELDS else 10)
                                   for name, value in zip(JOB_FIELDS, parts[1:])})
            elif kind == "BUF":
                log["buf"].append([int(w, 16) for w in parts[1:]])
            elif kind == "UL":
                log["ul"].append((int(parts[1]), int(parts[2])))
            elif kind in ("UNDERRUN", "SEQ_ERROR", "STRAY_EVENT", "TIMEOUT"):
                log["errors"].append(line.strip())
            elif kind in ("RXMAX", "RXBLOCKED", "CYCLES"):
                log["values"][kind] = int(parts[1])
            elif kind == "DONE":
                log["values"]["DONE"] = 1
    return log


def words_text(words):
    return " ".join(f"{tag:x}:{value:08x}" for tag, value in words)


def main():
    log_path, expect_path = sys.argv[1], sys.argv[2]
    expect = json.load(open(expect_path))
    log = parse(log_path)
    name = expect["name"]
    failures = []

    def fail(text):
        failures.append(text)
        if len(failures) <= 12:
            print(f"  FAIL {text}")

    if "DONE" not in log["values"]:
        fail("the log is incomplete (simulation did not finish)")
    for error in log["errors"]:
        fail(error)

    # Frame decisions and events
    decided = [frame for frame in expect["frames"] if frame["verdict"] != "flushed"]
    print(f"  {len(log['ev'])} decisions seen, {len(decided)} expected")
    if len(log["ev"]) != len(decided):
        fail(f"decision count {len(log['ev'])} != {len(decided)}")
    for number, (frame, (_, events)) in enumerate(zip(decided, log["ev"])):
        if sorted(events) != sorted(frame["events"]):
            fail(f"frame {number} ({frame['note']}): events {events} != {frame['events']}")

    # Cut-through output
    expected_ct = [frame for frame in expect["frames"]
                   if frame.get("ct") is not None or frame["verdict"] == "flushed"]
    seen = list(log["ct"])
    checked = 0
    for frame in expected_ct:
        if frame["verdict"] == "flushed":
            prefix = [tuple(word) for word in frame["ct_prefix"]]
            if seen and len(seen[0]) > 16 and seen[0][-1][0] == 0xF and seen[0][:-1] == prefix[:len(seen[0]) - 1]:
                print(f"  flushed frame ({frame['note']}) ended with ABORT after {len(seen[0]) - 1} words")
                seen.pop(0)
            else:
                print(f"  flushed frame ({frame['note']}) was never published")
            continue
        if not seen:
            fail(f"missing CT frame ({frame['note']})")
            continue
        observed = seen.pop(0)
        checked += 1
        if frame["ct"] == "overrun":
            if observed[-1][0] != 0xF or len(observed) < 17:
                fail(f"overrun frame ({frame['note']}) did not end with ABORT after 64 bytes")
            else:
                print(f"  overrun frame ended with ABORT after {len(observed) - 1} words")
            continue
        wanted = [tuple(word) for word in frame["ct"]]
        if observed != wanted:
            fail(f"CT frame ({frame['note']}) differs:\n    got  {words_text(observed[:6])} .. "
                 f"{words_text(observed[-2:])} ({len(observed)} words)\n    want {words_text(wanted[:6])} .. "
                 f"{words_text(wanted[-2:])} ({len(wanted)} words)")
    if seen:
        fail(f"{len(seen)} unexpected CT frames")
    print(f"  {checked} cut-through frames compared")

    # Charges and jobs
    charges = [frame["charge"] for frame in expect["frames"] if frame.get("charge")]
    if log["ch"] != charges:
        fail(f"charges differ: {len(log['ch'])} seen, {len(charges)} expected")
        for got, want in zip(log["ch"], charges):
            if got != want:
                fail(f"first charge difference: got {got}, want {want}")
                break
    jobs = [frame["job"] for frame in expect["frames"] if frame.get("job")]
    if len(log["job"]) != len(jobs):
        fail(f"{len(log['job'])} jobs seen, {len(jobs)} expected")
    for number, (got, want) in enumerate(zip(log["job"], jobs)):
        wrong = [f"{field} {got[field]:#x} != {want[field]:#x}" for field in JOB_FIELDS
                 if got[field] != want[field]]
        if wrong:
            fail(f"job {number}: " + ", ".join(wrong))
        if number < len(log["buf"]) and log["buf"][number] != want["buffer"]:
            fail(f"job {number}: fragment buffer words differ")
    print(f"  {len(log['ch'])} charges and {len(log['job'])} jobs compared")

    # Case-specific checks
    checks = expect["checks"]
    if "undecided" in checks:
        pairs = list(zip(log["ul"][0::2], log["ul"][1::2]))
        if len(pairs) != len(checks["undecided"]):
            fail(f"undecided_long pulses {len(pairs)} != {len(checks['undecided'])}")
        for (rise, fall), (want_rise, want_fall) in zip(pairs, checks["undecided"]):
            text = f"undecided_long high from word {rise[1]} to word {fall[1]}"
            # The walker holds the signal 16 cycles past the decision, so it
            # falls up to six words later at line rate.
            late = None if want_fall is None else fall[1] - want_fall
            if rise[0] != 1 or rise[1] != want_rise or (late is not None and not 0 <= late <= 6):
                fail(f"{text}, expected {want_rise} to {want_fall} (up to 6 words later)")
            else:
                print(f"  {text}")
    if not expect["options"]["fast"] and log["values"].get("RXBLOCKED", 0):
        fail(f"RX FIFO was full for {log['values']['RXBLOCKED']} writes")
    if "rx_max" in checks:
        peak = log["values"].get("RXMAX", 1 << 30)
        print(f"  RX FIFO peak {peak} words (limit {checks['rx_max']})")
        if peak > checks["rx_max"]:
            fail(f"RX FIFO backlog grew to {peak} words")
    if "period" in checks:
        cycles = [cycle for cycle, _ in log["ev"]]
        lengths = [frame["length"] for frame in decided]
        periods = {}
        for index in range(1, len(cycles)):
            key = (decided[index]["verdict"], lengths[index])
            periods.setdefault(key, []).append(cycles[index] - cycles[index - 1])
        for (verdict, length), values in sorted(periods.items()):
            wire = (length + 16) * 8 / CORE_NS
            print(f"  {verdict:10s} {length:5d} bytes: {min(values)} to {max(values)} cycles per frame, "
                  f"wire time with 8-byte gap {wire:.1f} cycles")
            if max(values) > min(checks["period"], wire):
                fail(f"{verdict} frames of {length} bytes take {max(values)} cycles")

    if failures:
        print(f"case {name}: FAILED ({len(failures)} problems)")
        return 1
    print(f"case {name}: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
