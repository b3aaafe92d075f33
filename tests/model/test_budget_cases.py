# Per-source budget cases: what each top-level case shows

import copy
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "cases")
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
sys.path.insert(0, os.path.join(HERE, "..", "..", "tools"))

import gen_cases as gen  # noqa: E402
import screen_model as model  # noqa: E402


def load(name):
    with open(os.path.join(CASES, f"{name}.json")) as handle:
        return json.load(handle)


def run(case):
    print(f"test_budget_cases: model on {case['name']}", flush=True)
    return model.ScreenModel(copy.deepcopy(case)).run()


def fragments(case, port):
    """(stamp, frame) of every fragment of a network port, stamps in byte times as the case format defines."""
    found = []
    position = 0
    for item in case["ports"].get(port, {}).get("frames", []):
        data = bytes.fromhex(item["hex"])
        position += item["gap"]
        stamp = position + 8
        position = stamp + len(data)
        if data[12:14] == b"\x86\xdd" and data[20] == 44:
            found.append((stamp, data))
    return found


def network(frame):
    return int.from_bytes(frame[26:30], "big")


def host(frame):
    return int.from_bytes(frame[36:38], "big")


def delivered(expect, port):
    """Fragments that leave the gateway port of the pair, shim removed, and never optional."""
    out = set()
    for path in ("pass", "released"):
        for item in expect["ports"][f"gw{port[3]}"][path]:
            assert not item["optional"]
            data = bytes.fromhex(item["hex"])
            out.add(data[:12] + data[20:-4])
    return out


def sent_and_passed(case, expect, port, source):
    frames = [f for _, f in fragments(case, port) if source(f)]
    out = delivered(expect, port)
    return len(frames), sum(1 for f in frames if f[:-4] in out)


def refusals(stamps, origin, rate, burst, shift):
    """One bucket worked by the specification's decision, apart from the model."""
    tokens, last, refused = 256 * burst, None, 0
    for stamp in stamps:
        tick = (stamp - origin) >> shift
        if last is not None:
            tokens = min(256 * burst, tokens + (tick - last) * rate)
        last = tick
        if tokens >= 256:
            tokens -= 256
        else:
            refused += 1
    return refused


def counters(expect, port="net0"):
    return expect["ports"][port]["counters"]


def test_source_over_limit():
    case = load("budget_source_over_limit")
    expect = run(case)
    frames = fragments(case, "net0")
    heavy = [s for s, f in frames if network(f) == 0x11]
    assert sent_and_passed(case, expect, "net0", lambda f: network(f) == 0x22) == (20, 20)
    assert counters(expect)["drop_source_budget"] == refusals(heavy, frames[0][0], 168, 4, 12) == 57


def test_port_policer_order():
    case = load("budget_port_policer_order")
    expect = run(case)
    frames = fragments(case, "net0")
    flood = [s for s, f in frames if network(f) == 0x300]
    assert sent_and_passed(case, expect, "net0", lambda f: network(f) != 0x300) == (100, 100)
    assert counters(expect)["drop_rate"] == 0
    assert counters(expect)["drop_source_budget"] == refusals(flood, frames[0][0], 126, 8, 11) == 793


def test_wrap_periodic():
    expect = run(load("budget_wrap_periodic"))
    block = counters(expect)
    assert (block["dgram_complete"], block["drop_source_budget"], block["frag_passed"]) == (8, 1, 18)


def test_shared_prefix():
    case = load("budget_shared_prefix")
    expect = run(case)
    frames = fragments(case, "net0")
    shared = [s for s, f in frames if network(f) == 0x55]
    sent, passed = sent_and_passed(case, expect, "net0", lambda f: network(f) == 0x55 and host(f) == 1)
    assert sent == 10 and passed < 5
    assert sent_and_passed(case, expect, "net0", lambda f: network(f) == 0x66) == (10, 10)
    assert counters(expect)["drop_source_budget"] == refusals(shared, frames[0][0], 168, 4, 12)
    assert expect["register_reads"][0]["words"] == [0x20010DB8, 0x55]


def test_ports_independent():
    case = load("budget_ports_independent")
    expect = run(case)
    frames = fragments(case, "net0")
    assert counters(expect)["drop_source_budget"] == refusals([s for s, _ in frames], frames[0][0], 168, 4, 12) > 0
    for port, count in (("net1", 20), ("net2", 50), ("net3", 100)):
        assert counters(expect, port)["drop_source_budget"] == 0
        assert sent_and_passed(case, expect, port, lambda f: True) == (count, count)


def test_refill_limits():
    case = load("budget_refill_limits")
    expect = run(case)
    for port, passed in (("net0", 2), ("net1", 100), ("net3", 63)):
        frames = fragments(case, port)
        assert sent_and_passed(case, expect, port, lambda f: True) == (len(frames), passed)
    frames = fragments(case, "net2")
    out = delivered(expect, "net2")
    assert [f[:-4] in out for _, f in frames] == [True, True, False, False, True, False, True, False, True]


