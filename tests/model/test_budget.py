# Per-source /64 fragment budget in the reference model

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
    return {"gap": gap, "hex": frame.hex()}


def shape(rate, burst, slice_position):
    return (slice_position << 24) | (burst << 16) | rate


def middle_pieces(port, count, first_number=0):
    """Non-first fragments of `count` datagrams from one source /64, 82 bytes each."""
    frames = []
    for n in range(count):
        dgram = gen.new_datagram(port, first_number + n, 400)
        frames.append(dgram.piece(8, 24))
    return frames


def budget_case(frames, registers=(), events=(), tail_ns=300_000):
    return {"name": "t", "registers": [list(r) for r in registers],
            "ports": {"net0": {"frames": frames}}, "events": list(events), "tail_ns": tail_ns}


def counts(expect, *names):
    block = expect["ports"]["net0"]["counters"]
    return tuple(block[name] for name in names)


def prefix_of(port):
    return int.from_bytes(gen.ipv6(port + 1, 0)[:8], "big")


# Hash

def test_hash_by_hand():
    # K = 0, prefix words 0 and 1: the rounds give rotl(1, 7) = 0x80. The
    # three finishing pairs (xor h >> 15, add rotl(h, 11)) give 0x80, 0x40080;
    # 0x40088, 0x20084088; 0x20080098, 0x600CC198. Bucket 0x198.
    assert model.budget_hash(1, 0) == 0x600CC198
    assert model.budget_bucket(1, 0) == 0x198
    # K = 1, prefix 0: the rounds give 0x81 and rotl(0x81, 7) + 1 = 0x4081,
    # then 0x4081, 0x2044881; 0x2044C89, 0x24689499; 0x2468DC48, 0x6B4B1D6B
    assert model.budget_hash(0, 1) == 0x6B4B1D6B
    assert model.budget_bucket(0, 1) == 0x16B


def test_hash_spreads_one_customer():
    # The 256 /64s of one /56 under a fixed key: 1,024 x (1 - (1023/1024)^256)
    # = 227 buckets are expected of a random hash. With one finishing pair,
    # as in the index hash, they fall into about 16.
    key = 0x165667B1
    prefixes = [(0x20010DB8 << 32) | 0x00ABCD00 | n for n in range(256)]
    assert len({model.budget_bucket(p, key) for p in prefixes}) >= 200

    def finished_once(prefix):
        h = key
        for word in (prefix >> 32, prefix & 0xFFFFFFFF):
            h = (model.rotl32(h ^ word, 7) + key) & 0xFFFFFFFF
        h ^= h >> 15
        return ((h + model.rotl32(h, 11)) & 0xFFFFFFFF) % 1024

    assert len({finished_once(p) for p in prefixes}) <= 32


def test_hash_pair_shares_a_bucket_for_every_key():
    # Prefixes that differ in source bits 120 and 95 meet after the second
    # round whatever the key, as the specification states
    victim = 0x20010DB800000001
    other = victim ^ (1 << 56) ^ (1 << 31)
    assert other == 0x21010DB880000001
    for key in (0, 1, 0x165667B1, 0xDEADBEEF, 0xFFFFFFFF):
        assert model.budget_bucket(victim, key) == model.budget_bucket(other, key)


def test_hash_word_order():
    # The high word of the prefix is taken first
    one = model.budget_hash(0x12345678_00000000, 7)
    two = model.budget_hash(0x00000000_12345678, 7)
    assert one != two


# Register rules

def test_shape_fields_and_rules():
    assert model.budget_shape(model.BUDGET_DEFAULT_SHAPE) == (200, 16, 15)
    # 200 / 256 tokens per 2^15 byte times is 200e9 / 2^26 fragments per second
    assert round(200e9 / 2 ** 26, 1) == 2980.2
    assert model.budget_shape(shape(8, 16, 4)) == (8, 16, 4)
    assert model.budget_shape(shape(7, 15, 4)) is None      # burst above twice the rate
    assert model.budget_shape(shape(100, 0, 10)) is None    # no burst
    assert model.budget_shape(shape(100, 64, 10)) is None   # above 63
    assert model.budget_shape(shape(100, 63, 3)) is None    # slice below 4
    assert model.budget_shape(shape(100, 63, 22)) is None   # slice above 21
    assert model.budget_shape(shape(100, 63, 21)) == (100, 63, 21)


