# Reference model behaviour on small cases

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


def single_port(frames, name="net0", events=(), registers=(), tail_ns=200_000, ppm=0):
    return {"name": "t", "registers": [list(r) for r in registers],
            "ports": {name: {"ppm": ppm, "frames": frames}},
            "events": list(events), "tail_ns": tail_ns}


def item(frame, gap=12, rx_er=False):
    return {"gap": gap, "hex": frame.hex(), "rx_er": rx_er}


def test_expect_layout():
    expect = run(single_port([item(gen.sized_ipv4(0, 1, 100))]))
    assert sorted(expect["ports"]) == sorted(model.NET_PORTS + model.GW_PORTS)
    for name in model.GW_PORTS:
        assert sorted(expect["ports"][name]) == ["counters", "ct", "pass", "released"]
        assert len(expect["ports"][name]["counters"]) == 10
    for name in model.NET_PORTS:
        assert sorted(expect["ports"][name]) == ["counters", "return"]
        assert len(expect["ports"][name]["counters"]) == 34
    assert len(expect["global"]["counters"]) == 3
    assert expect["ports"]["gw0"]["ct"] == [{"hex": gen.sized_ipv4(0, 1, 100).hex(), "optional": False}]


def test_reversed_datagram_paths():
    dgram = gen.new_datagram(0, 7, 1000)
    first, second = dgram.cut([512])
    expect = run(single_port([item(second), item(first, gap=500)]))
    gw0 = expect["ports"]["gw0"]
    passed = bytes.fromhex(gw0["pass"][0]["hex"])
    released = bytes.fromhex(gw0["released"][0]["hex"])
    assert passed[12:16] == bytes([0x88, 0xB5, 0x18, 6])
    assert released[12:16] == bytes([0x88, 0xB5, 0x16, 6])
    assert passed[16:20] == first[62:66]
    assert released[16:20] == passed[16:20]
    assert released[20:-4] == second[12:-4]
    counters = expect["ports"]["net0"]["counters"]
    assert (counters["frag_held"], counters["frag_released"], counters["frag_passed"]) == (1, 1, 1)
    assert counters["dgram_complete"] == 1 and counters["tx_frames"] == 2


def test_refuses_lookup_at_timeout():
    # TIMEOUT 10 gives thr = 313 units = 10,016 us; arrive 10 us short of it
    dgram = gen.new_datagram(0, 8, 1000)
    first, second = dgram.cut([512])
    gap = int((10_016_000 - 10_000) / 8) - 8 - len(first)
    with pytest.raises(model.Refused, match="time-out"):
        run(single_port([item(second), item(first, gap=gap)]))


def test_late_fragment_is_a_new_datagram():
    dgram = gen.new_datagram(0, 9, 1000)
    first, second = dgram.cut([512])
    gap = int(10_200_000 / 8)
    expect = run(single_port([item(second), item(first, gap=gap)], tail_ns=3_000_000))
    counters = expect["ports"]["net0"]["counters"]
    assert counters["frag_held"] == 1 and counters["frag_released"] == 0
    assert counters["frag_passed"] == 1 and counters["dgram_complete"] == 0
    assert counters["dgram_timeout"] == 1


def test_ring_refuses_young_block():
    case = single_port([], registers=[(0x0014, 25)])
    screen = model.ScreenModel(case)
    for address, value in case["registers"]:
        screen.write_register(address, value)
    port = model.NetPort(0, screen.config)
    words = model.record_words(1_514)
    writes = model.RING_WORDS // words
    assert all(screen.ring_write(port, 1_514, 1_000.0 * i) for i in range(writes))
    head = port.head
    written = port.block_time[0]
    free = screen.config["ring_free_ns"]
    assert free == (782 + 21) * 32_000
    assert not screen.ring_write(port, 1_514, written + free - 100_000)
    with pytest.raises(model.Refused, match="thr \\+ 21"):
        screen.ring_write(port, 1_514, written + free + 10_000)
    assert port.head == head
    assert screen.ring_write(port, 1_514, written + free + 100_000)
    assert port.head == words


def test_clock_stop_marks_cut_frame():
    frames = [item(gen.sized_ipv4(0, n, 1518)) for n in range(20)]
    stop = {"at_ns": 5 * 1538 * 8 + 6_000, "kind": "rx_clock_stop", "port": "net0", "duration_ns": 5_000}
    expect = run(single_port(frames, events=[stop]))
    optional = [f["optional"] for f in expect["ports"]["gw0"]["ct"]]
    assert optional[:4] == [False] * 4
    assert optional[5] is True
    assert optional[-1] is False
    counters = expect["ports"]["net0"]["counters"]
    assert counters["rx_frames"] is None and counters["drop_index_full"] == 0


def test_return_path_order_of_checks():
    assert model.return_check(gen.return_frame(0, 1, 300, gen.ETH_SHIM, bad_fcs=True), True) == "drop_shim_return"
    assert model.return_check(gen.return_frame(0, 1, 300, bad_fcs=True), True) == "rx_fcs_errors"
    assert model.return_check(gen.return_frame(0, 1, 300), True) == "rx_errors"
    assert model.return_check(gen.return_frame(0, 1, 60), False) == "rx_runts"
    assert model.return_check(gen.return_frame(0, 1, 1527), False) == "rx_giants"
    assert model.return_check(gen.return_frame(0, 1, 1526), False) == "return_forwarded"