def test_bucket_collision():
    case = load("budget_bucket_collision")
    expect = run(case)
    frames = fragments(case, "net0")
    sources = sorted({network(f) for _, f in frames})
    first, second, third = sources
    key = case["registers"][0][1]
    assert gen.budget_bucket(first, key) == gen.budget_bucket(second, key) != gen.budget_bucket(third, key)
    for source in (first, second):
        sent, passed = sent_and_passed(case, expect, "net0", lambda f: network(f) == source)
        assert passed < sent
    assert sent_and_passed(case, expect, "net0", lambda f: network(f) == third) == (30, 30)
    shared = [s for s, f in frames if network(f) in (first, second)]
    refused = refusals(shared, frames[0][0], 168, 4, 12)
    assert counters(expect)["drop_source_budget"] == refused == expect["register_reads"][0]["words"][0] > 0


def test_key_write():
    case = load("budget_key_write")
    expect = run(case)
    frames = fragments(case, "net0")
    long = [f for _, f in frames if len(f) == 1482]
    assert len(long) == 1 and long[0][:-4] in delivered(expect, "net0")
    assert counters(expect)["drop_source_budget"] == 1
    assert counters(expect)["drop_rate"] == 0
    sent, passed = sent_and_passed(case, expect, "net0", lambda f: network(f) != 0x88)
    assert sent == passed > 60
    latency = [n for n in expect["notes"] if n.startswith("estimated worst cut-through latency")]
    assert latency and float(latency[0].split()[-2]) < 16


def test_flush_and_storage_reset():
    expect = run(load("budget_flush_and_storage_reset"))
    assert counters(expect, "net0")["drop_source_budget"] == 4 + 2 + 2
    assert counters(expect, "net1")["drop_source_budget"] == 4 + 5 + 2


def test_host_reads():
    case = load("budget_host_reads")
    expect = run(case)
    reads = expect["register_reads"]
    counts = [r["words"][0] for r in reads if r["address"] == model.BUDGET_COUNT]
    assert len(counts) == 9 and None not in counts
    assert all(a < b for a, b in zip(counts, counts[1:]))
    assert counts[-1] <= counters(expect)["drop_source_budget"]
    assert [r["words"] for r in reads if r["address"] >= model.LAST_REFUSED] == [[0x20010DB8, 0xB0], [0]]
    assert sent_and_passed(case, expect, "net0", lambda f: network(f) == 0xB1) == (20, 20)


def test_disabled_refill():
    case = load("budget_disabled_refill")
    expect = run(case)
    assert counters(expect)["drop_source_budget"] == 4 + 2
    assert counters(expect)["frag_held"] == 24

    # With the budget left on, most of the twenty are refused
    on = copy.deepcopy(case)
    on["name"] += "_on"
    on["events"] = []
    frames = fragments(case, "net0")
    refused = refusals([s for s, _ in frames], frames[0][0], 1, 2, 4)
    assert counters(run(on))["drop_source_budget"] == refused >= 4 + 16 + 2


def test_origin_phase():
    case = load("budget_origin_phase")
    expect = run(case)
    frames = fragments(case, "net0")
    assert sorted({(s - frames[0][0]) % 8192 for s, _ in frames[::2]}) == list(range(0, 8192, 1024))
    out = delivered(expect, "net0")
    assert [f[:-4] in out for _, f in frames] == [True, False] * 8
    assert counters(expect)["drop_source_budget"] == 8


def test_long_source_flood():
    print("test_budget_cases: writing long_source_flood in memory", flush=True)
    case = gen.long_source_flood().as_json()
    expect = run(case)
    frames = fragments(case, "net0")
    flooder = 0xF00
    flood = [s for s, f in frames if network(f) == flooder]
    others = {network(f) for _, f in frames} - {flooder}
    sent, passed = sent_and_passed(case, expect, "net0", lambda f: network(f) != flooder)
    block = counters(expect)
    assert len(others) >= 50 and sent == passed and block["dgram_complete"] == sent // 2
    assert block["drop_source_budget"] == refusals(flood, frames[0][0], 200, 16, 15) > 0.99 * len(flood)
    assert (flood[-1] - flood[0]) * 8 >= 30_000_000
    latency = [n for n in expect["notes"] if n.startswith("estimated worst cut-through latency")]
    assert latency and float(latency[0].split()[-2]) < 16


def test_clear_latency():
    # After four clears within one pass the short fragment passes, because
    # its source's emptied bucket is full again
    for name, refused in (("budget_clear_latency", 1), ("budget_clear_latency_release", 1),
                          ("budget_clear_latency_between", 0), ("budget_clear_latency_host", 1)):
        case = load(name)
        expect = run(case)
        short = [f for _, f in fragments(case, "net0") if len(f) == 122 and network(f) != 0xE8]
        assert len(short) == 1 and short[0][:-4] in delivered(expect, "net0")
        assert counters(expect)["drop_source_budget"] == refused