def test_refused_shape_write_changes_nothing():
    events = [{"kind": "register_read", "at_ns": 10_000, "address": model.BUDGET_SHAPE}]
    expect = run(budget_case([], registers=[(model.BUDGET_SHAPE, shape(7, 15, 4))], events=events))
    assert expect["register_reads"] == [{"at_ns": 10_000, "address": model.BUDGET_SHAPE,
                                         "words": [model.BUDGET_DEFAULT_SHAPE], "int_n": 1}]


# Refill arithmetic, worked by hand

def test_refill_and_refusal():
    # Rate 50/256 token per tick, burst 16 (4,096 in 1/256 units)
    bucket = model.BudgetBucket(16)
    assert [bucket.event(0, 50, 16) for _ in range(16)] == [True] * 16
    assert (bucket.low, bucket.high) == (0, 0)
    assert bucket.event(0, 50, 16) is False
    # Three ticks give 150, short of one token
    assert bucket.event(3, 50, 16) is False
    assert bucket.low == 150
    # Three more give 300, one token is taken and 44 remain
    assert bucket.event(6, 50, 16) is True
    assert (bucket.low, bucket.high) == (44, 44)
    assert (bucket.count_low, bucket.count_high) == (2, 2)


def test_burst_cap():
    bucket = model.BudgetBucket(16)
    for _ in range(16):
        bucket.event(0, 50, 16)
    # 44 + 994 x 50 is far above 4,096, so the bucket is capped at the burst
    bucket.event(6, 50, 16)
    assert bucket.event(1000, 50, 16) is True
    assert bucket.low == 4096 - 256


def test_refused_count_saturates():
    bucket = model.BudgetBucket(1)
    bucket.event(0, 1, 1)
    for _ in range(1100):
        bucket.event(0, 1, 1)
    assert (bucket.count_low, bucket.count_high) == (511, 511)


def test_ticks_telescope():
    # Updates in between change nothing: ticks 0 -> 5 -> 9 refill as 0 -> 9
    one, two = model.BudgetBucket(4), model.BudgetBucket(4)
    for bucket in (one, two):
        for _ in range(4):
            bucket.event(0, 30, 4)
    two.event(5, 30, 4)
    assert one.event(9, 30, 4) is True and two.event(9, 30, 4) is True
    assert one.low == 9 * 30 - 256
    assert two.low == 150 + 4 * 30 - 256


# Origin of the ticks

def test_ticks_count_from_origin():
    # Slice 13, one token per tick, burst 1. The first fragment's SFD is 100
    # byte times below 3 x 8,192, the second 102 byte times later. From the
    # origin no tick has passed and the second is refused. Sliced from the
    # stamp alone, a tick boundary lies between them and both pass.
    budget = model.PortBudget()
    first, second = 3 * 8192 - 100, 3 * 8192 + 2
    _, one = budget.decide(5, first, 256, 1, 13)
    _, two = budget.decide(5, second, 256, 1, 13)
    assert (one, two) == (True, False)
    assert budget.origins == [first] and not budget.origin_open
    assert (second >> 13) - (first >> 13) == 1
    # One whole tick after the origin refills the token
    _, three = budget.decide(5, first + 8192, 256, 1, 13)
    assert three is True


def test_ticks_count_from_origin_case():
    frames = middle_pieces(0, 3)
    # SFDs at 24,476, 24,578 and 32,768 byte times. From the origin the
    # ticks are 0, 0 and 1, and the second fragment is refused. Sliced from
    # the stamp alone they would be 2, 3 and 4, and all three would pass.
    gaps = [3 * 8192 - 108, 12, 8100]
    items = [item(f, gap=g) for f, g in zip(frames, gaps)]
    registers = [(model.BUDGET_CONTROL, 1), (model.BUDGET_SHAPE, shape(256, 1, 13))]
    case = model.ScreenModel(budget_case(items, registers=registers))
    expect = case.run()
    assert [f.stamp for f in case.port_frames["net0"]] == [24_476, 24_578, 32_768]
    assert counts(expect, "drop_source_budget", "frag_held") == (1, 2)


