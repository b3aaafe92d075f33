# Reference model rules for the interrupt pins and resets timed from a DELETE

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


def case(events, ports=None, registers=(), tail_ns=200_000):
    return {"name": "t", "registers": list(registers), "ports": ports or {}, "events": events, "tail_ns": tail_ns}


def read(at_ns, words=2):
    return {"at_ns": at_ns, "kind": "register_read", "address": 0x4C, "words": words}


def test_status_follows_the_pins_and_enable_masks_the_pin():
    events = [{"at_ns": 10_000, "kind": "phy_int", "input": "gw", "level": 0}, read(20_000),
              {"at_ns": 40_000, "kind": "register_write", "address": 0x50, "value": 0xFFFFFFFE}, read(60_000),
              {"at_ns": 80_000, "kind": "register_write", "address": 0x4C, "value": 3}, read(100_000),
              {"at_ns": 120_000, "kind": "phy_int", "input": "gw", "level": 1}, read(140_000)]
    reads = run(case(events))["register_reads"]
    assert [(r["words"], r["int_n"]) for r in reads] == [([2, 0], 1), ([2, 2], 0), ([2, 2], 0), ([0, 2], 1)]


def test_enable_written_before_traffic_and_cleared_by_a_core_reset():
    events = [{"at_ns": 10_000, "kind": "phy_int", "input": "net", "level": 0},
              {"at_ns": 20_000, "kind": "int_sample"},
              {"at_ns": 50_000, "kind": "reset", "domain": "core"},
              {"at_ns": 51_000, "kind": "int_sample"}, read(60_000)]
    expect = run(case(events, registers=[[0x50, 1]]))
    assert [s["int_n"] for s in expect["int_samples"]] == [0, 1]
    assert expect["register_reads"][0]["words"] == [1, 0]


def test_read_next_to_a_change_is_refused():
    events = [read(20_000), {"at_ns": 23_300, "kind": "phy_int", "input": "net", "level": 0}]
    with pytest.raises(model.Refused):
        run(case(events))


def test_read_that_waits_for_spi_is_refused():
    with pytest.raises(model.Refused):
        run(case([read(20_000), read(25_000)]))


def test_write_to_a_setting_during_traffic_is_refused():
    with pytest.raises(model.Refused):
        run(case([{"at_ns": 10_000, "kind": "register_write", "address": 0x10, "value": 64}]))


def timed_case(size, quiet_us=40):
    dgram = gen.new_datagram(0, 5, size)
    first, second = dgram.cut([296])
    gap = quiet_us * 125
    frames = [{"gap": 12, "hex": first.hex()}, {"gap": gap, "hex": second.hex()}]
    at_ns = 8 * (12 + 8 + len(first) + gap)
    event = {"at_ns": at_ns, "kind": "reset", "domain": "net0", "after_delete_cycles": 0}
    return case([event], {"net0": {"frames": frames}}, registers=[[0x2C, 600]], tail_ns=2_300_000)


def test_aborted_completing_fragment_counts_only_its_delete():
    expect = run(timed_case(1376))
    counters = expect["ports"]["net0"]["counters"]
    assert expect["delete_flushes"] == [{"port": "net0", "aborted": True}]
    assert counters["dgram_complete"] == 1 and counters["drop_egress"] == 0 and counters["frag_passed"] == 1
    assert counters["dgram_flushed"] == 0
    assert len(expect["ports"]["gw0"]["pass"]) == 1


def test_passing_completing_fragment_leaves_whole():
    expect = run(timed_case(480))
    counters = expect["ports"]["net0"]["counters"]
    assert expect["delete_flushes"] == [{"port": "net0", "aborted": False}]
    assert counters["dgram_complete"] == 1 and counters["frag_passed"] == 2
    assert [f["optional"] for f in expect["ports"]["gw0"]["pass"]] == [False, False]


def test_timed_reset_needs_a_quiet_port():
    with pytest.raises(model.Refused):
        run(timed_case(1376, quiet_us=20))



def test_timed_reset_armed_next_to_a_delete_is_refused():
    early = gen.new_datagram(0, 6, 480).cut([296])
    late = gen.new_datagram(0, 7, 480).cut([296])
    frames = [{"gap": 12, "hex": f.hex()} for f in early] + [{"gap": 5_000, "hex": f.hex()} for f in late]
    at_ns = 8 * sum(12 + 8 + len(f) for f in early) + 500
    event = {"at_ns": at_ns, "kind": "reset", "domain": "net0", "after_delete_cycles": 0}
    with pytest.raises(model.Refused, match="completes within"):
        run(case([event], {"net0": {"frames": frames}}))
