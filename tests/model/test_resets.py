# Reference model rules around resets

import os
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
sys.path.insert(0, os.path.join(HERE, "..", "..", "tools"))

import gen_cases as gen  # noqa: E402
import screen_model as model  # noqa: E402


def run(case):
    return model.ScreenModel(case).run()


def item(frame, gap=12):
    return {"gap": gap, "hex": frame.hex(), "rx_er": False}


def case(ports, events, tail_ns=300_000):
    return {"name": "t", "registers": [], "ports": ports, "events": events, "tail_ns": tail_ns}


def reset(at_ns, domain):
    return {"at_ns": at_ns, "kind": "reset", "domain": domain}


def byte_ns(frames, gap=12):
    return sum(8 * (gap + 8 + len(f)) for f in frames)


def test_port_reset_acts_after_its_control_write():
    # The completing fragment ends 5 us after the reset time, before the
    # CONTROL write has ended, so the tracker can still release the held one
    dgram = gen.new_datagram(0, 3, 1000)
    first, second = dgram.cut([512])
    filler = [gen.sized_ipv4(0, n, 1000) for n in range(4)]
    frames = filler + [second, gen.sized_ipv4(0, 9, 1000), first]
    at = byte_ns(frames) - 5_000
    expect = run(case({"net0": {"frames": [item(f) for f in frames]}}, [reset(at, "net0")]))
    released = expect["ports"]["gw0"]["released"]
    passed = expect["ports"]["gw0"]["pass"]
    assert len(released) == 1 and released[0]["optional"]
    assert len(passed) == 1 and passed[0]["optional"]
    assert bytes.fromhex(released[0]["hex"])[20:-4] == second[12:-4]


def test_fragment_after_the_write_meets_the_new_epoch():
    dgram = gen.new_datagram(0, 4, 1000)
    first, second = dgram.cut([512])
    filler = [gen.sized_ipv4(0, n, 1000) for n in range(4)]
    frames = filler + [second] + [gen.sized_ipv4(0, 10 + n, 1000) for n in range(3)] + [first]
    at = byte_ns(filler + [second]) + 1_000
    expect = run(case({"net0": {"frames": [item(f) for f in frames]}}, [reset(at, "net0")]))
    assert expect["ports"]["gw0"]["released"] == []
    assert expect["ports"]["net0"]["counters"]["frag_released"] in (0, None)


def test_sixteen_flushes_within_the_epoch_span_are_refused():
    frames = [item(gen.sized_ipv4(0, n, 1000)) for n in range(4)]
    spacing = model.EPOCH_SPAN_NS / 15
    close = [reset(20_000 + n * (spacing - 1_000), "net0") for n in range(16)]
    with pytest.raises(model.Refused, match="16 flushes"):
        run(case({"net0": {"frames": frames}}, close, tail_ns=1_000_000))
    apart = [reset(20_000 + n * (spacing + 1_000), "net0") for n in range(16)]
    run(case({"net0": {"frames": frames}}, apart, tail_ns=1_000_000))
    fifteen = [reset(20_000 + n * 20_000, "net0") for n in range(15)]
    run(case({"net0": {"frames": frames}}, fifteen, tail_ns=1_000_000))


def test_gateway_reset_exposes_return_frames_on_the_wire():
    frames = [gen.return_frame(0, n, 1500) for n in range(16)]
    at = byte_ns(frames[:4]) + 6_000
    expect = run(case({"gw0": {"frames": [item(f) for f in frames]}}, [reset(at, "gw0")]))
    optional = [f["optional"] for f in expect["ports"]["net0"]["return"]]
    assert optional[0] is False and optional[1] is False
    assert optional[3] is True
    assert optional[-1] is False
    counters = expect["ports"]["gw0"]["counters"]
    assert counters["tx_frames"] is None and counters["tx_underruns"] is None


def test_network_reset_leaves_return_frames_alone():
    frames = [gen.return_frame(0, n, 1500) for n in range(16)]
    at = byte_ns(frames[:4]) + 6_000
    expect = run(case({"gw0": {"frames": [item(f) for f in frames]}}, [reset(at, "net0")]))
    assert not any(f["optional"] for f in expect["ports"]["net0"]["return"])


def test_undecided_frames_hold_fragments_back():
    # Fragments on net0 keep the gateway TX from starting a fragment while
    # they arrive, so a passing fragment leaves late enough for a tx reset
    # well after its ready time to reach it
    frames = []
    for number in range(6):
        dgram = gen.new_datagram(0, 20 + number, 2400)
        frames += dgram.cut([1200])
    screen = model.ScreenModel(case({"net0": {"frames": [item(f) for f in frames]}}, []))
    screen.run()
    fragments = [o for o in screen.outputs if o.path in ("pass", "released")]
    assert fragments
    assert any(o.late_end > o.tx_end + 5_000 for o in fragments)
    assert all(o.late_end >= o.tx_end for o in fragments)