def test_origin_in_doubt_gives_a_tick_range():
    # The first fragment may be missing, so the origin is its stamp or the
    # next one's, and the elapsed ticks of a later fragment are 0 or 1
    budget = model.PortBudget()
    budget.decide(9, 100, 256, 1, 13, unsure=True)
    assert budget.origin_open
    budget.decide(5, 8200, 256, 1, 13)
    assert budget.origins == [100, 8200] and not budget.origin_open
    _, admit = budget.decide(5, 8292, 256, 1, 13)
    assert admit is None


def test_flush_origin_comes_from_new_fragments():
    # A fragment decided near a port flush is never carried into the new
    # table, so the first fragment after the flush is the origin
    frames = middle_pieces(0, 4)
    items = [item(f, gap=12 if n != 2 else 12_500) for n, f in enumerate(frames)]
    registers = [(model.BUDGET_CONTROL, 1), (model.BUDGET_SHAPE, shape(256, 1, 13))]
    flush = {"kind": "reset", "domain": "net0", "at_ns": 40_000}
    model_run = model.ScreenModel(budget_case(items, registers=registers, events=[flush]))
    expect = model_run.run()
    assert model_run.budgets[0].origins == [model_run.port_frames["net0"][2].stamp]
    assert counts(expect, "drop_source_budget") == (2,)


# Generations and clears in one pass

def key_writes(spacing, count=4, first=20_000):
    return [{"kind": "register_write", "at_ns": first + n * spacing, "address": model.BUDGET_KEY,
             "value": model.BUDGET_DEFAULT_KEY} for n in range(count)]


def stalls(case):
    model_run = model.ScreenModel(case)
    model_run.run()
    return model_run.budget_stalls


def fragment_at(frame, previous_end, end_ns):
    """An item whose frame ends at `end_ns`, after a frame that ended at `previous_end` byte times."""
    gap = int(end_ns / 8) - previous_end - 8 - len(frame)
    return item(frame, gap=gap), previous_end + gap + 8 + len(frame)


def held_case(behind=1, other_port=None, events=None, late_end=51_200):
    # One token per source: the second fragment is refused, and the third,
    # which ends 1.3 us after the fourth of four key writes 7.6 us apart,
    # waits for the refresh pass and then finds the table full
    frames = middle_pieces(0, 3)
    items = [item(frames[0]), item(frames[1])]
    position = sum(12 + 8 + len(f) for f in frames[:2])
    late, position = fragment_at(frames[2], position, late_end)
    items.append(late)
    items += [item(gen.sized_ipv4(0, 1 + n, 1518)) for n in range(behind)]
    registers = [(model.BUDGET_SHAPE, shape(1, 1, 21)), (model.BUDGET_CONTROL, 1)]
    case = budget_case(items, registers=registers, events=key_writes(7_600) if events is None else events)
    if other_port is not None:
        case["ports"]["net1"] = {"frames": [fragment_at(middle_pieces(1, 1)[0], 0, other_port)[0]]}
    return case


def storage_resets():
    return [{"kind": "reset", "domain": "sram", "at_ns": 20_000 + 1_000 * n} for n in range(4)]


