# Reference model rules around resets

import os
import sys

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
