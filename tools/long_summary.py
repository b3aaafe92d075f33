#!/usr/bin/env python3
"""Summary of the long runs"""

import argparse
import bisect
import collections
import json
import math
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tools"))

import compare  # noqa: E402
import exhaustion  # noqa: E402
import screen_model  # noqa: E402

INDEX_ENTRIES = exhaustion.INDEX_ENTRIES

SRAM_BUDGET_GBPS = 3.36
SRAM_RAW_GBPS = 4.8
SRAM_CLOCK_HZ = 150e6
RING_SPEC_MS = 26.3
RING_REQUIREMENT_MS = 30.0
LAG_LIMIT_NS = 1_000_000
GTIME_WRAP_NS = 1024 * screen_model.GTIME_NS
NET_PORTS = ["net0", "net1", "net2", "net3"]
WALKER_DROPS = ["drop_bad_fragment", "drop_atomic", "drop_small_first", "drop_source_budget", "drop_rate",
                "drop_buffer_full"]
DROPS = ["drop_shim", "drop_malformed"] + WALKER_DROPS + [
    "drop_index_full", "drop_overlap", "drop_holes", "drop_span", "drop_records", "drop_held_rate",
    "drop_poisoned", "drop_egress", "drop_ring"]


class Incomplete(Exception):
    pass