def test_fourth_clear_within_a_pass_holds_the_walker():
    # Key writes 7.6 us apart, as close as the testbench's SPI host sends
    # them: the first and the fourth are 22.8 us apart, inside one pass of
    # the refresh and the 1 us either side, so the fourth waits for it
    model_run = model.ScreenModel(held_case())
    expect = model_run.run()
    first = 20_000 + model.SPI_WRITE_NS
    until = first + model.BUDGET_CLEAR_SPAN_NS
    assert model_run.budget_stalls[0] == [(first + 3 * 7_600 - model.BUDGET_DOUBT_NS, until)]
    late = model_run.port_frames["net0"][2]
    assert model_run.walker_holds[0] == [(late.end_ns, until)] and late.held_until == until
    assert counts(expect, "drop_source_budget", "frag_held") == (1, 2)
    behind = [o for o in model_run.outputs if o.path == "ct"]
    assert len(behind) == 1 and behind[0].ready >= until + 1_200
    assert any("waits for a fourth budget clear" in note for note in expect["notes"])

    # Four writes 8.5 us apart, three writes, and a port whose budget is never enabled, wait for nothing
    assert stalls(held_case(events=key_writes(8_500, first=15_000)))[0] == []
    assert stalls(held_case(events=key_writes(7_600, 3)))[0] == []
    disabled = held_case()
    disabled["registers"] = disabled["registers"][:1]
    assert stalls(disabled)[0] == []


def test_held_fragment_refusals():
    # Four storage resets 1 us apart hold a fragment that ends at 26 us for
    # almost 19 us: one 1,518-byte frame behind it fits in the RX FIFO, and
    # the second, which starts 12.3 us later, does not
    run(held_case(behind=1, events=storage_resets(), late_end=26_000))
    with pytest.raises(model.Refused, match="overflow the RX FIFO"):
        run(held_case(behind=2, events=storage_resets(), late_end=26_000))
    # Another port's index operations may come before or after the held one
    with pytest.raises(model.Refused, match="order of index operations"):
        run(held_case(other_port=52_000))
    run(held_case(other_port=60_000))
    # A budget write while the fragment waits may come before or after its decision
    events = storage_resets() + [{"kind": "register_write", "at_ns": 30_000, "address": model.BUDGET_CONTROL,
                                  "value": 0}]
    with pytest.raises(model.Refused, match="budget register write"):
        run(held_case(events=events, late_end=26_000))


def test_fourth_clear_counts_flushes_and_storage_resets():
    frames = middle_pieces(0, 2)
    registers = [(model.BUDGET_CONTROL, 1)]
    events = [{"kind": "reset", "domain": "sram", "at_ns": 20_000},
              {"kind": "register_write", "at_ns": 20_000, "address": model.BUDGET_KEY, "value": 1},
              {"kind": "register_write", "at_ns": 27_600, "address": model.BUDGET_SHAPE,
               "value": shape(200, 16, 14)},
              {"kind": "reset", "domain": "net0", "at_ns": 30_000}]
    assert len(stalls(budget_case([item(f) for f in frames], registers=registers, events=events))[0]) == 1
    # The same on port 1 leaves port 0 with three
    events[2]["address"] = model.BUDGET_SHAPE + 4
    assert stalls(budget_case([item(f) for f in frames], registers=registers, events=events))[0] == []


# Settings in force at the close request

def long_piece(port, number):
    dgram = gen.new_datagram(port, number, 1600)
    return dgram.piece(8, 8 + 1400)


def test_settings_taken_at_the_close_request():
    # Slice 21 and burst 1: the second fragment of the source finds no token.
    # A key write that takes effect while the 1,482-byte second fragment is
    # still arriving clears the table before its close request, so it passes.
    frames = [middle_pieces(0, 1)[0], long_piece(0, 5)]
    items = [item(frames[0]), item(frames[1], gap=5_000)]
    registers = [(model.BUDGET_CONTROL, 1), (model.BUDGET_SHAPE, shape(1, 1, 21))]
    plain = run(budget_case(items, registers=registers))
    assert counts(plain, "drop_source_budget") == (1,)

    case = model.ScreenModel(budget_case(items, registers=registers))
    case.build_timeline()
    second = case.port_frames["net0"][1]
    assert second.end_ns - second.sfd_ns > 11_000
    middle = (second.sfd_ns + second.end_ns) / 2
    write = {"kind": "register_write", "at_ns": middle - model.SPI_WRITE_NS,
             "address": model.BUDGET_KEY, "value": model.BUDGET_DEFAULT_KEY}
    expect = run(budget_case(items, registers=registers, events=[write]))
    assert counts(expect, "drop_source_budget", "frag_held") == (0, 2)

    # An enable that arrives mid-frame decides the fragment as well
    enable = {"kind": "register_write", "at_ns": middle - model.SPI_WRITE_NS,
              "address": model.BUDGET_CONTROL, "value": 1}
    expect = run(budget_case(items, registers=[(model.BUDGET_SHAPE, shape(1, 1, 21))], events=[enable]))
    assert counts(expect, "drop_source_budget", "frag_held") == (0, 2)

    # A write that takes effect between the end and the close request is refused
    write["at_ns"] = second.end_ns + 500 - model.SPI_WRITE_NS
    with pytest.raises(model.Refused):
        run(budget_case(items, registers=registers, events=[write]))