def test_decision_length():
    dgram = gen.new_datagram(0, 30, 1000)
    first, _ = dgram.cut([512])
    assert model.decision_length(first) == len(first)
    assert model.decision_length(gen.sized_ipv4(0, 1, 500)) == 14
    plain = gen.unfragmented_ipv6(0, 2)
    assert model.decision_length(plain) == 21
    # Decided at the byte that names the upper layer, the first of the last header
    short_chain = gen.unfragmented_ipv6(0, 3, headers=[(0, 1200)])
    assert model.decision_length(short_chain) == 55
    long_chain = gen.unfragmented_ipv6(0, 4, headers=[(0, 1200), (60, 8)])
    assert model.decision_length(long_chain) == 1255


def test_port_reset_window_ends_at_the_release():
    # A frame that starts 2 us after the port leaves reset is required
    frames = [gen.sized_ipv4(0, n, 1000) for n in range(4)]
    at = byte_ns(frames) + 1_000
    gap = int((model.PORT_RESET_CLEAR_NS + model.RELEASE_NS + 2_000 + 1_000) / 8)
    late = gen.sized_ipv4(0, 9, 300)
    ports = {"net0": {"frames": [item(f) for f in frames] + [item(late, gap)]}}
    expect = run(case(ports, [reset(at, "net0")]))
    ct = expect["ports"]["gw0"]["ct"]
    assert ct[-1]["hex"] == late.hex() and not ct[-1]["optional"]


def test_reset_access_frame_is_required():
    # The access starts at the release, inside the window, and must still pass
    frames = [gen.sized_ipv4(1, n, 500) for n in range(3)]
    at = byte_ns(frames) + 2_000
    start = byte_ns(frames)
    gap = int((at + model.PORT_RESET_CLEAR_NS - start) / 8)
    access = gen.new_datagram(1, 40, 900).cut([512])
    items = [item(f) for f in frames] + [dict(item(access[0], gap), after_reset="net1"), item(access[1])]
    expect = run(case({"net1": {"frames": items}}, [reset(at, "net1")]))
    passed = expect["ports"]["gw1"]["pass"]
    assert len(passed) == 2 and not any(f["optional"] for f in passed)
    items[-2] = item(access[0], gap)
    expect = run(case({"net1": {"frames": items}}, [reset(at, "net1")]))
    assert expect["ports"]["gw1"]["pass"][0]["optional"]


def test_sram_reset_keeps_fragments_that_end_after_it():
    # Fragments that reach the tracker after the storage reset has started
    # wait for it and meet the empty index, so they are certain
    dgram = gen.new_datagram(2, 41, 900)
    first, second = dgram.cut([512])
    filler = [gen.sized_ipv4(2, n, 1000) for n in range(3)]
    at = byte_ns(filler) + 200
    items = [item(f) for f in filler] + [item(first), item(second)]
    expect = run(case({"net2": {"frames": items}}, [reset(at, "sram")]))
    passed = expect["ports"]["gw2"]["pass"]
    assert len(passed) == 2 and not any(f["optional"] for f in passed)
    assert expect["ports"]["net2"]["counters"]["dgram_complete"] == 1


def test_reads_after_core_and_host_resets():
    for domain in ("core", "host"):
        event = reset(50_000, domain)
        event["read"] = {"address": 0, "words": 6}
        expect = run(case({}, [event]))
        words = expect["reset_reads"][0]["words"]
        assert words == [0x49505346, 0x00020000, 0, 0xFF01, 256, 10]


def test_flushed_count_read_only_after_its_bound():
    frames = []
    for number in range(40):
        frames.append(gen.new_datagram(0, 100 + number, 264 - 20).cut([256])[1])
    at = byte_ns(frames, 340) + 50_000
    ready = at + model.DOMAIN_RESET_NS + model.RELEASE_NS + model.STORAGE_CLEAR_NS
    bound = ready + 40 * model.CORE_CYCLE_NS + model.COUNT_STALE_NS
    events = [reset(at, "sram"),
              {"kind": "counter_read", "at_ns": round(ready) - 5_000, "block": "net0", "name": "dgram_flushed"},
              {"kind": "counter_read", "at_ns": round(bound) + 100, "block": "net0", "name": "dgram_flushed"}]
    # Spaced so that the fragment-rate policer admits every one
    expect = run(case({"net0": {"frames": [item(f, 340) for f in frames]}}, events))
    assert [r["value"] for r in expect["counter_reads"]] == [None, 40]
    assert expect["ports"]["net0"]["counters"]["dgram_flushed"] == 40


def test_return_fifo_overflow_gives_ranges():
    frames = [gen.return_frame(3, n, 64) for n in range(2200)]
    ports = {"gw3": {"ppm": 100, "frames": [item(f, 8) for f in frames]}}
    expect = run(case(ports, [], tail_ns=400_000))
    counters = expect["ports"]["gw3"]["counters"]
    overflow = counters["rx_overflow"]
    assert isinstance(overflow, dict) and overflow["min"] > 0
    assert counters["return_forwarded"]["min"] + overflow["max"] == 2200
    returned = expect["ports"]["net3"]["return"]
    assert not any(f["optional"] for f in returned[:1000])
    assert any(f["optional"] for f in returned[-100:])