class TracedModel(screen_model.ScreenModel):
    """The reference model, noting held bytes and every insert with its time."""

    def __init__(self, case):
        super().__init__(case)
        self.held_bytes = [0, 0, 0, 0]
        self.offered_held_bytes = [0, 0, 0, 0]
        self.inserts = []
        self.old_blocks = []

    # Note every fragment offered to the held-data policer
    def build_timeline(self):
        super().build_timeline()
        for state in self.ports:
            state.held_bucket.event = self.offered(state.number, state.held_bucket.event)

    def offered(self, number, event):
        def noted(stamp, cost, doubtful=False):
            self.offered_held_bytes[number] += cost // max(1, self.config["held_cost"])
            return event(stamp, cost, doubtful)
        return noted

    def ring_write(self, state, length, t):
        self.note_old_blocks(state, length, t)
        written = super().ring_write(state, length, t)
        if written:
            self.held_bytes[state.number] += length
        return written

    def note_old_blocks(self, state, length, t):
        """Blocks that a record enters after their 10-bit age has wrapped, by the model's entry rule."""
        words = screen_model.record_words(length)
        head = 0 if state.head + words > screen_model.RING_WORDS else state.head
        last = (head + words - 1) // screen_model.RING_BLOCK_WORDS
        for block in range(head // screen_model.RING_BLOCK_WORDS, last + 1):
            if block == state.head_block and head == state.head:
                continue
            written = state.block_time[block]
            if written is not None and t - written >= GTIME_WRAP_NS:
                self.old_blocks.append((state.number, block, (t - written) / screen_model.GTIME_NS))

    def insert(self, port, key, t, op_time, datagram, fuzzy):
        entry = super().insert(port, key, t, op_time, datagram, fuzzy)
        occupancy, refused = self.index_log[-1]
        self.inserts.append((op_time, occupancy, refused))
        return entry


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise Incomplete(f"cannot read {path}: {error}")


def percentile(values, fraction):
    ordered = sorted(values)
    if not ordered:
        return None
    return ordered[min(len(ordered) - 1, max(0, math.ceil(fraction * len(ordered)) - 1))]


def latencies(case, observed):
    """Every cut-through frame matched to its input: (input length, latency ns)."""
    found = []
    for index, port in enumerate(compare.GATEWAY_PORTS):
        source = compare.NETWORK_PORTS[index]
        inputs = case.get("ports", {}).get(source, {}).get("frames", [])
        sent = observed.get("sent", {}).get(source, [])
        cursor = 0
        for frame in observed["ports"].get(port, {}).get("frames", []):
            if compare.path_of(port, frame) != "ct" or not compare.observed_ok(frame) or frame.get("tx_er"):
                continue
            position = cursor
            while position < len(inputs) and inputs[position]["hex"].lower() != frame["hex"]:
                position += 1
            if position == len(inputs) or position >= len(sent) or sent[position].get("first_byte_ns") is None:
                continue
            cursor = position + 1
            found.append((len(frame["hex"]) // 2, frame["first_byte_ns"] - sent[position]["first_byte_ns"]))
    return found


def sram_demand(probes, start_us, end_us):
    """Mean useful Gb/s between two times and the highest 1 ms window inside them."""
    rows = [row for row in probes["sram_samples"] if start_us <= row[0] <= end_us]
    if len(rows) < 2:
        return None
    columns = probes["sram_columns"]
    word_columns = [i for i, name in enumerate(columns) if name.startswith(("read_", "write_"))]

    def words(a, b, names=None):
        total = 0
        for i in word_columns:
            if names is None or columns[i] in names:
                total += (b[i] - a[i]) % (1 << 32)
        return total

    span_s = (rows[-1][0] - rows[0][0]) * 1e-6
    result = {"window_ms": span_s * 1e3,
              "gbps": words(rows[0], rows[-1]) * 64 / span_s / 1e9,
              "descriptor_gbps": words(rows[0], rows[-1], ("read_descriptors", "write_descriptors")) * 64
              / span_s / 1e9}
    result["ring_gbps"] = result["gbps"] - result["descriptor_gbps"]
    step = max(1, round(1000 / probes["interval_us"]))
    peak = 0.0
    busiest = None
    for i in range(len(rows) - step):
        gbps = words(rows[i], rows[i + step]) * 64 / ((rows[i + step][0] - rows[i][0]) * 1e-6) / 1e9
        if gbps > peak:
            peak, busiest = gbps, i
    result["peak_1ms_gbps"] = peak if len(rows) > step else None

    # Efficiency: beats over the sram_clk cycles in which a word was ready
    def efficiency(a, b):
        busy = (b[columns.index("sram_busy")] - a[columns.index("sram_busy")]) % (1 << 32)
        beats = (b[columns.index("sram_beats")] - a[columns.index("sram_beats")]) % (1 << 32)
        seconds = (b[0] - a[0]) * 1e-6
        return {"efficiency": beats / busy if busy else None, "busy_share": busy / (seconds * SRAM_CLOCK_HZ)}

    result["controller"] = efficiency(rows[0], rows[-1])
    result["controller_busiest_1ms"] = efficiency(rows[busiest], rows[busiest + step]) if busiest is not None else None
    result["ring_write_mbps"] = [
        words(rows[0], rows[-1], (f"write_ring{p}",)) * 8 / span_s / 1e6 for p in range(4)]
    return result


def steady_refusal(target, count=40000, seed=1):
    """Random keys against an index held at `target` entries, the oldest entry leaving before each insert."""
    keys = exhaustion.random_keys(10 ** 7, seed)
    taken = set()
    order = collections.deque()
    while len(taken) < target:
        slot = exhaustion.first_free(exhaustion.key_slots(next(keys), exhaustion.DEFAULT_HASH_KEYS), taken)
        if slot is not None:
            taken.add(slot)
            order.append(slot)
    tried = refused = 0
    while tried < count:
        taken.discard(order.popleft())
        while True:
            slot = exhaustion.first_free(exhaustion.key_slots(next(keys), exhaustion.DEFAULT_HASH_KEYS), taken)
            tried += 1
            if slot is not None:
                taken.add(slot)
                order.append(slot)
                break
            refused += 1
    return tried, refused


def exhaustion_view(model, observed, probes):
    """The model's curve for this case and for random keys, and the design's refusals over time."""
    points = exhaustion.curve([(occupancy, refused) for _, occupancy, refused in model.inserts])
    random_fraction = {level: refused / tried for level, tried, refused in exhaustion.random_curve() if tried}
    table = []
    for band, (tried, refused) in exhaustion.band_fractions(points, width=5, start=50).items():
        levels = [(level, n) for level, n, _ in points if band <= level < band + 5]
        table.append({"band": band, "tried": tried, "refused": refused,
                      "random_expected": sum(n * random_fraction.get(level, 0.0) for level, n in levels),
                      "approximation": sum(n * exhaustion.approximate_refusal((level + 0.5) / 100)
                                           for level, n in levels)})
    start_us = observed["traffic_start_ns"] / 1000
    refusal_times = sorted(start_us + op_time / 1000 for op_time, _, refused in model.inserts if refused)
    column = probes["sram_columns"].index("index_full")
    worst = 0
    cursor = 0
    for row in probes["sram_samples"]:
        while cursor < len(refusal_times) and refusal_times[cursor] <= row[0]:
            cursor += 1
        worst = max(worst, abs(row[column] - cursor))
    # Fine levels where most inserts meet the index
    fine = []
    for level, tried, refused in points:
        if level >= 70 and tried >= 100:
            fine.append({"level": level, "tried": tried, "refused": refused,
                         "random_fraction": random_fraction.get(level),
                         "approximation": exhaustion.approximate_refusal((level + 0.5) / 100)})

    # Occupancy and refusals in each millisecond of traffic, model against design. Both
    # refusal counts are taken at the probe sample at or before each millisecond mark.
    design_at = [(row[0], row[column]) for row in probes["sram_samples"]]

    def counts_at(us):
        sample, count = 0.0, 0
        for at, value in design_at:
            if at > us:
                break
            sample, count = at, value
        return bisect.bisect_right(refusal_times, sample), count

    timeline = []
    millisecond = {}
    for op_time, occupancy, refused in model.inserts:
        entry = millisecond.setdefault(int(op_time // 1_000_000), [0, 0, 0, INDEX_ENTRIES, 0])
        entry[0] += 1
        entry[1] += int(refused)
        entry[2] += occupancy
        entry[3] = min(entry[3], occupancy)
        entry[4] = max(entry[4], occupancy)
    for ms, (tried, refused, total, lowest, highest) in sorted(millisecond.items()):
        model_before, design_before = counts_at(start_us + ms * 1000)
        model_after, design_after = counts_at(start_us + (ms + 1) * 1000)
        timeline.append({"ms": ms, "tried": tried, "refused": refused, "mean_occupancy": total / tried,
                         "lowest": lowest, "highest": highest, "model_refused": model_after - model_before,
                         "design_refused": design_after - design_before})
    # A level that holds most inserts is a steady state; compare it with random keys held there
    steady = None
    busiest = max(points, key=lambda point: point[1], default=None)
    if busiest and busiest[1] * 2 > len(model.inserts):
        held = [(occupancy, refused) for _, occupancy, refused in model.inserts
                if occupancy * 100 // INDEX_ENTRIES == busiest[0]]
        target = round(sum(occupancy for occupancy, _ in held) / len(held))
        tried, refused = steady_refusal(target)
        steady = {"occupancy": target, "tried": len(held), "refused": sum(r for _, r in held),
                  "random_tried": tried, "random_refused": refused}
    return {"bands": table, "model_refused": len(refusal_times),
            "design_refused": probes["sram_samples"][-1][column], "largest_gap": worst,
            "peak_occupancy": max((occupancy for _, occupancy, _ in model.inserts), default=0),
            "levels": fine, "timeline": timeline, "steady": steady}


def old_block_view(model):
    """Writes into ring blocks whose 10-bit age had wrapped, and how young each would look."""
    limit = screen_model.timeout_units(model.config["timeout"]) + 21
    ports = {}
    for port, block, units in model.old_blocks:
        entry = ports.setdefault(f"net{port}", {"entered": 0, "looks_young": 0, "oldest": 0.0,
                                                "youngest": None, "wrapped_low": None, "wrapped_high": None})
        entry["entered"] += 1
        entry["oldest"] = max(entry["oldest"], units)
        entry["youngest"] = units if entry["youngest"] is None else min(entry["youngest"], units)
        if units % 1024 < limit:
            entry["looks_young"] += 1
            wrapped = units % 1024
            entry["wrapped_low"] = wrapped if entry["wrapped_low"] is None else min(entry["wrapped_low"], wrapped)
            entry["wrapped_high"] = wrapped if entry["wrapped_high"] is None else max(entry["wrapped_high"], wrapped)
    return {"limit_units": limit, "ports": ports}


def summarize(folder, case_path):
    case = load(case_path)
    observed = load(os.path.join(folder, "observed.json"))
    expect = load(os.path.join(folder, "expect.json"))
    probes = observed.get("probes")
    if not probes or "sram_samples" not in probes:
        raise Incomplete("observed.json has no probe section")
    if not probes.get("lag_check"):
        raise Incomplete("the harness was built without the tracker lag check")
    if not probes.get("sram_probes") or "sram_busy" not in probes.get("sram_columns", []):
        raise Incomplete("the harness was built without the SRAM controller and queue probes")

    model = TracedModel(case)
    model.run()
    counters = observed.get("counters", {})
    if not counters:
        raise Incomplete("no counters were read back")
    expected_counters = compare.expected_counters(expect)

    summary = {"name": case.get("name"), "sim_us": observed["sim"]["sim_us"],
               "wall_s": observed["sim"]["wall_s"], "core_cycles_per_s": observed["sim"]["core_cycles_per_s"],
               "completed": observed["sim"]["completed"], "errors": observed.get("errors", [])}

    # Rates per network port over its own traffic time
    rates = {}
    for name in NET_PORTS:
        frames = model.port_frames.get(name, [])
        if not frames:
            continue
        seconds = frames[-1].end_ns * 1e-9
        block = counters.get(name, {})
        fragments = block.get("fragments", 0)
        admitted = fragments - sum(block.get(reason, 0) for reason in WALKER_DROPS)
        wire = sum(f.end_pos - f.start_pos + 12 for f in frames)
        rates[name] = {
            "traffic_ms": seconds * 1e3,
            "line_percent": 100.0 * wire / (frames[-1].end_pos + 12),
            "fragments_per_s": fragments / seconds,
            "admitted_per_s": admitted / seconds,
            "held_mbps": model.held_bytes[int(name[3])] * 8 / seconds / 1e6,
            "offered_held_mbps": model.offered_held_bytes[int(name[3])] * 8 / seconds / 1e6,
            "delivered": block.get("frag_passed", 0) + block.get("frag_released", 0),
            "admitted": admitted,
            "held": block.get("frag_held", 0),
        }
    summary["rates"] = rates

    # Drops by reason, design against model
    drops = {}
    for reason in DROPS:
        design = sum(counters.get(name, {}).get(reason, 0) for name in NET_PORTS)
        wanted = [expected_counters.get(name, {}).get(reason) for name in NET_PORTS]
        model_total = None if any(value is None for value in wanted) else sum(wanted)
        if design or model_total:
            drops[reason] = {"design": design, "model": model_total}
    for name in ("dgram_complete", "dgram_timeout", "dgram_flushed"):
        design = sum(counters.get(port, {}).get(name, 0) for port in NET_PORTS)
        wanted = [expected_counters.get(port, {}).get(name) for port in NET_PORTS]
        drops[name] = {"design": design, "model": None if None in wanted else sum(wanted)}
    summary["drops"] = drops

    # Latency of cut-through frames
    found = latencies(case, observed)
    every = [latency for _, latency in found]
    largest = [latency for length, latency in found if length >= 1518]
    summary["latency"] = {
        "frames": len(every), "max_ns": max(every, default=None), "p999_ns": percentile(every, 0.999),
        "frames_1518": len(largest), "max_1518_ns": max(largest, default=None),
        "p999_1518_ns": percentile(largest, 0.999)}

    # SRAM demand from 1 ms after the start of traffic to its end
    start_us = observed["traffic_start_ns"] / 1000
    end_us = start_us + max((r["traffic_ms"] for r in rates.values()), default=0) * 1000
    summary["sram"] = sram_demand(probes, start_us + 1000, end_us) or sram_demand(probes, start_us, end_us)

    summary["ring"] = {"shortest_ms": [None if v is None else v / 1e6 for v in probes["ring_shortest_ns"]],
                       "longest_ms": [v / 1e6 for v in probes["ring_longest_ns"]],
                       "rewrites": probes["ring_rewrites"]}
    words = probes["sram_beat_cycles"] // 2
    summary["queue"] = {
        "deepest": probes["queue_deepest"], "waiting_deepest": probes["waiting_deepest"],
        "link_deepest": probes["link_deepest"], "violations": probes["queue_violations"],
        "mean": probes["queue_depth_sum"] / probes["queue_cycles"] if probes["queue_cycles"] else None,
        "full_share": probes["queue_full_cycles"] / probes["queue_cycles"] if probes["queue_cycles"] else None,
        "efficiency": probes["sram_beat_cycles"] / probes["sram_busy_cycles"] if probes["sram_busy_cycles"] else None,
        "switch_share": (probes["sram_read_after_write"] + probes["sram_write_after_read"]) / words
        if words else None}
    summary["lag"] = {"worst_us": [v / 1000 for v in probes["lag_worst_ns"]],
                      "violations": probes["lag_violations"], "jobs": probes["lag_jobs"],
                      "by_gtime": probes["lag_by_gtime"]}
    if any(refused for _, _, refused in model.inserts):
        summary["exhaustion"] = exhaustion_view(model, observed, probes)
    if model.old_blocks:
        summary["old_blocks"] = old_block_view(model)
    return summary


def text(value, form="{:.1f}"):
    return "n/a" if value is None else form.format(value)


def markdown(summaries, verdicts, source):
    lines = [f"Long runs, RTL {source}", ""]
    lines += ["| Case | Verdict | Simulated | Wall | Core cycles/s | Lag worst | SRAM mean | SRAM peak 1 ms | "
              "SRAM efficiency | Queue deepest |",
              "|---|---|---|---|---|---|---|---|---|---|"]
    for s in summaries:
        if "error" in s:
            lines.append(f"| {s['name']} | {verdicts.get(s['name'], '?')} | summary failed: {s['error']} |||||||| ")
            continue
        sram = s["sram"] or {}
        lines.append(
            f"| {s['name']} | {verdicts.get(s['name'], '?')} | {s['sim_us'] / 1000:.2f} ms | {s['wall_s']:.0f} s | "
            f"{s['core_cycles_per_s']:.0f} | {max(s['lag']['worst_us']):.1f} us | "
            f"{text(sram.get('gbps'), '{:.2f}')} Gb/s | {text(sram.get('peak_1ms_gbps'), '{:.2f}')} Gb/s | "
            f"{text((sram.get('controller') or {}).get('efficiency'), '{:.1%}')} | {s['queue']['deepest']} |")
    for s in summaries:
        if "error" in s:
            continue
        lines += ["", f"## {s['name']}", ""]
        lines += ["| Port | Traffic | Line use | Fragments/s | Admitted/s | Held data offered | Held data | "
                  "Admitted, delivered, held |",
                  "|---|---|---|---|---|---|---|---|"]
        for name, r in s["rates"].items():
            lines.append(f"| {name} | {r['traffic_ms']:.2f} ms | {r['line_percent']:.1f}% | "
                         f"{r['fragments_per_s']:,.0f} | {r['admitted_per_s']:,.0f} | "
                         f"{r['offered_held_mbps']:.1f} Mb/s | {r['held_mbps']:.1f} Mb/s | "
                         f"{r['admitted']}, {r['delivered']}, {r['held']} |")
        lines += ["", "| Counter, network ports | Design | Model |", "|---|---|---|"]
        for reason, values in s["drops"].items():
            lines.append(f"| {reason} | {values['design']} | {text(values['model'], '{}')} |")
        lat = s["latency"]
        lines += ["", "| Cut-through latency | Frames | Max | 99.9th percentile |", "|---|---|---|---|",
                  f"| all | {lat['frames']} | {text(lat['max_ns'], '{:.0f}')} ns | {text(lat['p999_ns'], '{:.0f}')} ns |",
                  f"| 1,518 bytes | {lat['frames_1518']} | {text(lat['max_1518_ns'], '{:.0f}')} ns | "
                  f"{text(lat['p999_1518_ns'], '{:.0f}')} ns |"]
        sram = s["sram"]
        if sram:
            lines += ["", f"SRAM demand over {sram['window_ms']:.1f} ms: {sram['gbps']:.3f} Gb/s useful "
                      f"({sram['descriptor_gbps']:.3f} descriptors, {sram['ring_gbps']:.3f} rings), highest 1 ms "
                      f"{text(sram['peak_1ms_gbps'], '{:.3f}')} Gb/s, against {SRAM_BUDGET_GBPS} Gb/s (70% of "
                      f"{SRAM_RAW_GBPS}); the mean is {100 * sram['gbps'] / SRAM_RAW_GBPS:.1f}% of the raw rate. "
                      f"Ring writes per port: "
                      + ", ".join(f"{v:.1f}" for v in sram["ring_write_mbps"]) + " MB/s."]
            whole, busiest = sram["controller"], sram["controller_busiest_1ms"] or {}
            lines += ["", f"SRAM controller: {text(whole['efficiency'], '{:.1%}')} of the cycles with a word ready "
                      f"issue a beat (busiest 1 ms {text(busiest.get('efficiency'), '{:.1%}')}); a word is ready "
                      f"in {text(whole['busy_share'], '{:.1%}')} of all sram_clk cycles (busiest 1 ms "
                      f"{text(busiest.get('busy_share'), '{:.1%}')})."]
        queue = s["queue"]
        lines += ["", f"SRAM queue at the arbiter: deepest {queue['deepest']} of 32 words, mean "
                  f"{text(queue['mean'], '{:.2f}')}, too full to take a request in "
                  f"{text(queue['full_share'], '{:.2%}')} of core cycles; deepest pair receive FIFOs "
                  + ", ".join(str(v) for v in queue["link_deepest"]) + f" of 16, deepest total "
                  f"{queue['waiting_deepest']}; {queue['violations']} cycles over the limit. Words after a "
                  f"direction switch: {text(queue['switch_share'], '{:.1%}')} over the whole run."]
        ring = s["ring"]
        lines += ["", "Time a ring word stays readable before it is overwritten (shortest, longest): "
                  + ", ".join(f"ring {p} {text(ring['shortest_ms'][p], '{:.2f}')} / "
                              f"{text(ring['longest_ms'][p] if ring['rewrites'][p] else None, '{:.2f}')} ms"
                              for p in range(4))
                  + f", against {RING_SPEC_MS} ms (specification, worst size) and {RING_REQUIREMENT_MS} ms."]
        lag = s["lag"]
        lines += ["", f"Tracker lag: worst {', '.join(f'{v:.1f}' for v in lag['worst_us'])} us, "
                  f"{lag['violations']} over {LAG_LIMIT_NS / 1e6:.0f} ms, {lag['jobs']} jobs, "
                  f"{lag['by_gtime']} timed by gtime."]
        if s["errors"]:
            lines += ["", "Testbench errors: " + "; ".join(s["errors"][:5])]
        if "exhaustion" in s:
            ex = s["exhaustion"]
            lines += ["", f"Index refusals: design {ex['design_refused']}, model {ex['model_refused']}, largest "
                      f"difference of the running counts {ex['largest_gap']}, peak occupancy "
                      f"{ex['peak_occupancy']} of {exhaustion.INDEX_ENTRIES}.", "",
                      "| Occupancy | Inserts | Refused | Fraction | Expected, random keys | Expected, u^8 |",
                      "|---|---|---|---|---|---|"]
            for row in ex["bands"]:
                fraction = row["refused"] / row["tried"] if row["tried"] else None
                lines.append(f"| {row['band']}-{row['band'] + 4}% | {row['tried']} | {row['refused']} | "
                             f"{text(fraction, '{:.3f}')} | {row['random_expected']:.0f} | "
                             f"{row['approximation']:.0f} |")
            lines += ["", "| Occupancy level | Inserts | Refused | Fraction | Random keys | u^8 |",
                      "|---|---|---|---|---|---|"]
            for row in ex["levels"]:
                lines.append(f"| {row['level']}% | {row['tried']} | {row['refused']} | "
                             f"{row['refused'] / row['tried']:.3f} | {text(row['random_fraction'], '{:.3f}')} | "
                             f"{row['approximation']:.3f} |")
            if ex["steady"]:
                st = ex["steady"]
                lines += ["", f"Held near {st['occupancy']} entries, {st['refused']} of {st['tried']} inserts were "
                          f"refused ({st['refused'] / st['tried']:.3f}); random keys held at the same occupancy, "
                          f"the oldest entry leaving before each insert, are refused at "
                          f"{st['random_refused'] / st['random_tried']:.3f} ({st['random_tried']} inserts)."]
            lines += ["", "| Traffic ms | Occupancy, mean (lowest, highest) | Inserts | Refused | "
                      "Refused by probe sample, model | Refused by probe sample, design |",
                      "|---|---|---|---|---|---|"]
            for row in ex["timeline"]:
                lines.append(f"| {row['ms']} | {row['mean_occupancy']:.0f} ({row['lowest']}, {row['highest']}) | "
                             f"{row['tried']} | {row['refused']} | {row['model_refused']} | "
                             f"{row['design_refused']} |")
        if "old_blocks" in s:
            old = s["old_blocks"]
            lines += ["", f"Ring blocks entered after their 10-bit age wrapped (a block written less than "
                      f"thr + 21 = {old['limit_units']} units ago, modulo 1,024, would look young):", "",
                      "| Port | Blocks entered | Would look young | True age, units | Wrapped age, units |",
                      "|---|---|---|---|---|"]
            for name, row in old["ports"].items():
                lines.append(f"| {name} | {row['entered']} | {row['looks_young']} | {row['youngest']:.0f} to "
                             f"{row['oldest']:.0f} | {text(row['wrapped_low'], '{:.0f}')} to "
                             f"{text(row['wrapped_high'], '{:.0f}')} |")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="NAME=RUN_FOLDER=CASE.json")
    parser.add_argument("--verdicts", help="file of 'run_cases: pass|FAIL NAME' lines")
    parser.add_argument("--source", default="?", help="where the RTL came from, for the title")
    parser.add_argument("--json", required=True)
    parser.add_argument("--markdown", required=True)
    args = parser.parse_args()

    verdicts = {}
    if args.verdicts:
        for line in open(args.verdicts):
            parts = line.split()
            if len(parts) >= 3 and parts[0] == "run_cases:":
                verdicts[parts[2]] = parts[1]
    summaries = []
    failed = 0
    for item in args.runs:
        name, folder, case_path = item.split("=")
        print(f"long_summary: {name}", flush=True)
        try:
            summaries.append(summarize(folder, case_path))
        except (Incomplete, KeyError, TypeError, ValueError, screen_model.Refused) as error:
            print(f"long_summary: {name}: no summary: {error}")
            summaries.append({"name": name, "error": str(error)})
            failed += 1
    with open(args.json, "w") as handle:
        json.dump({"source": args.source, "cases": summaries}, handle, indent=1)
    with open(args.markdown, "w") as handle:
        handle.write(markdown(summaries, verdicts, args.source))
    print(f"long_summary: wrote {args.markdown}, {failed} cases without a summary")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