# Wrap of the stored time

def naive_wrap(gaps, rate, burst):
    """Decisions of a bucket whose elapsed time is taken modulo 2^11 with no refresh pass."""
    tokens, decisions = burst * 256, []
    for gap in gaps:
        tokens = min(burst * 256, tokens + (gap % 2048) * rate)
        decisions.append(tokens >= 256)
        if tokens >= 256:
            tokens -= 256
    return decisions


def test_wrap_periodic_sender_by_hand():
    # Rate 1/256 token per tick and burst 2 need 512 ticks to fill. A sender
    # every 2,050 ticks finds a full bucket every time. Modulo the 2,048-tick
    # wrap it would see 2 ticks and lose its third fragment.
    bucket = model.BudgetBucket(2)
    assert [bucket.event(2050 * n, 1, 2) for n in range(6)] == [True] * 6
    assert bucket.low == 256
    assert naive_wrap([0] + [2050] * 5, 1, 2) == [True, True, False, False, False, False]


def test_wrap_periodic_sender_case():
    # Slice 4: a tick is 16 byte times and the wrap 2^15 byte times (262 us).
    # Pairs of fragments every 400 us each find the bucket full.
    frames = middle_pieces(0, 12)
    items = [item(f, gap=50_000 if n % 2 == 0 and n else 12) for n, f in enumerate(frames)]
    registers = [(model.BUDGET_CONTROL, 1), (model.BUDGET_SHAPE, shape(1, 2, 4))]
    expect = run(budget_case(items, registers=registers, tail_ns=500_000))
    assert counts(expect, "fragments", "drop_source_budget", "frag_held") == (12, 0, 12)


# Order against the port's fragment-rate policer

def test_token_taken_when_port_policer_refuses():
    # Burst 2. The port policer holds one fragment (depth = cost) and refills
    # 16 per byte time, 1,632 over the 102 byte times between fragments.
    # 1: budget 2 -> 1, policer admits. 2: budget 1 -> 0, policer refuses.
    # 3: budget empty, refused before the policer.
    frames = middle_pieces(0, 3)
    registers = [(model.BUDGET_CONTROL, 1), (model.BUDGET_SHAPE, shape(2, 2, 13)),
                 (0x0018, 6667), (0x001C, 6667)]
    expect = run(budget_case([item(f) for f in frames], registers=registers))
    assert counts(expect, "drop_source_budget", "drop_rate", "frag_held") == (1, 1, 1)


def test_refused_fragment_does_not_charge_port_policer():
    # Burst 1: fragments 2 and 3 are refused by the budget and never reach the
    # policer, which then still holds a token for fragment 4 of another source
    frames = middle_pieces(0, 3) + middle_pieces(1, 1)
    registers = [(model.BUDGET_CONTROL, 1), (model.BUDGET_SHAPE, shape(2, 1, 13)),
                 (0x0018, 6667), (0x001C, 13334)]
    expect = run(budget_case([item(f) for f in frames], registers=registers))
    assert counts(expect, "drop_source_budget", "drop_rate", "frag_held") == (2, 0, 2)


# Clears

