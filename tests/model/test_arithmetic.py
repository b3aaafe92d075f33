# Reference model arithmetic

import os
import sys
import zlib


sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import screen_model as model  # noqa: E402


# CRC and shim

def test_crc_check_value():
    assert zlib.crc32(b"123456789") == 0xCBF43926
    assert model.fcs(b"123456789") == bytes([0x26, 0x39, 0xF4, 0xCB])


def test_fcs_residue():
    frame = bytes(range(60))
    frame += model.fcs(frame)
    assert model.fcs_ok(frame)
    assert zlib.crc32(frame) == 0x2144DF1C
    assert not model.fcs_ok(frame[:-1] + bytes([frame[-1] ^ 1]))


def test_shim_layout():
    assert model.shim_bytes(1, 0, 0, 6, 0x01BB0050) == bytes.fromhex("88b5180601bb0050")
    assert model.shim_bytes(0, 1, 1, 17, 0) == bytes.fromhex("88b5161100000000")
    assert model.shim_bytes(0, 0, 0, 50, 0x12345678)[2] == 0x10


def test_shimmed_frame():
    body = bytes(range(1, 13)) + bytes.fromhex("86dd") + bytes(50)
    frame = body + model.fcs(body)
    out = model.shimmed_frame(frame, 1, 1, 0, 58, 0x80000000)
    assert len(out) == len(frame) + 8
    assert out[:12] == body[:12]
    assert out[12:20] == bytes.fromhex("88b51c3a80000000")
    assert out[20:-4] == body[12:]
    assert model.fcs_ok(out)


# Keyed hash: three results worked through by hand

def test_hash_port_only():
    # K = 0, all key words 0 except the port word 1: h = rotl(1, 7) = 0x80,
    # then 0x80 ^ (0x80 >> 15) = 0x80, 0x80 + rotl(0x80, 11) = 0x40080
    words = [0] * 9 + [1]
    assert model.bank_hash(words, 0) == (0x080, 0x80)


def test_hash_identification():
    # K = 0, identification 0x100: rotl(0x100, 7) = 0x8000, port word 0 gives
    # rotl(0x8000, 7) = 0x400000; 0x400000 ^ 0x80 = 0x400080;
    # rotl(0x400080, 11) = 0x00040002, sum 0x440082: bucket 0x082, tag 0x880
    words = [0] * 8 + [0x100, 0]
    assert model.bank_hash(words, 0) == (0x082, 0x880)


def test_hash_key_added():
    # K = 0x80000000, all words 0: every step is rotl(h, 7) + K. From h = K:
    # rotl(0x80000000, 7) = 0x40, + K = 0x80000040; rotl = 0x2040, + K = 0x80002040;
    # rotl = 0x102040, + K = 0x80102040; rotl = 0x08102040, + K = 0x88102040;
    # rotl = 0x08102044, + K = 0x88102044; rotl = 0x08102244, + K = 0x88102244;
    # rotl = 0x08112244, + K = 0x88112244; rotl = 0x08912244, + K = 0x88912244;
    # rotl = 0x48912244, + K = 0xC8912244; rotl = 0x48912264, + K = 0xC8912264.
    # Mix: 0xC8912264 ^ 0x19122 = 0xC890B346; rotl(0xC890B346, 11) = 0x859A3644;
    # sum 0x4E2AE98A (mod 2^32): bucket bits [10:0] 0x18A, tag bits [28:11] 0x1C55D
    words = [0] * 10
    assert model.bank_hash(words, 0x80000000) == (0x18A, 0x1C55D)


def test_key_words_order():
    source = bytes(range(16))
    destination = bytes(range(16, 32))
    words = model.key_words(source, destination, 0xDEADBEEF, 3)
    assert words[0] == 0x00010203 and words[3] == 0x0C0D0E0F
    assert words[4] == 0x10111213 and words[7] == 0x1C1D1E1F
    assert words[8:] == [0xDEADBEEF, 3]


def test_candidate_slots():
    slots = model.candidate_slots([5, 0x7FF, 0, 1])
    assert slots == [(0 << 12) | (5 << 1), (5 << 1) | 1,
                     (1 << 12) | (0x7FF << 1), (1 << 12) | (0x7FF << 1) | 1,
                     2 << 12, (2 << 12) | 1,
                     (3 << 12) | 2, (3 << 12) | 3]


# Policers

def test_token_bucket_small():
    bucket = model.TokenBucket(100)
    assert bucket.event(0, 40) is True      # fresh: 100 -> 60
    assert bucket.event(0, 40) is True      # 60 -> 20
    assert bucket.event(0, 40) is False     # 20 stays
    assert bucket.event(1, 40) is False     # 20 + 16 = 36 stays
    assert bucket.event(2, 40) is True      # 36 + 16 = 52 -> 12
    assert (bucket.low, bucket.high) == (12, 12)
    assert bucket.event(100, 40) is True    # capped at 100 -> 60
    assert bucket.low == 60


def test_token_bucket_stamp_wrap():
    bucket = model.TokenBucket(10_000)
    assert bucket.event(0xFFFFFFF0, 10_000) is True   # fresh, empties it
    assert bucket.event(0x10, 512) is True             # 0x20 ticks = 512 units
    assert bucket.low == 0
    assert bucket.event(0x10, 1) is False


def test_fragment_policer_defaults():
    # Depth 53,336 holds eight fragments of 6,667; one refills in 417 byte times
    bucket = model.TokenBucket(53_336)
    results = [bucket.event(0, 6_667) for _ in range(9)]
    assert results == [True] * 8 + [False]
    assert bucket.event(416, 6_667) is False           # 8 + 6,656 short of 6,667
    assert bucket.event(417, 6_667) is True            # 6,664 + 16