def test_classify_positions():
    assert model.classify(gen.ethernet(bytes(60), gen.ETH_SHIM, tags=((gen.TAG_S, 1), (gen.TAG_C, 2))),
                          False, 256)["kind"] == "shim"
    three = gen.ethernet(bytes(60), gen.ETH_SHIM, tags=((gen.TAG_S, 1), (gen.TAG_C, 2), (gen.TAG_C, 3)))
    assert model.classify(three, False, 256)["kind"] == "ct"
    job = model.classify(gen.new_datagram(0, 3, 600, tags=((gen.TAG_C, 4),)).cut([256])[0], False, 256)
    assert job["kind"] == "fragment" and job["l3"] == 18 and job["data_pos"] == 66
    assert job["walk"] == ("done", 6, int.from_bytes(job["data"][:4], "big"))


def test_refuses_cut_through_backlog():
    frames = [item(gen.sized_ipv4(0, n, 64), gap=8) for n in range(4_000)]
    with pytest.raises(model.Refused, match="backlog"):
        run(single_port(frames))


def test_refuses_short_tail():
    frames = [item(gen.sized_ipv4(0, 1, 1518))]
    with pytest.raises(model.Refused, match="tail_ns"):
        run(single_port(frames, tail_ns=1_000))


def index_with_candidates(busy, recent=None):
    screen = model.ScreenModel(single_port([]))
    screen.ports = [model.NetPort(p, screen.config) for p in range(4)]
    key = (bytes(16), bytes(range(16)), 42)
    slots = model.candidate_slots([h[0] for h in screen.hashes(0, key)])
    for slot in slots[:busy]:
        other = model.Datagram(1, (bytes(16), bytes(16), slot))
        screen.entries[slot] = model.Entry(slot, 1, 0, 0, 0.0, other, False)
    if recent is not None:
        screen.slot_changes[slots[busy]] = (recent, 1)
    return screen, key, slots


def test_insert_first_free_and_full():
    screen, key, slots = index_with_candidates(5)
    entry = screen.insert(0, key, 1_000.0, 1_000.0, model.Datagram(0, key), False)
    assert entry.slot == slots[5]
    screen, key, slots = index_with_candidates(8)
    assert screen.insert(0, key, 1_000.0, 1_000.0, model.Datagram(0, key), False) is None


def test_insert_race_with_other_port():
    # The last free candidate was released by port 1 only 200 ns before
    screen, key, slots = index_with_candidates(7, recent=800.0)
    with pytest.raises(model.Refused, match="order of index operations"):
        screen.insert(0, key, 1_000.0, 1_000.0, model.Datagram(0, key), False)
    screen, key, slots = index_with_candidates(7, recent=0.0)
    assert screen.insert(0, key, 1_000.0, 1_000.0, model.Datagram(0, key), False).slot == slots[7]


def test_insert_claims_aged_entry():
    screen, key, slots = index_with_candidates(8)
    late = screen.config["free_ns"] + 2 * model.AGE_MARGIN_NS
    entry = screen.insert(0, key, late, late, model.Datagram(0, key), False)
    assert entry.slot == slots[0]
    assert screen.counters["net1"]["dgram_timeout"] == 1


# Egress caps written during traffic

def lowered_cap_case(address, write_ns, read_ns=None):
    """A 64-byte cut-through frame, a cap write of 1,000 at write_ns, a 1,466-byte first fragment at 60 us."""
    first = gen.new_datagram(0, 1, 2 * 1400 - 20).cut([1400])[0]
    assert len(first) == 1466
    events = [{"at_ns": write_ns, "kind": "register_write", "address": address, "value": 1000}]
    if read_ns is not None:
        events.append({"at_ns": read_ns, "kind": "register_read", "address": 0x0028, "words": 2})
    frames = [item(gen.sized_ipv4(0, 1, 64)), item(first, gap=60_000 // 8)]
    return single_port(frames, events=events)


def test_lowered_cap_caps_the_credit_held():
    for address in model.EGRESS_CAPS:
        counters = run(lowered_cap_case(address, 30_000))["ports"]["net0"]["counters"]
        assert (counters["drop_egress"], counters["frag_passed"]) == (1, 0)


def test_cap_written_after_the_fragment_leaves_it_alone():
    counters = run(lowered_cap_case(0x002C, 100_000))["ports"]["net0"]["counters"]
    assert (counters["drop_egress"], counters["frag_passed"]) == (0, 1)


def test_cap_reads_follow_the_writes():
    reads = run(lowered_cap_case(0x002C, 30_000, read_ns=5_000))["register_reads"]
    assert reads[0]["words"] == [73_728, 4_096]
    reads = run(lowered_cap_case(0x002C, 30_000, read_ns=40_000))["register_reads"]
    assert reads[0]["words"] == [73_728, 1_000]


def test_cap_write_near_a_decision_is_refused():
    with pytest.raises(model.Refused, match="egress credit"):
        run(lowered_cap_case(0x002C, 60_000 - model.SPI_WRITE_NS + 10_000))
    with pytest.raises(model.Refused, match="egress credit"):
        run(lowered_cap_case(0x0028, 5_000))