def test_key_write_sets_table_full():
    # Burst 2 and a negligible rate: three fragments lose one. The key write
    # sets the table full, so the next three lose one again, not three.
    first, second = middle_pieces(0, 3), middle_pieces(0, 3, first_number=10)
    items = [item(f) for f in first] + [item(f, gap=12_500 if n == 0 else 12) for n, f in enumerate(second)]
    registers = [(model.BUDGET_CONTROL, 1), (model.BUDGET_SHAPE, shape(2, 2, 13))]
    write = {"kind": "register_write", "at_ns": 40_000, "address": model.BUDGET_KEY,
             "value": model.BUDGET_DEFAULT_KEY}
    assert counts(run(budget_case(items, registers=registers)), "drop_source_budget") == (4,)
    assert counts(run(budget_case(items, registers=registers, events=[write])), "drop_source_budget") == (2,)


def test_port_flush_sets_table_full():
    first, second = middle_pieces(0, 3), middle_pieces(0, 3, first_number=10)
    items = [item(f) for f in first] + [item(f, gap=12_500 if n == 0 else 12) for n, f in enumerate(second)]
    registers = [(model.BUDGET_CONTROL, 1), (model.BUDGET_SHAPE, shape(2, 2, 13))]
    # The reset holds net0 from 67 to 74.6 us, clear of both groups
    flush = {"kind": "reset", "domain": "net0", "at_ns": 60_000}
    expect = run(budget_case(items, registers=registers, events=[flush]))
    assert counts(expect, "drop_source_budget") == (2,)


def test_shape_write_sets_port_table_full():
    first, second = middle_pieces(0, 3), middle_pieces(0, 3, first_number=10)
    items = [item(f) for f in first] + [item(f, gap=12_500 if n == 0 else 12) for n, f in enumerate(second)]
    registers = [(model.BUDGET_CONTROL, 1), (model.BUDGET_SHAPE, shape(2, 2, 13))]
    write = {"kind": "register_write", "at_ns": 40_000, "address": model.BUDGET_SHAPE,
             "value": shape(2, 2, 12)}
    other = {"kind": "register_write", "at_ns": 40_000, "address": model.BUDGET_SHAPE + 4,
             "value": shape(2, 2, 12)}
    assert counts(run(budget_case(items, registers=registers, events=[write])), "drop_source_budget") == (2,)
    assert counts(run(budget_case(items, registers=registers, events=[other])), "drop_source_budget") == (4,)


def test_write_racing_a_fragment_is_refused():
    frames = middle_pieces(0, 3)
    registers = [(model.BUDGET_CONTROL, 1)]
    # The third fragment ends at 2,448 ns; the write acts 7.1 us after at_ns
    write = {"kind": "register_write", "at_ns": 2_448 - model.SPI_WRITE_NS + 500,
             "address": model.BUDGET_KEY, "value": 1}
    with pytest.raises(model.Refused):
        run(budget_case([item(f) for f in frames], registers=registers, events=[write]))
    write["at_ns"] = 100_000
    run(budget_case([item(f) for f in frames], registers=registers, events=[write]))


def test_register_write_outside_budget_and_interrupts_is_refused():
    write = {"kind": "register_write", "at_ns": 1_000, "address": 0x0018, "value": 1}
    with pytest.raises(model.Refused):
        run(budget_case([], events=[write]))


def test_core_reset_forbids_budget_writes_only():
    reset = {"kind": "reset", "domain": "core", "at_ns": 50_000}
    enable = {"kind": "register_write", "at_ns": 10_000, "address": 0x0050, "value": 1}
    run(budget_case([], events=[enable, reset]))
    key = {"kind": "register_write", "at_ns": 10_000, "address": model.BUDGET_KEY, "value": 1}
    with pytest.raises(model.CaseError):
        run(budget_case([], events=[key, reset]))


# Host reads