def test_token_bucket_doubtful_event():
    bucket = model.TokenBucket(100)
    bucket.event(0, 60, doubtful=True)
    assert (bucket.low, bucket.high) == (40, 100)
    assert bucket.event(0, 50) is None
    assert (bucket.low, bucket.high) == (0, 50)


# Egress credit

def test_credit_small():
    credit = model.EgressCredit(100, 50)
    credit.cut_through(0, 10)                          # fresh, then 30 each
    assert (credit.low, credit.high) == ([70, 20], [70, 20])
    assert credit.passing(5, 10) is False              # 75, 25 against 38
    assert credit.passing(20, 10) is True              # 90, 40 -> 52, 2
    assert credit.low == [52, 2]
    assert credit.release(10) is True                  # C1 only: 14
    assert credit.release(10) is False
    assert credit.low == [14, 2]


def test_credit_floor():
    credit = model.EgressCredit(73_728, 4_096)
    for _ in range(2):
        credit.cut_through(0, 1_000_000)
    assert credit.low == [model.CREDIT_FLOOR, model.CREDIT_FLOOR]


def test_credit_line_rate_shim_overhead():
    # 1,514-byte fragments every 1,534 byte times cost 1,542 each, 8 more
    # than they earn: the 321st meets C2 = 1,536 and is the only one refused.
    credit = model.EgressCredit(73_728, 4_096)
    refused = [i for i in range(500) if credit.passing(i * 1_534, 1_514) is False]
    assert refused == [320]


def test_credit_largest_release():
    # One passing fragment and 44 released records of 1,514 bytes on an idle
    # port: 73,728 - 45 * 1,542 = 4,338 remains in C1
    credit = model.EgressCredit(73_728, 4_096)
    assert credit.passing(0, 1_514) is True
    assert all(credit.release(1_514) for _ in range(44))
    assert credit.low[0] == 4_338


def test_credit_lowered_cap():
    # C2 is 4,012 when FAST_CAP drops to 1,000, so the next event caps it at
    # 1,000, below the cost of 1,494; C1 is capped the same way at a release
    credit = model.EgressCredit(73_728, 4_096)
    credit.cut_through(0, 64)
    credit.caps = (73_728, 1_000)
    assert credit.passing(2_500, 1_466) is False
    assert credit.low == [73_728, 1_000]
    credit.caps = (1_000, 1_000)
    assert credit.release(1_466) is False
    assert credit.low == [1_000, 1_000]


def test_register_fields():
    screen = model.ScreenModel({"name": "t", "ports": {}, "events": []})
    writes = {0x0010: 0xFFFF_0100, 0x0018: 0xFF00_1A0B, 0x001C: 0xF000_0063, 0x0020: 0x0001_0050,
              0x0024: 0x8000_0001, 0x0028: 0x8000_0400, 0x002C: 0x0100_0000}
    for address, value in writes.items():
        screen.write_register(address, value)
    assert [screen.registers[a] for a in writes] == [0x100, 0x1A0B, 0xF000_0063, 0x50, 0x8000_0001, 0x400, 0]
    assert (screen.config["credit_cap"], screen.config["fast_cap"]) == (1_024, 0)
    assert screen.ports[0].credit.caps == (1_024, 0)


# Holes

def test_holes_in_order_and_reversed():
    holes = [(0, model.OPEN_END)]
    holes = model.place_fragment(holes, 0, 63, 1)
    assert holes == [(64, model.OPEN_END)]
    holes = model.place_fragment(holes, 128, 130, 0)
    assert holes == [(64, 127)]
    assert model.place_fragment(holes, 64, 127, 1) == []


def test_holes_overlap_and_last():
    holes = [(0, 31), (64, model.OPEN_END)]
    assert model.place_fragment(holes, 30, 40, 1) is None
    assert model.place_fragment(holes, 0, 10, 0) is None
    assert model.place_fragment([(0, 31)], 40, 47, 1) is None
    assert model.place_fragment(holes, 64, 70, 0) == [(0, 31)]


def test_holes_fourth():
    holes = [(0, model.OPEN_END)]
    for first in (32, 96, 160):
        holes = model.place_fragment(holes, first, first + 31, 1)
    assert holes == [(0, 31), (64, 95), (128, 159), (192, model.OPEN_END)]


# Walk, ring and time arithmetic

def test_walk_split_chain():
    # Destination options of 264 bytes, then TCP; the first fragment holds 256 bytes
    chain = bytes([6, 32]) + bytes(262) + bytes.fromhex("01bb0050") + bytes(16)
    assert model.walk_fragment(60, 0, 0, chain[:256], False) == ("paused", 6, 264)
    assert model.walk_fragment(6, 264, 256, chain[256:], True) == ("done", 6, 0x01BB0050)
    assert model.walk_fragment(6, 264, 256, chain[256:264], False) == ("paused", 6, 264)


def test_walk_malformed():
    assert model.walk_fragment(44, 0, 0, bytes(16), False) == ("malformed",)
    assert model.walk_fragment(51, 0, 0, bytes([6, 3]) + bytes(30), False) == ("malformed",)
    assert model.walk_fragment(60, 0, 0, bytes([6, 0]) + bytes(6), True) == ("malformed",)
    assert model.walk_fragment(59, 512, 0, bytes(8), True) == ("done", 59, 0)


def test_record_and_timeout_sizes():
    assert model.record_words(1_518) == 191
    assert model.record_words(89) == 13
    assert [model.timeout_units(t) for t in (1, 10, 25)] == [32, 313, 782]
