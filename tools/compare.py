#!/usr/bin/env python3
"""Observed against expected output of one top-level case."""

import argparse
import json
import sys
import zlib

GATEWAY_PORTS = ["gw0", "gw1", "gw2", "gw3"]
NETWORK_PORTS = ["net0", "net1", "net2", "net3"]
GATEWAY_PATHS = ["ct", "pass", "released"]
NETWORK_PATHS = ["return"]
SHIM_ETHERTYPE = "88b5"
MIN_IDLE_BYTES = 11
CORE_PERIOD_NS = 1e3 / 90


class Unusable(Exception):
    pass


def load(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise Unusable(f"cannot read {what} {path}: {error}")


def path_of(port, frame):
    """Sort a frame into its path by the shim EtherType and released flag."""
    if port in NETWORK_PORTS:
        return "return"
    data = frame["hex"]
    if len(data) >= 30 and data[24:28] == SHIM_ETHERTYPE:
        flags = int(data[28:30], 16)
        return "released" if flags & 0x02 else "pass"
    return "ct"


def fcs_ok(data):
    raw = bytes.fromhex(data)
    return len(raw) >= 5 and zlib.crc32(raw[:-4]) == int.from_bytes(raw[-4:], "little")


def observed_ok(frame):
    return frame.get("preamble_ok", False) and not frame.get("incomplete", False)


def matches(expected, observed):
    """A frame expected clean must arrive exactly. A frame seen with TX_ER can
    only stand for one expected with TX_ER or an optional one, and the bytes
    before the error must agree with it."""
    if not observed_ok(observed):
        return False
    if not observed.get("tx_er", False):
        return not expected.get("tx_er", False) and observed["hex"] == expected["hex"]
    if not (expected.get("optional", False) or expected.get("tx_er", False)):
        return False
    good = 2 * max(observed.get("error_at", 0), 0)
    return expected["hex"].startswith(observed["hex"][:good])


def first_difference(a, b):
    for index in range(0, min(len(a), len(b)), 2):
        if a[index:index + 2] != b[index:index + 2]:
            return index // 2
    return min(len(a), len(b)) // 2


def describe(frame):
    data = frame["hex"]
    text = f"{len(data) // 2} bytes"
    if frame.get("tx_er"):
        text += f", TX_ER from byte {frame.get('error_at')}"
    if not frame.get("preamble_ok", True):
        text += ", bad preamble"
    if frame.get("incomplete"):
        text += ", incomplete at end of run"
    if "start_ns" in frame:
        text += f", at {frame['start_ns'] / 1000:.3f} us"
    if not frame.get("tx_er") and observed_ok(frame) and not fcs_ok(data):
        text += ", FCS bad"
    return text


def skip_optional(expected, states):
    """Close a set of expected positions over optional frames."""
    closed = set()
    work = list(states)
    while work:
        position = work.pop()
        if position in closed:
            continue
        closed.add(position)
        if position < len(expected) and expected[position].get("optional", False):
            work.append(position + 1)
    return closed


def align(expected, observed):
    """Match observed frames to expected ones in order, where optional
    expected frames may be absent. Returns None or a problem description."""
    states = skip_optional(expected, {0})
    for index, frame in enumerate(observed):
        following = {p + 1 for p in states if p < len(expected) and matches(expected[p], frame)}
        if not following:
            return diagnose(expected, observed, min(states), index)
        states = skip_optional(expected, following)
    if len(expected) not in states:
        position = min(states)
        missing = [p for p in range(position, len(expected)) if not expected[p].get("optional", False)]
        return (f"missing frame: expected #{missing[0]} ({describe(expected[missing[0]])}) never appeared, "
                f"{len(missing)} required frame(s) missing at the end")
    return None


def diagnose(expected, observed, position, index):
    frame = observed[index]
    if position >= len(expected):
        return f"extra frame: observed #{index} ({describe(frame)}) after every expected frame"
    want = expected[position]
    if position + 1 < len(expected) and matches(expected[position + 1], frame):
        return f"missing frame: expected #{position} ({describe(want)}) absent before observed #{index}"
    if index + 1 < len(observed) and matches(want, observed[index + 1]):
        return f"extra frame: observed #{index} ({describe(frame)}) before expected #{position}"
    if not observed_ok(frame) or frame.get("tx_er"):
        return f"unexpected frame: observed #{index} ({describe(frame)}) where expected #{position} ({describe(want)})"
    offset = first_difference(want["hex"], frame["hex"])
    return (f"frame differs: observed #{index} ({describe(frame)}) against expected #{position} "
            f"({describe(want)}), first difference at byte {offset}")


def expected_ports(expect):
    ports = expect.get("ports", expect)
    if not isinstance(ports, dict):
        raise Unusable("expected output has no ports")
    return ports


def expected_counters(expect):
    counters = dict(expect.get("counters", {}))
    if isinstance(expect.get("global"), dict) and isinstance(expect["global"].get("counters"), dict):
        counters.setdefault("global", {}).update(expect["global"]["counters"])
    for port, entry in expected_ports(expect).items():
        if isinstance(entry, dict) and isinstance(entry.get("counters"), dict):
            counters.setdefault(port, {}).update(entry["counters"])
    return counters


def compare_frames(expect, observed, report):
    ports = expected_ports(expect)
    for port in GATEWAY_PORTS + NETWORK_PORTS:
        paths = GATEWAY_PATHS if port in GATEWAY_PORTS else NETWORK_PATHS
        seen = observed["ports"].get(port, {}).get("frames", [])
        sorted_frames = {path: [] for path in paths}
        for frame in seen:
            sorted_frames[path_of(port, frame)].append(frame)
        for path in paths:
            want = ports.get(port, {}).get(path, [])
            got = sorted_frames[path]
            if not want and not got:
                continue
            optional = sum(1 for frame in want if frame.get("optional", False))
            problem = align(want, got)
            line = f"{port} {path}: {len(want)} expected ({optional} optional), {len(got)} observed"
            if problem:
                report.fail(f"{line}: {problem}")
            else:
                report.ok(line)


def compare_counters(expect, observed, report):
    want = expected_counters(expect)
    got = observed.get("counters", {})
    if want and not got:
        report.fail("counters: none were read back")
        return
    compared = 0
    skipped = 0
    unread = set(observed.get("counters_not_read", []))
    for group in sorted(want):
        for name, value in want[group].items():
            if value is None or group in unread:
                skipped += 1
                continue
            compared += 1
            actual = got.get(group, {}).get(name)
            if actual is None:
                report.fail(f"counter {group}.{name}: not read back")
            elif isinstance(value, dict):
                if not value["min"] <= actual <= value["max"]:
                    report.fail(f"counter {group}.{name}: observed {actual}, expected {value['min']} to "
                                f"{value['max']}")
                else:
                    report.ok(f"counter {group}.{name}: {actual}, within {value['min']} to {value['max']}")
            elif actual != value:
                report.fail(f"counter {group}.{name}: observed {actual}, expected {value}")
    note = f", groups not read: {' '.join(sorted(unread))}" if unread else ""
    report.ok(f"counters: {compared} compared, {skipped} not compared{note}")


def check_latency(case, observed, limit_ns, report):
    """Latency of a cut-through frame: first byte out minus first byte in."""
    for index, port in enumerate(GATEWAY_PORTS):
        source = NETWORK_PORTS[index]
        inputs = case.get("ports", {}).get(source, {}).get("frames", [])
        sent = observed.get("sent", {}).get(source, [])
        frames = [f for f in observed["ports"].get(port, {}).get("frames", [])
                  if path_of(port, f) == "ct" and observed_ok(f) and not f.get("tx_er")]
        cursor = 0
        worst = None
        late = 0
        for frame in frames:
            position = cursor
            while position < len(inputs) and inputs[position]["hex"].lower() != frame["hex"]:
                position += 1
            if position == len(inputs) or position >= len(sent) or sent[position].get("first_byte_ns") is None:
                continue
            cursor = position + 1
            latency = frame["first_byte_ns"] - sent[position]["first_byte_ns"]
            worst = latency if worst is None else max(worst, latency)
            if latency > limit_ns:
                late += 1
                if late <= 3:
                    report.fail(f"latency {port}: frame #{position} of {source} took {latency:.0f} ns, "
                                f"limit {limit_ns} ns")
        if worst is not None:
            line = f"latency {port}: {len(frames)} cut-through frames, worst {worst:.0f} ns, limit {limit_ns} ns"
            if late:
                report.fail(f"{line}, {late} over")
            else:
                report.ok(line)


def check_reset_accesses(case, observed, report):
    """Every frame marked after_reset must have started on the first receive
    clock edge that follows the release by at least a quarter period."""
    for port, entry in case.get("ports", {}).items():
        sent = observed.get("sent", {}).get(port, [])
        for index, frame in enumerate(entry.get("frames", [])):
            domain = frame.get("after_reset")
            if domain is None:
                continue
            record = sent[index] if index < len(sent) else {}
            name = f"reset access {port} #{index} after the {domain} reset"
            if "edge_ns" not in record:
                report.fail(f"{name}: the frame was not started at a release")
                continue
            offset = record["edge_ns"] - record["release_ns"]
            period = record["period_ns"]
            if not 0 < offset <= 1.25 * period:
                report.fail(f"{name}: first preamble edge {offset:.1f} ns after the release, "
                            f"more than the first edge ({1.25 * period:.1f} ns)")
            else:
                report.ok(f"{name}: first preamble edge {offset:.1f} ns after the release at "
                          f"{record['release_ns'] / 1000:.3f} us")


def check_reads(expect, observed, report):
    """SPI reads right after a core or host reset, and counter reads during traffic."""
    events = observed.get("events", [])
    resets = [e for e in events if e.get("kind") in ("domain_reset", "host_reset") and "words" in e]
    counters = [e for e in events if e.get("kind") == "counter_read"]
    for number, want in enumerate(expect.get("reset_reads", [])):
        name = f"read after the {want['domain']} reset at 0x{want['address']:04X}"
        if number >= len(resets):
            report.fail(f"{name}: not made")
            continue
        got = resets[number]
        delay = got["read_ns"] - got["release_ns"]
        if not 0 <= delay < CORE_PERIOD_NS:
            report.fail(f"{name}: CS_n fell {delay:.1f} ns after the release, not in the first core cycle")
        words = got.get("words", [])
        wrong = [k for k, value in enumerate(want["words"])
                 if value is not None and (k >= len(words) or words[k] != value)]
        if wrong:
            k = wrong[0]
            seen = f"0x{words[k]:08X}" if k < len(words) else "nothing"
            report.fail(f"{name}: word {k} reads {seen}, expected 0x{want['words'][k]:08X}")
        else:
            compared = sum(1 for value in want["words"] if value is not None)
            report.ok(f"{name}: CS_n {delay:.1f} ns after the release, {compared} of "
                      f"{len(want['words'])} words compared")
    for number, want in enumerate(expect.get("counter_reads", [])):
        name = f"counter read {want['block']}.{want['name']}"
        if number >= len(counters) or not counters[number].get("words"):
            report.fail(f"{name}: not made")
            continue
        value = counters[number]["words"][0]
        at = counters[number]["read_ns"] / 1000
        if want["value"] is None:
            report.ok(f"{name} at {at:.3f} us: {value}, not compared")
        elif value != want["value"]:
            report.fail(f"{name} at {at:.3f} us: observed {value}, expected {want['value']}")
        else:
            report.ok(f"{name} at {at:.3f} us: {value}")


def check_register_events(expect, observed, report):
    """Register reads, host_int_n samples and port resets timed from a DELETE."""
    events = observed.get("events", [])

    def event_at(kind, at_ns):
        return next((e for e in events if e.get("kind") == kind and e.get("at_ns") == at_ns), None)

    for want in expect.get("register_reads", []):
        at = want["at_ns"]
        name = f"register read at 0x{want['address']:04X} at {at / 1000:.3f} us"
        got = event_at("register_read", at)
        if got is None or len(got.get("words", [])) != len(want["words"]):
            report.fail(f"{name}: not made")
            continue
        words = got["words"]
        wrong = [k for k, value in enumerate(want["words"]) if value is not None and words[k] != value]
        if wrong:
            k = wrong[0]
            report.fail(f"{name}: word {k} reads 0x{words[k]:08X}, expected 0x{want['words'][k]:08X}")
        elif got.get("int_n") != want["int_n"]:
            report.fail(f"{name}: host_int_n is {got.get('int_n')} as CS_n falls, expected {want['int_n']}")
        else:
            shown = " ".join("--" if value is None else f"0x{value:08X}" for value in want["words"])
            report.ok(f"{name}: {shown}, host_int_n {want['int_n']}")
    for want in expect.get("int_samples", []):
        at = want["at_ns"]
        got = event_at("int_sample", at)
        if got is None or "int_n" not in got:
            report.fail(f"host_int_n sample at {at / 1000:.3f} us: not made")
        elif got["int_n"] != want["int_n"]:
            report.fail(f"host_int_n sample at {at / 1000:.3f} us: {got['int_n']}, expected {want['int_n']}")
        else:
            report.ok(f"host_int_n sample at {at / 1000:.3f} us: {got['int_n']}")
    for want in expect.get("delete_flushes", []):
        port = want["port"]
        name = f"{port} reset timed from a DELETE"
        got = next((e for e in events if e.get("kind") == "delete_reset" and e.get("target") == port), None)
        if got is None or not got.get("fired"):
            report.fail(f"{name}: the hook never fired")
        elif got.get("flushes_on_delete", 0) < 1:
            report.fail(f"{name}: the flush reached the tracker with no DELETE in the index link")
        elif (got.get("aborts_on_delete", 0) > 0) != want["aborted"]:
            seen = "aborted" if got.get("aborts_on_delete", 0) else "did not abort"
            report.fail(f"{name}: the flush {seen} the job, expected {'an' if want['aborted'] else 'no'} abort")
        else:
            report.ok(f"{name}: fired at {got['fire_ns'] / 1000:.3f} us with the DELETE in the link, job "
                      f"{'aborted' if want['aborted'] else 'ran to its end'}")


def check_host_releases(observed, report):
    """The harness fails a run in which a domain leaves reset late; this reports the margin."""
    if "host_release_check" not in observed:
        report.fail("reset release: the harness did not report the check")
        return
    if not observed["host_release_check"]:
        report.ok("reset release: not built for this design variant (no reset view)")
        return
    releases = observed.get("host_releases", [])
    if not releases:
        report.fail("reset release: no release of host_rst_n was measured")
        return
    limit = observed.get("reset_release_limit_ns")
    for release in releases:
        after = release["after_ns"]
        if len(after) != 11:
            report.fail(f"reset release at {release['host_ns'] / 1000:.3f} us: {len(after)} of 11 domains measured")
            continue
        slowest = max(after, key=after.get)
        report.ok(f"reset release at {release['host_ns'] / 1000:.3f} us: every domain within "
                  f"{after[slowest]:.0f} ns ({slowest} last), limit {limit:.0f} ns")


def check_spacing(observed, report):
    for port in GATEWAY_PORTS + NETWORK_PORTS:
        frames = observed["ports"].get(port, {}).get("frames", [])
        short = [i for i, f in enumerate(frames) if i > 0 and f.get("idle_before", 0) < MIN_IDLE_BYTES]
        if short:
            report.fail(f"{port}: {len(short)} frame(s) follow fewer than {MIN_IDLE_BYTES} idle bytes, "
                        f"first #{short[0]} after {frames[short[0]]['idle_before']}")


class Report:
    def __init__(self, quiet):
        self.quiet = quiet
        self.problems = []

    def ok(self, line):
        if not self.quiet:
            print(f"compare: ok   {line}")

    def fail(self, line):
        self.problems.append(line)
        print(f"compare: FAIL {line}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--observed", required=True)
    parser.add_argument("--expect", required=True)
    parser.add_argument("--case", help="case JSON, needed for the latency check")
    parser.add_argument("--latency-limit-ns", type=float, help="override the case's latency_limit_ns")
    parser.add_argument("--quiet", action="store_true", help="print problems only")
    args = parser.parse_args()

    report = Report(args.quiet)
    try:
        observed = load(args.observed, "observed output")
        expect = load(args.expect, "expected output")
        case = load(args.case, "case") if args.case else {}
        if "ports" not in observed or "sim" not in observed:
            raise Unusable(f"{args.observed} is not harness output")
        name = observed.get("case", "?")
        print(f"compare: case {name}")

        if not observed["sim"].get("completed", False):
            report.fail("the simulation did not complete")
        for message in observed.get("errors", []):
            report.fail(f"testbench: {message}")

        compare_frames(expect, observed, report)
        compare_counters(expect, observed, report)

        limit = args.latency_limit_ns if args.latency_limit_ns is not None else case.get("latency_limit_ns")
        if limit is not None:
            if not args.case:
                raise Unusable("a latency limit needs --case")
            check_latency(case, observed, limit, report)
        check_spacing(observed, report)
        check_reset_accesses(case, observed, report)
        check_reads(expect, observed, report)
        check_register_events(expect, observed, report)
        check_host_releases(observed, report)
    except Unusable as error:
        print(f"compare: ERROR {error}")
        print("compare: verdict ERROR")
        return 2
    except (KeyError, TypeError, ValueError) as error:
        print(f"compare: ERROR malformed input: {error!r}")
        print("compare: verdict ERROR")
        return 2

    if report.problems:
        print(f"compare: verdict FAIL ({len(report.problems)} problems)")
        return 1
    print("compare: verdict PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