def test_host_reads_of_count_and_prefix():
    frames = middle_pieces(0, 5)
    registers = [(model.BUDGET_CONTROL, 1), (model.BUDGET_SHAPE, shape(2, 2, 13))]
    bucket = model.budget_bucket(prefix_of(0), model.BUDGET_DEFAULT_KEY)
    events = [
        {"kind": "register_write", "at_ns": 20_000, "address": model.BUDGET_SELECT, "value": bucket},
        {"kind": "register_read", "at_ns": 40_000, "address": model.BUDGET_COUNT},
        {"kind": "register_read", "at_ns": 50_000, "address": model.LAST_REFUSED},
        {"kind": "register_read", "at_ns": 60_000, "address": model.LAST_REFUSED + 4},
        {"kind": "register_read", "at_ns": 70_000, "address": model.LAST_REFUSED + 8},
        # One transfer of both halves, then VERSION and the block's end
        {"kind": "register_read", "at_ns": 80_000, "address": model.LAST_REFUSED, "words": 2},
        {"kind": "register_read", "at_ns": 100_000, "address": 0x0004},
        {"kind": "register_read", "at_ns": 110_000, "address": model.LAST_REFUSED + 24, "words": 3},
    ]
    expect = run(budget_case([item(f) for f in frames], registers=registers, events=events))
    assert counts(expect, "drop_source_budget") == (3,)
    assert [r["words"] for r in expect["register_reads"]] == [[3], [0x20010DB8], [0x00000001], [0],
                                                              [0x20010DB8, 0x00000001], [0x00020000],
                                                              [0, 0, 0]]


def test_host_read_meeting_a_refusal_is_not_compared():
    frames = middle_pieces(0, 5)
    bucket = model.budget_bucket(prefix_of(0), model.BUDGET_DEFAULT_KEY)
    registers = [(model.BUDGET_CONTROL, 1), (model.BUDGET_SHAPE, shape(2, 2, 13)),
                 (model.BUDGET_SELECT, bucket)]
    # The fifth fragment ends at 4,080 ns and is decided by 6,080 ns
    for address in (model.BUDGET_COUNT, model.LAST_REFUSED):
        events = [{"kind": "register_read", "at_ns": 4_000 - model.REGISTER_FETCH_NS, "address": address}]
        expect = run(budget_case([item(f) for f in frames], registers=registers, events=events))
        assert expect["register_reads"][0]["words"] == [None]
    # The second word of one transfer is fetched 4 us later, past the refusal
    events = [{"kind": "register_read", "at_ns": 4_000 - model.REGISTER_FETCH_NS - 4_000,
               "address": model.BUDGET_SELECT, "words": 2}]
    expect = run(budget_case([item(f) for f in frames], registers=registers, events=events))
    assert expect["register_reads"][0]["words"] == [bucket, None]


# Disabled budget

def test_disabled_budget_leaves_release_1_0():
    dgram = gen.new_datagram(0, 7, 1000)
    frames = middle_pieces(0, 20) + dgram.cut([512])
    items = [item(f) for f in frames]
    plain = run(budget_case(items))
    configured = run(budget_case(items, registers=[(model.BUDGET_SHAPE, shape(1, 1, 4)),
                                                   (model.BUDGET_KEY, 0)]))
    assert plain == configured
    assert counts(plain, "drop_source_budget") == (0,)
    assert sum(counts(plain, "drop_rate", "frag_held", "frag_passed")) == 22


def test_fragment_decided_at_a_storage_reset_is_in_doubt():
    # Burst 2: the third fragment is refused by the old table but admitted by
    # the cleared one, because the storage reset clears the table within the
    # time its walker may take to decide it
    frames = middle_pieces(0, 3)
    registers = [(model.BUDGET_CONTROL, 1), (model.BUDGET_SHAPE, shape(2, 2, 13))]
    reset = {"kind": "reset", "domain": "sram", "at_ns": 2_000}
    expect = run(budget_case([item(f) for f in frames], registers=registers, events=[reset]))
    assert counts(expect, "drop_source_budget") == (None,)
    far = {"kind": "reset", "domain": "sram", "at_ns": 200_000}
    expect = run(budget_case([item(f) for f in frames], registers=registers, events=[far]))
    assert counts(expect, "drop_source_budget") == (1,)
