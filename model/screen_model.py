# Fragment screen reference model

import bisect
import zlib

BYTE_NS = 8.0
GTIME_NS = 32_000
AGE_MARGIN_NS = 50_000
SWEEP_NS = 2_100_000
NEAR_OP_NS = 500

# Reset windows
# The testbench holds a core, sram, tx or host reset for DOMAIN_RESET_NS from
# at_ns. A port reset is a CONTROL write of seven SPI bytes at 8 MHz starting at
# at_ns, which takes effect with its last data byte, and a second write that
# clears the bit. A domain leaves reset a few cycles after its request ends,
# once its FIFO peers acknowledge, well within RELEASE_NS. A stopped receive
# clock is seen by the watchdog after 1 us and keeps its domain in reset until
# it has run again for 1 us.
DOMAIN_RESET_NS = 2_000
PORT_RESET_SET_NS = 7_000
PORT_RESET_CLEAR_NS = 14_600
RELEASE_NS = 1_000
STOP_WATCHDOG_NS = 1_000
STOP_AFTER_NS = STOP_WATCHDOG_NS + RELEASE_NS
# A frame that ended up to RX_PIPE_NS before a reset can still be in the RX
# FIFO or the walker, which keep up with the line at one word per core cycle.
RX_PIPE_NS = 2_000
# A fragment that ended up to FLUSH_QUEUE_NS before a reset can still wait for
# its tracker: the policer lets eight through in a burst, and a job with a
# resume walk takes a tracker up to about 300 cycles, so 30 us covers them.
FLUSH_QUEUE_NS = 30_000
# A storage reset clears the index in 2,048 cycles once the reset has ended.
STORAGE_CLEAR_NS = 2_048 * 1e9 / 90e6
# Each flush moves the port's epoch to the next of 16 values, and a value stays
# retired until a sweep pass has started and ended after the move that left it.
# A pass takes at most about 190 us, so the sixteenth flush within two passes
# of the first, or three where a dropped sweep write costs one more, can find
# its value retired, and the port's fragments are then refused for a time that
# the model cannot know.
EPOCH_VALUES = 16
EPOCH_SPAN_NS = 600_000
CORE_CYCLE_NS = 1e9 / 90e6
# A network frame meets the egress credit within CREDIT_LAG_NS of its end,
# after the receive pipeline and the jobs queued ahead of it. The records that
# a fragment releases are charged once their headers have been read, at most
# 64 SRAM reads of up to 80 cycles under load, so within RELEASE_LAG_NS more.
CREDIT_LAG_NS = RX_PIPE_NS + FLUSH_QUEUE_NS
RELEASE_LAG_NS = 64 * 80 * CORE_CYCLE_NS
# A count reaches the counter memory within 2 us of its event.
COUNT_STALE_NS = 2_000
# SPI host of the testbench: 8 MHz, 100 ns from CS_n low to the first edge
SPI_SETUP_NS = 100
SPI_BIT_NS = 125
HOLD_DELAY_NS = 300
TX_SLACK_NS = {"ct": 14_000, "return": 2_000, "pass": 40_000, "released": 40_000}
READ_WINDOW_NS = 2_000_000
CT_FIFO_LIMIT = 12_000
# A write over SPI takes effect with its fourth data byte, 56 bits after CS_n
# falls. A read fetches its first word after the three header bytes and each
# further word 32 bits later.
SPI_WRITE_NS = SPI_SETUP_NS + 56 * SPI_BIT_NS
REGISTER_FETCH_NS = SPI_SETUP_NS + 24 * SPI_BIT_NS
# The interrupt inputs and IRQ_ENABLE reach host_int_n and IRQ_STATUS through
# a two-flop synchronizer and a register, a few core cycles. A read or a pin
# sample this close to a change is refused.
IRQ_MARGIN_NS = 500
IRQ_STATUS = 0x004C
IRQ_ENABLE = 0x0050
# A port reset timed from a DELETE starts while the completing fragment's job
# runs, which is within DELETE_JOB_NS of the fragment's end on a quiet port
DELETE_JOB_NS = 2_000

# Return FIFO of a gateway port: 1,024 words written as a frame arrives and
# committed at its end. The network transmitter reads through an eight-word
# credit link, so it holds up to RETURN_AHEAD words more than it has sent. A
# word is refused when the writer sees 1,023 or more words used. The model's
# occupancy is good to RETURN_DOUBT words (pointer synchronizers, link and
# transmitter latency); a frame that comes closer than that to the limit may
# or may not be dropped.
RETURN_WORDS = 1_024
RETURN_AHEAD = 10
RETURN_DOUBT = 12
TX_WORD_NS = 32.0

STAMP_MOD = 1 << 32
CREDIT_FLOOR = -1_048_576
RING_WORDS = 98_304
RING_BLOCK_WORDS = 512
RING_BLOCKS = RING_WORDS // RING_BLOCK_WORDS
MAX_RECORDS = 64
MAX_HOLES = 3
OPEN_END = 8191

EXTENSION_HEADERS = (0, 43, 60, 51, 135, 139, 140)
FRAGMENT_HEADER = 44
NO_NEXT_HEADER = 59
AUTH_HEADER = 51
TAG_TYPES = (0x8100, 0x88A8)
SHIM_TYPE = 0x88B5
IPV6_TYPE = 0x86DD

NET_COUNTERS = (
    "rx_frames", "rx_fcs_errors", "rx_errors", "rx_runts", "rx_giants",
    "ct_frames", "fragments", "drop_shim", "drop_malformed",
    "drop_bad_fragment", "drop_atomic", "drop_small_first", "drop_rate",
    "drop_buffer_full", "drop_index_full", "drop_overlap", "drop_holes",
    "drop_span", "drop_records", "drop_held_rate", "drop_poisoned",
    "drop_egress", "drop_ring", "frag_passed", "frag_held",
    "frag_released", "dgram_complete", "dgram_timeout", "dgram_flushed",
    "tx_frames", "tx_underruns", "rx_overflow", "frag_rewound",
    "drop_source_budget")
GW_COUNTERS = (
    "rx_frames", "rx_fcs_errors", "rx_errors", "rx_runts", "rx_giants",
    "return_forwarded", "drop_shim_return", "tx_frames", "tx_underruns",
    "rx_overflow")
GLOBAL_COUNTERS = ("sram_corrected", "sram_uncorrectable", "charge_overflow")

TRACKER_COUNTERS = (
    "drop_index_full", "drop_overlap", "drop_holes", "drop_span",
    "drop_records", "drop_held_rate", "drop_poisoned", "drop_egress",
    "drop_ring", "drop_malformed", "frag_passed", "frag_held",
    "frag_released", "dgram_complete", "tx_frames", "tx_underruns")
CUT_FRAME_COUNTERS = (
    "rx_frames", "rx_fcs_errors", "rx_errors", "rx_runts", "rx_giants",
    "ct_frames", "fragments", "drop_malformed", "drop_bad_fragment",
    "rx_overflow", "tx_frames", "tx_underruns")

# Per-source /64 fragment budget
BUDGET_CONTROL = 0x0100
BUDGET_KEY = 0x0104
BUDGET_SELECT = 0x0108
BUDGET_COUNT = 0x010C
BUDGET_SHAPE = 0x0110
LAST_REFUSED = 0x0120
BUDGET_BUCKETS = 1024
BUDGET_ONE = 256
BUDGET_COUNT_MAX = 63
BUDGET_BURST_MAX = 63
BUDGET_SLICE_MIN = 4
BUDGET_SLICE_MAX = 21
BUDGET_DEFAULT_SHAPE = (15 << 24) | (16 << 16) | 200
BUDGET_DEFAULT_KEY = 0x165667B1
BUDGET_WRITABLE = (BUDGET_CONTROL, BUDGET_KEY, BUDGET_SELECT) + tuple(BUDGET_SHAPE + 4 * p for p in range(4))
# A fragment is decided by its walker within RX_PIPE_NS of its end. A clear,
# a register write and a register read act within BUDGET_DOUBT_NS of the time
# the model gives them, which covers the SPI sampling and the synchronizers.
BUDGET_DOUBT_NS = 1_000
# A generation comes back 32 flips after it was left, and the refresh pass
# sweeps the older generations within 2,048 core cycles of a flip. The device
# cannot clear a port that often (specification, Clears); stimulus that does
# is refused.
BUDGET_GENERATIONS = 32
BUDGET_PASS_NS = 2_048 * 1e9 / 90e6

REGISTER_DEFAULTS = {
    0x0010: 256, 0x0014: 10, 0x0018: 6667, 0x001C: 53336,
    0x0020: 80, 0x0024: 655360, 0x0028: 73728, 0x002C: 4096,
    0x0030: 0x9E3779B9, 0x0034: 0x7F4A7C15, 0x0038: 0x85EBCA6B,
    0x003C: 0xC2B2AE35,
    BUDGET_CONTROL: 0, BUDGET_KEY: BUDGET_DEFAULT_KEY, BUDGET_SELECT: 0,
    BUDGET_SHAPE: BUDGET_DEFAULT_SHAPE, BUDGET_SHAPE + 4: BUDGET_DEFAULT_SHAPE,
    BUDGET_SHAPE + 8: BUDGET_DEFAULT_SHAPE, BUDGET_SHAPE + 12: BUDGET_DEFAULT_SHAPE,
}
CREDIT_CAP = 0x0028
FAST_CAP = 0x002C
# Registers narrower than 32 bits keep only their field
REGISTER_MASKS = {0x0010: 0xFFFF, 0x0018: 0xFFFFFF, 0x0020: 0xFFFF, CREDIT_CAP: 0xFFFFFF, FAST_CAP: 0xFFFFFF}
REGISTER_NAMES = {
    "min_first": 0x0010, "timeout": 0x0014, "frag_cost": 0x0018,
    "frag_depth": 0x001C, "held_cost": 0x0020, "held_depth": 0x0024,
    "credit_cap": 0x0028, "fast_cap": 0x002C,
}
CONTROL = 0x0008
VERSION_VALUE = 0x00020000

NET_PORTS = tuple(f"net{p}" for p in range(4))
GW_PORTS = tuple(f"gw{p}" for p in range(4))
DOMAINS = ("core", "sram", "tx", "host") + NET_PORTS + GW_PORTS


class Refused(Exception):
    """The case puts a decision on a timing the model cannot know."""


class CaseError(Exception):
    """The case file breaks the case format."""


# Arithmetic

def rotl32(value, amount):
    value &= 0xFFFFFFFF
    return ((value << amount) | (value >> (32 - amount))) & 0xFFFFFFFF


def key_words(source, destination, ident, port):
    words = []
    for address in (source, destination):
        for i in range(4):
            words.append(int.from_bytes(address[4 * i:4 * i + 4], "big"))
    words.append(ident & 0xFFFFFFFF)
    words.append(port & 3)
    return words


def bank_hash(words, key):
    h = key & 0xFFFFFFFF
    for word in words:
        h = (rotl32(h ^ word, 7) + key) & 0xFFFFFFFF
    h ^= h >> 15
    h = (h + rotl32(h, 11)) & 0xFFFFFFFF
    return h & 0x7FF, (h >> 11) & 0x3FFFF


def candidate_slots(buckets):
    slots = []
    for i in range(8):
        bank = i >> 1
        slots.append((bank << 12) | (buckets[bank] << 1) | (i & 1))
    return slots


def fcs(data):
    return zlib.crc32(data).to_bytes(4, "little")


def fcs_ok(frame):
    return len(frame) >= 4 and fcs(frame[:-4]) == frame[-4:]


def shim_bytes(first, last, released, proto, ulp):
    flags = 0x10 | (first << 3) | (last << 2) | (released << 1)
    return bytes([0x88, 0xB5, flags, proto & 0xFF]) + (ulp & 0xFFFFFFFF).to_bytes(4, "big")


def shimmed_frame(frame, first, last, released, proto, ulp):
    body = frame[:-4]
    out = body[:12] + shim_bytes(first, last, released, proto, ulp) + body[12:]
    return out + fcs(out)


def record_words(length):
    return 1 + (length + 2 + 7) // 8


def timeout_units(timeout_ms):
    return (timeout_ms * 125 + 3) // 4


# Token bucket and egress credit, kept as intervals so that an event
# that may or may not have happened widens the state instead of guessing.

class TokenBucket:
    def __init__(self, depth):
        self.depth = depth
        self.low = self.high = depth
        self.fresh = True
        self.stamp = 0

    def event(self, stamp, cost, doubtful=False):
        if self.fresh:
            self.low = self.high = self.depth
            self.fresh = False
        else:
            grow = 16 * ((stamp - self.stamp) % STAMP_MOD)
            self.low = min(self.depth, self.low + grow)
            self.high = min(self.depth, self.high + grow)
        self.stamp = stamp
        low, high = self.low, self.high
        if low >= cost:
            admit, new_low, new_high = True, low - cost, high - cost
        elif high < cost:
            admit, new_low, new_high = False, low, high
        else:
            admit, new_low, new_high = None, min(low, 0), max(cost - 1, high - cost)
        if doubtful:
            new_low, new_high = min(new_low, low), max(new_high, high)
        self.low, self.high = new_low, new_high
        return admit


class EgressCredit:
    def __init__(self, cap, fast_cap):
        self.caps = (cap, fast_cap)
        self.low = [cap, fast_cap]
        self.high = [cap, fast_cap]
        self.fresh = True
        self.stamp = 0

    def advance(self, stamp):
        if self.fresh:
            self.low = list(self.caps)
            self.high = list(self.caps)
            self.fresh = False
        else:
            grow = (stamp - self.stamp) % STAMP_MOD
            for i in range(2):
                self.low[i] = min(self.caps[i], self.low[i] + grow)
                self.high[i] = min(self.caps[i], self.high[i] + grow)
        self.stamp = stamp

    def _spend(self, which, cost, outcome, doubtful):
        for i in which:
            low, high = self.low[i], self.high[i]
            if outcome is True:
                new_low, new_high = low - cost, high - cost
            elif outcome is False:
                new_low, new_high = low, high
            else:
                new_low, new_high = low - cost, high
            if doubtful:
                new_low, new_high = min(new_low, low), max(new_high, high)
            self.low[i] = max(CREDIT_FLOOR, new_low)
            self.high[i] = max(CREDIT_FLOOR, new_high)

    def _decide(self, which, cost):
        if all(self.low[i] >= cost for i in which):
            return True
        if any(self.high[i] < cost for i in which):
            return False
        return None

    def cut_through(self, stamp, length, doubtful=False):
        self.advance(stamp)
        self._spend((0, 1), length + 20, True, doubtful)

    def passing(self, stamp, length, doubtful=False):
        self.advance(stamp)
        cost = length + 28
        outcome = self._decide((0, 1), cost)
        self._spend((0, 1), cost, outcome, doubtful)
        return outcome

    def release(self, length, doubtful=False):
        self.low[0] = min(self.caps[0], self.low[0])
        self.high[0] = min(self.caps[0], self.high[0])
        cost = length + 28
        outcome = self._decide((0,), cost)
        self._spend((0,), cost, outcome, doubtful)
        return outcome


# Per-source budget arithmetic

def budget_hash(prefix, key):
    """Keyed hash of a source /64, one lane of the index hash."""
    h = key & 0xFFFFFFFF
    for word in (prefix >> 32, prefix & 0xFFFFFFFF):
        h = (rotl32(h ^ word, 7) + key) & 0xFFFFFFFF
    # Finish three times; once, as in the index hash, leaves the bucket bits
    # all but blind to bits 3 to 7 of the last word
    for _ in range(3):
        h ^= h >> 15
        h = (h + rotl32(h, 11)) & 0xFFFFFFFF
    return h


def budget_bucket(prefix, key):
    return budget_hash(prefix, key) % BUDGET_BUCKETS


def budget_address(address):
    return BUDGET_CONTROL <= address < LAST_REFUSED + 32


def word_fetch_ns(at_ns, k):
    return at_ns + REGISTER_FETCH_NS + 32 * k * SPI_BIT_NS


def budget_shape(value):
    """(rate, burst, slice) of a BUDGET_SHAPE word, or None if a write of it is refused."""
    rate = value & 0xFFFF
    burst = (value >> 16) & 0xFF
    shift = (value >> 24) & 0x1F
    if not 1 <= burst <= min(BUDGET_BURST_MAX, 2 * rate):
        return None
    if not BUDGET_SLICE_MIN <= shift <= BUDGET_SLICE_MAX:
        return None
    return rate, burst, shift


def budget_refill(tokens, elapsed_ticks, rate, burst):
    return min(burst * BUDGET_ONE, tokens + elapsed_ticks * rate)


class BudgetBucket:
    """One bucket, its tokens in 1/256 kept as an interval like TokenBucket.

    The tick of the last update is the true one. The design keeps it modulo
    2^11 and its refresh pass sets a bucket full once it is half a wrap old,
    which by the burst rule it would be anyway, so the true tick gives the
    same decisions.
    """

    def __init__(self, burst):
        self.low = self.high = burst * BUDGET_ONE
        self.tick = None
        self.stamp = None
        self.count_low = self.count_high = 0
        self.refused_end = None

    def event(self, tick, rate, burst, doubtful=False):
        elapsed = 0 if self.tick is None else tick - self.tick
        self.tick = tick
        return self.take(elapsed, elapsed, rate, burst, doubtful)

    def take(self, elapsed_low, elapsed_high, rate, burst, doubtful=False):
        low = budget_refill(self.low, elapsed_low, rate, burst)
        high = budget_refill(self.high, elapsed_high, rate, burst)
        if low >= BUDGET_ONE:
            admit, new_low, new_high = True, low - BUDGET_ONE, high - BUDGET_ONE
        elif high < BUDGET_ONE:
            admit, new_low, new_high = False, low, high
        else:
            admit, new_low, new_high = None, min(low, 0), max(BUDGET_ONE - 1, high - BUDGET_ONE)
        if doubtful:
            new_low, new_high = min(new_low, low), max(new_high, high)
        self.low, self.high = new_low, new_high
        if admit is False and not doubtful:
            self.count_low = min(BUDGET_COUNT_MAX, self.count_low + 1)
        if admit is not True:
            self.count_high = min(BUDGET_COUNT_MAX, self.count_high + 1)
        return admit


class PortBudget:
    """The table of one port and its origin, the SFD stamp of the first
    fragment decided after the last clear. Ticks are sliced from stamp minus
    origin. Where that first fragment is in doubt, every stamp that may be
    the origin is kept, and elapsed ticks become a range over them."""

    def __init__(self):
        self.clear()
        self.last_refused = 0
        self.refused_end = None

    def clear(self):
        self.buckets = {}
        self.pending = []
        self.origins = []
        self.origin_open = True

    def bucket(self, number, burst):
        if number not in self.buckets:
            self.buckets[number] = BudgetBucket(burst)
        return self.buckets[number]

    def decide(self, number, stamp, rate, burst, shift, unsure=False):
        # Take this fragment as a possible origin while the origin is open
        if self.origin_open:
            self.origins.append(stamp)
            self.origin_open = unsure
        bucket = self.bucket(number, burst)
        if bucket.stamp is None:
            spread = [0]
        else:
            origins = [o for o in self.origins if o <= bucket.stamp] or self.origins
            spread = [((stamp - o) >> shift) - ((bucket.stamp - o) >> shift) for o in origins]
        bucket.stamp = stamp
        return bucket, bucket.take(min(spread), max(spread), rate, burst, unsure)


# Header-chain walk

def walk_fragment(next_header, position, start, data, last):
    """Walk one fragment's data from byte `position` of the fragmentable part.

    Returns ("done", proto, ulp), ("malformed",) or ("paused", nh, position).
    """
    end = start + len(data)
    while True:
        if next_header == NO_NEXT_HEADER:
            return ("done", NO_NEXT_HEADER, 0)
        if next_header == FRAGMENT_HEADER:
            return ("malformed",)
        need = 2 if next_header in EXTENSION_HEADERS else 4
        if position + need > end:
            if position >= end and not last:
                return ("paused", next_header, position)
            return ("malformed",)
        here = position - start
        if next_header not in EXTENSION_HEADERS:
            return ("done", next_header, int.from_bytes(data[here:here + 4], "big"))
        if next_header == AUTH_HEADER:
            length = (data[here + 1] + 2) * 4
            if length % 8:
                return ("malformed",)
        else:
            length = (data[here + 1] + 1) * 8
        next_header = data[here]
        position += length


def classify(frame, truncated, min_first):
    """Walker decisions 1 to 4 and the field tests of 5a to 5c."""
    length = len(frame)
    if length < 64:
        return {"kind": "runt"}
    position = 12
    ethertype = int.from_bytes(frame[12:14], "big")
    for _ in range(2):
        if ethertype == SHIM_TYPE:
            return {"kind": "shim"}
        if ethertype not in TAG_TYPES:
            break
        position += 4
        ethertype = int.from_bytes(frame[position:position + 2], "big")
    if ethertype == SHIM_TYPE:
        return {"kind": "shim"}
    if ethertype != IPV6_TYPE:
        return {"kind": "ct"}

    l3 = position + 2
    frame_end = length - 4
    payload_length = int.from_bytes(frame[l3 + 4:l3 + 6], "big")
    raw_end = l3 + 40 + payload_length
    packet_end = min(raw_end, frame_end)
    next_header = frame[l3 + 6]
    position = l3 + 40
    while True:
        if next_header == FRAGMENT_HEADER:
            if position + 8 > packet_end:
                return {"kind": "malformed"}
            break
        if next_header not in EXTENSION_HEADERS:
            return {"kind": "ct"}
        if position + 2 > packet_end:
            return {"kind": "malformed"}
        if next_header == AUTH_HEADER:
            header_length = (frame[position + 1] + 2) * 4
            if header_length % 8:
                return {"kind": "malformed"}
        else:
            header_length = (frame[position + 1] + 1) * 8
        next_header = frame[position]
        position += header_length

    field = int.from_bytes(frame[position + 2:position + 4], "big")
    job = {
        "kind": "fragment",
        "l3": l3,
        "nh": frame[position],
        "offset": field >> 3,
        "more": field & 1,
        "ident": int.from_bytes(frame[position + 4:position + 8], "big"),
        "data_pos": position + 8,
        "payload_length": payload_length,
        "source": bytes(frame[l3 + 8:l3 + 24]),
        "destination": bytes(frame[l3 + 24:l3 + 40]),
    }
    data_len = raw_end - job["data_pos"]
    job["data_len"] = data_len
    bad = (raw_end > frame_end or data_len <= 0
           or (job["more"] and data_len % 8)
           or job["offset"] * 8 + data_len > 65535)
    if bad:
        job["test"] = "bad"
    elif job["offset"] == 0 and not job["more"]:
        job["test"] = "atomic"
    elif job["offset"] == 0 and payload_length < min_first:
        job["test"] = "small_first"
    else:
        job["test"] = "ok"
        job["data"] = bytes(frame[job["data_pos"]:raw_end])
        if job["offset"] == 0:
            job["walk"] = walk_fragment(job["nh"], 0, 0, job["data"], False)
    job["fcs_bad"] = False
    return job


def return_check(frame, rx_er):
    """Return-path checks in their listed order; the first match is the reason."""
    length = len(frame)
    if length >= 14:
        position = 12
        ethertype = int.from_bytes(frame[12:14], "big")
        for _ in range(2):
            if ethertype == SHIM_TYPE or ethertype not in TAG_TYPES:
                break
            position += 4
            if position + 2 > length:
                break
            ethertype = int.from_bytes(frame[position:position + 2], "big")
        if ethertype == SHIM_TYPE:
            return "drop_shim_return"
    if not fcs_ok(frame):
        return "rx_fcs_errors"
    if rx_er:
        return "rx_errors"
    if length < 64:
        return "rx_runts"
    if length > 1526:
        return "rx_giants"
    return "return_forwarded"


# Hole list

def place_fragment(holes, first, last, more):
    """Returns the new hole list, or None for an overlap."""
    for index, (start, end) in enumerate(holes):
        if start <= first and last <= end:
            if not more and end != OPEN_END:
                return None
            new = holes[:index]
            if first > start:
                new.append((start, first - 1))
            if last < end and (more or end != OPEN_END):
                new.append((last + 1, end))
            return new + holes[index + 1:]
    return None


# State of one datagram, one index entry and one port

class Record:
    def __init__(self, frame, offset, data, more):
        self.frame = frame
        self.offset = offset
        self.data = data
        self.more = more


class Datagram:
    def __init__(self, port, key):
        self.port = port
        self.key = key
        self.holes = [(0, OPEN_END)]
        self.walk = ("none",)
        self.records = []
        self.poisoned = False
        self.doubt = None
        self.entry = None


class Entry:
    def __init__(self, slot, port, epoch, tag, ctime, datagram, fuzzy):
        self.slot = slot
        self.port = port
        self.epoch = epoch
        self.tag = tag
        self.ctime = ctime
        self.datagram = datagram
        self.fuzzy = fuzzy
        self.flush_time = None


class NetPort:
    def __init__(self, number, registers):
        self.number = number
        self.epoch = 0
        self.fresh(registers)
        self.ring_reset()
        self.tainted = {}

    def ring_reset(self):
        self.head = 0
        self.head_block = None
        self.block_time = [None] * RING_BLOCKS

    def fresh(self, registers):
        self.frag_bucket = TokenBucket(registers["frag_depth"])
        self.held_bucket = TokenBucket(registers["held_depth"])
        self.credit = EgressCredit(registers["credit_cap"], registers["fast_cap"])


class Frame:
    def __init__(self, port, number, data, rx_er):
        self.port = port
        self.number = number
        self.data = data
        self.rx_er = rx_er
        self.doubt = None
        self.cut = False
        self.after = None
        self.counts_only = False


class Output:
    def __init__(self, port, path, data, optional, tx_er, ready, source=None):
        self.port = port
        self.path = path
        self.data = data
        self.optional = optional
        self.tx_er = tx_er
        self.ready = ready
        self.source = source
        self.fifo_forwarded = None
        self.tx_start = None
        self.tx_end = None
        self.late_end = None

    def as_json(self):
        item = {"hex": self.data.hex(), "optional": bool(self.optional)}
        if self.tx_er:
            item["tx_er"] = True
        return item


class ScreenModel:
    def __init__(self, case):
        self.case = case
        self.notes = []
        self.registers = dict(REGISTER_DEFAULTS)
        self.hash_keys = [REGISTER_DEFAULTS[0x30 + 4 * b] for b in range(4)]
        self.counters = {}
        self.nulls = set()
        for name in NET_PORTS:
            self.counters[name] = dict.fromkeys(NET_COUNTERS, 0)
        for name in GW_PORTS:
            self.counters[name] = dict.fromkeys(GW_COUNTERS, 0)
        self.counters["global"] = dict.fromkeys(GLOBAL_COUNTERS, 0)
        self.outputs = []
        self.entries = {}
        self.entry_times = []
        self.slot_changes = {}
        self.fuzzy_groups = []
        self.index_log = []
        self.sram_errors = {}
        self.flushed_settle = [0.0] * 4
        self.returns = {}
        self.ranges = set()
        self.budgets = [PortBudget() for _ in range(4)]
        self.budget_writes = []
        self.budget_clear_times = {p: [] for p in range(4)}
        self.budget_flips = {p: [] for p in range(4)}
        self.register_writes = []
        self.register_reads = []
        self.budget_read_values = {}
        self.cap_writes = []
        self.refused_shadow = 0
        self.read_config()
        self.ports = [NetPort(p, self.config) for p in range(4)]
        self.delete_triggers = {}
        self.completions = []
        self.delete_flushes = []
        self.initial_irq_enable = 0

    # Configuration and counters

    def read_config(self):
        config = {name: self.registers[address] for name, address in REGISTER_NAMES.items()}
        config["timeout"] = min(25, max(1, config["timeout"]))
        config["thr_ns"] = timeout_units(config["timeout"]) * GTIME_NS
        config["free_ns"] = (timeout_units(config["timeout"]) + 32) * GTIME_NS
        # A ring block is reused from thr + 21 units, the index entry from thr + 32
        config["ring_free_ns"] = (timeout_units(config["timeout"]) + 21) * GTIME_NS
        self.config = config

    def write_register(self, address, value):
        value &= 0xFFFFFFFF
        if address == CONTROL:
            if value & 1:
                self.hash_keys = [self.registers[0x30 + 4 * b] for b in range(4)]
                for budget in self.budgets:
                    budget.clear()
            if value & 0xFF00:
                raise CaseError("port reset bits written before traffic would hold a port in reset")
            return
        if BUDGET_CONTROL <= address < LAST_REFUSED:
            self.write_budget(address, value)
            return
        if address == IRQ_ENABLE:
            self.initial_irq_enable = value & 3
            return
        if address == 0x0014:
            value = min(25, max(1, value))
        if address in REGISTER_DEFAULTS:
            self.registers[address] = value & REGISTER_MASKS.get(address, 0xFFFFFFFF)
        self.read_config()
        for port in self.ports:
            port.credit.caps = (self.config["credit_cap"], self.config["fast_cap"])

    def write_budget(self, address, value):
        if address == BUDGET_CONTROL:
            self.registers[address] = value & 0xF
        elif address == BUDGET_KEY:
            self.registers[address] = value
            for budget in self.budgets:
                budget.clear()
        elif address == BUDGET_SELECT:
            self.registers[address] = value & 0xFFF
        elif address in REGISTER_DEFAULTS:
            if budget_shape(value) is None:
                self.note(f"BUDGET_SHAPE write 0x{value:08X} at 0x{address:04X} breaks the burst or slice "
                          f"rule and is ignored")
                return
            self.registers[address] = value & 0x1FFFFFFF
            self.budgets[(address - BUDGET_SHAPE) // 4].clear()

    def budget_enabled(self, port):
        return bool((self.registers[BUDGET_CONTROL] >> port) & 1)

    def count(self, block, name, doubt=None, amount=1):
        self.counters[block][name] = (self.counters[block][name] + amount) & 0xFFFFFFFF
        if doubt:
            self.nulls.add((block, name))

    def null(self, block, names):
        for name in names:
            if name in self.counters[block]:
                self.nulls.add((block, name))

    def note(self, text):
        if text not in self.notes:
            self.notes.append(text)

    # Stimulus timing

    def build_timeline(self):
        try:
            self.read_stimulus()
        except (KeyError, TypeError, ValueError) as error:
            raise CaseError(f"malformed case: {error!r}") from error

    def read_stimulus(self):
        ports = self.case.get("ports", {})
        for name in ports:
            if name not in NET_PORTS + GW_PORTS:
                raise CaseError(f"unknown port {name}")
        stops = {}
        self.resets = []
        self.reset_reads = []
        self.counter_reads = []
        self.phy_changes = []
        self.register_writes = []
        self.register_reads = []
        self.int_samples = []
        for event in self.case.get("events", []):
            kind = event.get("kind")
            if kind == "reset" and "after_delete_cycles" in event:
                # Placed by the completing fragment, see delete_triggers
                continue
            if kind == "rx_clock_stop":
                port = event["port"]
                if port not in NET_PORTS + GW_PORTS:
                    raise CaseError(f"rx_clock_stop on unknown port {port}")
                stops.setdefault(port, []).append((float(event["at_ns"]), float(event["duration_ns"])))
            elif kind == "reset":
                if event.get("domain") not in DOMAINS:
                    raise CaseError(f"reset of unknown domain {event.get('domain')}")
                self.resets.append((float(event["at_ns"]), event["domain"]))
                if "read" in event:
                    if event["domain"] not in ("core", "host"):
                        raise CaseError("a read after a reset needs a core or host reset")
                    self.reset_reads.append((float(event["at_ns"]), event["domain"],
                                             int(event["read"]["address"]), int(event["read"]["words"])))
            elif kind == "counter_read":
                if event.get("block") not in self.counters or event.get("name") not in self.counters[event["block"]]:
                    raise CaseError(f"counter_read of unknown counter {event.get('block')} {event.get('name')}")
                self.counter_reads.append((float(event["at_ns"]), event["block"], event["name"]))
            elif kind == "phy_int":
                if event.get("input") not in ("net", "gw") or event.get("level") not in (0, 1):
                    raise CaseError(f"bad phy_int event {event}")
                self.phy_changes.append((float(event["at_ns"]), event["input"], int(event["level"])))
            elif kind == "register_write":
                address, value = int(event["address"]), int(event["value"]) & 0xFFFFFFFF
                if address not in (IRQ_STATUS, IRQ_ENABLE, CREDIT_CAP, FAST_CAP) + BUDGET_WRITABLE:
                    raise Refused(f"register_write to 0x{address:04X} during traffic: which frames see it is free")
                self.register_writes.append((float(event["at_ns"]), address, value))
            elif kind == "register_read":
                self.register_reads.append((float(event["at_ns"]), int(event["address"]),
                                            int(event.get("words", 1))))
            elif kind == "int_sample":
                self.int_samples.append(float(event["at_ns"]))
            elif kind == "sram_error":
                if "at_ns" in event:
                    raise Refused("sram_error with at_ns: the model only knows errors injected from the start")
                region = event.get("region")
                bits = event.get("bits")
                if region not in ("descriptors", "ring0", "ring1", "ring2", "ring3") or bits not in (1, 2):
                    raise CaseError(f"bad sram_error event {event}")
                self.sram_errors[region] = bits
            else:
                raise CaseError(f"unknown event kind {kind}")
        kept_writes = [address for _, address, _ in self.register_writes
                       if address in BUDGET_WRITABLE + (CREDIT_CAP, FAST_CAP)]
        if kept_writes and any(domain in ("core", "host") for _, domain in self.resets):
            raise CaseError("a case with a core or host reset writes no budget or cap registers")
        self.stops = stops
        self.frames = []
        self.port_frames = {}
        for name in NET_PORTS + GW_PORTS:
            spec = ports.get(name, {})
            ppm = float(spec.get("ppm", 0))
            period = BYTE_NS / (1.0 + ppm * 1e-6)
            frame_list = []
            position = 0
            for number, item in enumerate(spec.get("frames", [])):
                gap = int(item.get("gap", 12))
                if gap < 8:
                    raise CaseError(f"{name} frame {number}: gap {gap} below 8")
                data = bytes.fromhex(item["hex"])
                if not data:
                    raise CaseError(f"{name} frame {number}: empty frame")
                frame = Frame(name, number, data, bool(item.get("rx_er", False)))
                frame.after = item.get("after_reset")
                if frame.after is not None and frame.after not in DOMAINS:
                    raise CaseError(f"{name} frame {number} waits for the reset of unknown domain {frame.after}")
                position += gap
                frame.start_pos = position
                frame.stamp = position + 8
                frame.end_pos = frame.stamp + len(data)
                position = frame.end_pos
                frame_list.append(frame)
            port_stops = self.place_stops(sorted(stops.get(name, [])), period)
            for frame in frame_list:
                frame.start_ns = self.to_ns(frame.start_pos, period, port_stops)
                frame.sfd_ns = self.to_ns(frame.stamp, period, port_stops)
                frame.end_ns = self.to_ns(frame.end_pos, period, port_stops)
                frame.period = period
            self.port_frames[name] = frame_list
            self.frames.extend(frame_list)
        self.last_ns = max((f.end_ns for f in self.frames), default=0.0)

    @staticmethod
    def place_stops(stops, period):
        placed = []
        shift = 0.0
        for at_ns, duration in stops:
            position = (at_ns - shift) / period
            placed.append((position, duration))
            shift += duration
        return placed

    @staticmethod
    def to_ns(position, period, stops):
        ns = position * period
        for stop_position, duration in stops:
            if position > stop_position:
                ns += duration
        return ns

    # Uncertainty windows

    def mark_windows(self):
        """One window per reset or stopped clock: the domain is in reset from
        start to end, frames in low..high are in doubt, the port or storage
        is flushed at "at" and the policers and credit start fresh at "fresh"."""
        self.windows = []
        for name, port_stops in self.stops.items():
            for at_ns, duration in port_stops:
                start = at_ns + STOP_WATCHDOG_NS
                end = at_ns + duration + STOP_AFTER_NS
                self.windows.append({"kind": "stop", "domain": name, "start": start, "end": end,
                                     "low": at_ns - RX_PIPE_NS, "high": end, "at": start, "fresh": end,
                                     "why": f"{name} RX clock stopped at {at_ns:.0f} ns"})
        for at_ns, domain in self.resets:
            if domain in NET_PORTS + GW_PORTS:
                start, end = at_ns + PORT_RESET_SET_NS, at_ns + PORT_RESET_CLEAR_NS
            else:
                start, end = at_ns, at_ns + DOMAIN_RESET_NS
            # Frames that can still be in the receive pipeline when the reset
            # starts, and those that overlap it until the release, are in doubt
            self.windows.append({"kind": "reset", "domain": domain, "start": start, "end": end,
                                 "low": start - RX_PIPE_NS, "high": end + RELEASE_NS, "at": start,
                                 "fresh": end + RELEASE_NS, "why": f"{domain} reset at {at_ns:.0f} ns"})
        for frame in self.delete_triggers.values():
            start = frame.end_ns + DELETE_JOB_NS
            end = start + PORT_RESET_CLEAR_NS - PORT_RESET_SET_NS
            self.windows.append({"kind": "reset", "domain": frame.port, "start": start, "end": end,
                                 "low": start - RX_PIPE_NS, "high": end + RELEASE_NS, "at": start,
                                 "fresh": end + RELEASE_NS, "trigger": frame,
                                 "why": f"{frame.port} reset timed from the DELETE of frame {frame.number}"})
            # The port must be quiet around the completing fragment, so that
            # its job runs at once and nothing else meets the flush
            for other in self.port_frames[frame.port]:
                if other is not frame and other.end_ns > frame.end_ns - FLUSH_QUEUE_NS - RX_PIPE_NS \
                        and other.start_ns < end + RELEASE_NS:
                    raise Refused(f"{frame.port} frame {other.number} is too close to the reset timed from the "
                                  f"DELETE of frame {frame.number}")
        self.windows.sort(key=lambda w: w["low"])
        self.check_flush_spacing()

        for frame in self.frames:
            fragment = False
            if frame.port.startswith("net") and len(frame.data) >= 64:
                fragment = classify(frame.data[:1536], False, 0)["kind"] == "fragment"
            for window in self.windows:
                # A reset access is required to pass the reset it follows,
                # and a completing fragment to issue the DELETE it times
                if window["domain"] == frame.after or window.get("trigger") is frame:
                    continue
                if self.window_hits_frame(window, frame, fragment):
                    # The return path does not pass the core, which only
                    # counts it, so a core reset leaves a return frame's
                    # counts in doubt but not its delivery
                    only = window["domain"] == "core" and frame.port.startswith("gw")
                    frame.counts_only = only and (frame.doubt is None or frame.counts_only)
                    frame.doubt = f"frame near the {window['why']}"
                    frame.cut = window["domain"] != "sram"
                    if not frame.counts_only:
                        break

    def check_flush_spacing(self):
        """Refuse sixteen flushes of one network port within EPOCH_SPAN_NS."""
        for port in NET_PORTS:
            times = sorted(w["at"] for w in self.windows if w["domain"] == port)
            for first, last in zip(times, times[EPOCH_VALUES - 1:]):
                if last - first < EPOCH_SPAN_NS:
                    raise Refused(f"{port}: {EPOCH_VALUES} flushes from {first:.0f} to {last:.0f} ns fall within "
                                  f"{EPOCH_SPAN_NS / 1000:.0f} us, so the last may find its epoch value "
                                  f"still retired")

    @staticmethod
    def window_hits_frame(window, frame, fragment):
        domain = window["domain"]
        network = frame.port.startswith("net")
        overlaps = frame.start_ns < window["high"] and frame.end_ns > window["low"]
        # A fragment that ended before the reset may still wait for its tracker
        queued = fragment and window["low"] - FLUSH_QUEUE_NS < frame.end_ns <= window["low"]
        if domain in ("core", "host"):
            return overlaps or queued
        if domain == "sram":
            # A fragment that reaches its tracker after the storage reset has
            # started waits for it and meets the empty index, so only those
            # that ended before the reset reached the trackers are in doubt
            return fragment and window["start"] - FLUSH_QUEUE_NS < frame.end_ns <= window["start"] + RELEASE_NS
        if domain == "tx":
            return overlaps and not fragment
        if domain == frame.port:
            return overlaps or (network and queued)
        return False

    # Main run

    def run(self):
        try:
            registers = [(int(address), int(value)) for address, value in self.case.get("registers", [])]
        except (TypeError, ValueError) as error:
            raise CaseError(f"malformed register list: {error!r}") from error
        for address, value in registers:
            self.write_register(address, value)
        self.start_registers = dict(self.registers)
        self.ports = [NetPort(p, self.config) for p in range(4)]
        self.completions = []
        self.delete_flushes = []
        timed = self.find_delete_triggers()
        self.build_timeline()
        self.delete_triggers = {port: self.port_frames[port][number] for port, number in timed}
        self.mark_windows()

        # Frames that end before a reset acts are taken before it, so that a
        # fragment that can still reach the tracker in time is seen with the
        # datagram state it may meet there
        actions = []
        for window in self.windows:
            actions.append((window["at"], 0, window))
            if window["domain"] not in ("sram", "tx") and not window["domain"].startswith("gw"):
                actions.append((window["fresh"], 0, {"kind": "fresh", "domain": window["domain"]}))
        actions.extend(self.budget_actions())
        actions.extend(self.cap_actions())
        for frame in self.frames:
            actions.append((frame.end_ns, 1, frame))
        actions.sort(key=lambda a: (a[0], a[1], getattr(a[2], "port", ""), getattr(a[2], "number", 0)))

        for _, kind, item in actions:
            if kind == 0 and item["kind"].startswith("budget"):
                self.apply_budget(item)
            elif kind == 0 and item["kind"] == "cap_write":
                self.write_register(item["address"], item["value"])
            elif kind == 0:
                self.apply_window(item)
            elif item.port.startswith("net"):
                self.net_frame(item)
            else:
                self.gw_frame(item)

        self.schedule_tx()
        self.finish()
        return self.expect()

    def find_delete_triggers(self):
        """The completing fragment of each port reset timed from a DELETE. Up
        to that fragment the run is the same as one without the reset, so a
        run without these resets finds it."""
        timed = [e for e in self.case.get("events", []) if e.get("kind") == "reset" and "after_delete_cycles" in e]
        if not timed:
            return []
        ports = [e.get("domain") for e in timed]
        if any(port not in NET_PORTS for port in ports) or len(set(ports)) != len(ports):
            raise CaseError("a reset timed from a DELETE needs a network port, at most one per port")
        plain = dict(self.case)
        plain["events"] = [e for e in self.case.get("events", []) if e not in timed]
        probe = ScreenModel(plain)
        probe.run()
        triggers = []
        for event in timed:
            port = event["domain"]
            at_ns = float(event["at_ns"])
            if any(f.port == port and at_ns - DELETE_JOB_NS <= f.end_ns < at_ns for f in probe.completions):
                raise Refused(f"a datagram of {port} completes within {DELETE_JOB_NS} ns before the reset timed "
                              f"from a DELETE is armed, so either DELETE may time it")
            found = [f for f in probe.completions if f.port == port and f.end_ns >= at_ns]
            if not found:
                raise CaseError(f"no datagram of {port} completes after {event['at_ns']} ns to time its reset")
            triggers.append((port, found[0].number))
        return triggers

    def apply_window(self, window):
        domain = window["domain"]
        if window["kind"] == "fresh":
            for port in self.ports:
                if domain in ("core", "host") or domain == f"net{port.number}":
                    port.fresh(self.config)
            return
        at = window["at"]
        if domain.startswith("net"):
            port = int(domain[3])
            self.port_flush(port, at)
            self.note(f"{window['why']}: frames of {domain} between {window['low']:.0f} and "
                      f"{window['high']:.0f} ns are optional")
        elif domain.startswith("gw"):
            self.note(f"{window['why']}: frames of {domain} between {window['low']:.0f} and "
                      f"{window['high']:.0f} ns are optional")
        elif domain == "tx":
            self.note(f"{window['why']}: frames leaving between {window['low']:.0f} and "
                      f"{window['high']:.0f} ns are optional")
        elif domain in ("sram", "core", "host"):
            if domain in ("core", "host"):
                for block in self.counters:
                    for name in self.counters[block]:
                        self.counters[block][name] = 0
                self.nulls.clear()
                self.registers = dict(REGISTER_DEFAULTS)
                self.read_config()
                for budget in self.budgets:
                    budget.last_refused = 0
                self.refused_shadow = 0
            self.storage_reset(window, domain != "sram")
            self.null("global", ("sram_corrected", "sram_uncorrectable"))
            self.note(f"{window['why']}: storage reset, frames between {window['low']:.0f} and "
                      f"{window['high']:.0f} ns are optional")

    # Per-source budget: clears, register writes and reads

    def budget_actions(self):
        """Clears from resets and flushes, and the register writes and reads
        of the budget, each placed BUDGET_DOUBT_NS after the model's time for
        it, so that every fragment that may be decided before it is taken first."""
        actions = []
        for window in self.windows:
            domain = window["domain"]
            if domain in NET_PORTS:
                ports = [int(domain[3])]
            elif domain in ("sram", "core", "host"):
                ports = list(range(4))
            else:
                continue
            for port in ports:
                self.budget_clear_times[port].append(window["at"])
                # A storage reset from the sram domain clears at both of its edges
                if domain == "sram":
                    self.budget_flips[port].extend([window["at"], window["end"]])
                elif domain in NET_PORTS:
                    self.budget_flips[port].append(window["at"])
            actions.append((window["at"] + BUDGET_DOUBT_NS, 0, {"kind": "budget_clear", "ports": ports,
                                                                "flush": domain in NET_PORTS}))

        # Which ports' decisions each write changes, in time order
        control = self.registers[BUDGET_CONTROL]
        for at_ns, address, value in sorted(self.register_writes):
            if address not in BUDGET_WRITABLE:
                continue
            effect = at_ns + SPI_WRITE_NS
            enabled = {p for p in range(4) if (control >> p) & 1}
            if address == BUDGET_CONTROL:
                ports = {p for p in range(4) if ((control ^ value) >> p) & 1}
                control = value & 0xF
            elif address == BUDGET_KEY:
                ports = enabled
            elif address == BUDGET_SELECT:
                ports = set()
            else:
                port = (address - BUDGET_SHAPE) // 4
                ports = {port} & enabled if budget_shape(value) is not None else set()
            self.budget_writes.append((effect, ports))
            if address == BUDGET_KEY:
                cleared = range(4)
            elif address >= BUDGET_SHAPE and budget_shape(value) is not None:
                cleared = [(address - BUDGET_SHAPE) // 4]
            else:
                cleared = []
            for port in cleared:
                self.budget_clear_times[port].append(effect)
                self.budget_flips[port].append(effect)
            actions.append((effect, 0, {"kind": "budget_write", "address": address, "value": value}))
        self.check_flip_rate()

        # Budget words of the register reads, each at its own fetch
        for number, (at_ns, address, words) in enumerate(self.register_reads):
            for k in range(words):
                word_address = address + 4 * k
                if not budget_address(word_address):
                    continue
                fetch = word_fetch_ns(at_ns, k)
                actions.append((fetch + BUDGET_DOUBT_NS, 0, {"kind": "budget_read", "fetch": fetch,
                                                             "address": word_address, "word": (number, k)}))
        return actions

    # Egress credit caps written during traffic

    def cap_actions(self):
        """Writes of CREDIT_CAP and FAST_CAP during traffic, each acting with
        its fourth data byte."""
        self.cap_writes = []
        actions = []
        for at_ns, address, value in sorted(self.register_writes):
            if address in (CREDIT_CAP, FAST_CAP):
                effect = at_ns + SPI_WRITE_NS
                self.cap_writes.append((effect, address, value & REGISTER_MASKS[address]))
                actions.append((effect, 0, {"kind": "cap_write", "address": address, "value": value}))
        return actions

    def check_cap_writes(self, frame, lag_ns):
        """Refuse a credit event that may come on either side of a cap write."""
        low = frame.start_ns - BUDGET_DOUBT_NS
        high = frame.end_ns + lag_ns + BUDGET_DOUBT_NS
        for effect, address, _ in self.cap_writes:
            if low <= effect <= high:
                raise Refused(f"{frame.port} frame {frame.number} may meet the egress credit on either side of "
                              f"the write to 0x{address:04X} that acts at {effect:.0f} ns")

    def check_flip_rate(self):
        span = BUDGET_PASS_NS + 2 * BUDGET_DOUBT_NS
        for port in range(4):
            times = sorted(self.budget_flips[port])
            for first, last in zip(times, times[BUDGET_GENERATIONS - 1:]):
                if last - first < span:
                    raise Refused(f"net{port}: {BUDGET_GENERATIONS} budget clears from {first:.0f} to {last:.0f} ns "
                                  f"fall within {span / 1000:.1f} us, more than the device can make")

    def apply_budget(self, item):
        if item["kind"] == "budget_write":
            self.write_budget(item["address"], item["value"])
        elif item["kind"] == "budget_read":
            self.budget_read_values[item["word"]] = self.budget_read(item["fetch"], item["address"])
        else:
            for port in item["ports"]:
                budget = self.budgets[port]
                pending = budget.pending
                budget.clear()
                # After a flush a fragment received before it carries a stamp
                # of the old count and never touches the new table
                if not self.budget_enabled(port) or item["flush"]:
                    continue
                # A fragment that may be decided after the clear may take a
                # token from the full table and may be its origin
                rate, burst, shift = budget_shape(self.registers[BUDGET_SHAPE + 4 * port])
                for prefix, stamp in pending:
                    number = budget_bucket(prefix, self.registers[BUDGET_KEY])
                    budget.decide(number, stamp, rate, burst, shift, unsure=True)

    def source_budget(self, port, frame, job):
        budget = self.budgets[port]
        rate, burst, shift = budget_shape(self.registers[BUDGET_SHAPE + 4 * port])
        decided_low = frame.end_ns - BUDGET_DOUBT_NS
        decided_high = frame.end_ns + RX_PIPE_NS + BUDGET_DOUBT_NS
        for effect, ports in self.budget_writes:
            if port in ports and decided_low <= effect <= decided_high:
                raise Refused(f"net{port} fragment {frame.number} ending at {frame.end_ns:.0f} ns is decided "
                              f"within {BUDGET_DOUBT_NS / 1000:.0f} us of a budget register write that "
                              f"acts at {effect:.0f} ns")
        prefix = int.from_bytes(job["source"][:8], "big")
        number = budget_bucket(prefix, self.registers[BUDGET_KEY])

        # Near a clear the fragment meets the old table or the full one
        near = any(decided_low <= at <= decided_high for at in self.budget_clear_times[port])
        bucket, admit = budget.decide(number, frame.stamp, rate, burst, shift, frame.cut or near)
        if near:
            budget.pending.append((prefix, frame.stamp))
            if admit is not True:
                admit = None
        if admit is not True:
            bucket.refused_end = budget.refused_end = frame.end_ns + RX_PIPE_NS
            if admit is False and not frame.cut:
                budget.last_refused = prefix
            elif budget.last_refused != prefix:
                budget.last_refused = None
        return admit

    def budget_read(self, fetch, address):
        """A register read of the budget block, or None where its timing leaves it open."""
        high_word = LAST_REFUSED <= address < LAST_REFUSED + 32 and address % 8 == 0
        near = [w for w in self.windows if w["domain"] in ("core", "host")
                and w["low"] - BUDGET_DOUBT_NS <= fetch <= w["high"] + BUDGET_DOUBT_NS]
        if near or any(abs(effect - fetch) <= BUDGET_DOUBT_NS for effect, _ in self.budget_writes):
            if high_word:
                self.refused_shadow = None
            return None
        if address in BUDGET_WRITABLE:
            return self.registers[address]
        if address == BUDGET_COUNT:
            select = self.registers[BUDGET_SELECT]
            port, number = select >> 10, select % BUDGET_BUCKETS
            if any(abs(at - fetch) <= BUDGET_DOUBT_NS for at in self.budget_clear_times[port]):
                return None
            bucket = self.budgets[port].buckets.get(number)
            if bucket is None:
                return 0
            late = bucket.refused_end is not None and bucket.refused_end >= fetch - BUDGET_DOUBT_NS
            if late or bucket.count_low != bucket.count_high:
                return None
            return bucket.count_low
        if LAST_REFUSED <= address < LAST_REFUSED + 32:
            budget = self.budgets[(address - LAST_REFUSED) // 8]
            if not high_word:
                return self.refused_shadow
            late = budget.refused_end is not None and budget.refused_end >= fetch - BUDGET_DOUBT_NS
            if late or budget.last_refused is None:
                self.refused_shadow = None
                return None
            self.refused_shadow = budget.last_refused & 0xFFFFFFFF
            return budget.last_refused >> 32
        return None

    # Network port: walker

    def net_frame(self, frame):
        port = int(frame.port[3])
        state = self.ports[port]
        block = frame.port
        doubt = frame.doubt
        if frame.cut:
            self.null(block, CUT_FRAME_COUNTERS)
        walker_doubt = doubt if frame.cut else None

        data = frame.data
        truncated = len(data) > 1536
        if truncated:
            data = data[:1536]
            self.null(block, ("rx_fcs_errors",))
            self.note(f"{block}: a frame above 1,536 bytes is truncated, so rx_fcs_errors is not compared")
        good_fcs = not truncated and fcs_ok(data)
        self.count(block, "rx_frames", walker_doubt)
        if not good_fcs and not truncated:
            self.count(block, "rx_fcs_errors", walker_doubt)
        if frame.rx_er:
            self.count(block, "rx_errors", walker_doubt)
        if truncated:
            self.count(block, "rx_giants", walker_doubt)

        result = classify(data, truncated, self.config["min_first"])
        kind = result["kind"]
        if kind == "runt":
            self.count(block, "rx_runts", walker_doubt)
            return
        if kind == "shim":
            self.count(block, "drop_shim", walker_doubt)
            return
        if kind == "malformed":
            self.count(block, "drop_malformed", walker_doubt)
            return
        if kind == "ct":
            self.count(block, "ct_frames", walker_doubt)
            self.check_cap_writes(frame, CREDIT_LAG_NS)
            state.credit.cut_through(frame.stamp, len(data), frame.cut)
            aborted = frame.rx_er or truncated
            ready = frame.sfd_ns + min(len(data), 64) * frame.period + 1_200
            self.outputs.append(Output(f"gw{port}", "ct", data, bool(doubt), aborted, ready, frame))
            return

        self.count(block, "fragments", walker_doubt)
        if not good_fcs or frame.rx_er or truncated or result["test"] == "bad":
            self.count(block, "drop_bad_fragment", walker_doubt)
            return
        if result["test"] == "atomic":
            self.count(block, "drop_atomic", walker_doubt)
            return
        if result["test"] == "small_first":
            self.count(block, "drop_small_first", walker_doubt)
            return
        unsure = False
        if self.budget_enabled(port):
            admit = self.source_budget(port, frame, result)
            if admit is None:
                unsure = True
                doubt = doubt or "source budget state depends on an optional frame or a clear"
                self.note(f"{block}: a source budget decision near a clear or after an optional fragment "
                          f"is open, so drop_source_budget is not compared")
                self.null(block, ("drop_source_budget", "drop_rate"))
                self.null(block, TRACKER_COUNTERS)
            if admit is False:
                self.count(block, "drop_source_budget", walker_doubt)
                return
        admit = state.frag_bucket.event(frame.stamp, self.config["frag_cost"], frame.cut or unsure)
        if admit is None:
            doubt = doubt or "fragment-rate policer state depends on an earlier optional frame"
            self.null(block, ("drop_rate",))
            self.null(block, TRACKER_COUNTERS)
        if admit is False:
            self.count(block, "drop_rate", walker_doubt or (doubt if admit is None or unsure else None))
            return
        self.track(port, frame, result, doubt)

    # Network port: tracker

    def track(self, port, frame, job, doubt):
        state = self.ports[port]
        block = f"net{port}"
        key = (job["source"], job["destination"], job["ident"])
        if not doubt and key in state.tainted:
            doubt = state.tainted[key]
        t = frame.sfd_ns

        found, entry = self.lookup(port, key, t)
        if found == "uncorrectable":
            self.poison(entry.datagram, doubt, count_records=False)
            self.count(block, "drop_poisoned", doubt)
            return
        if found == "found":
            datagram = entry.datagram
            if datagram.doubt and not doubt:
                doubt = datagram.doubt
            if datagram.poisoned:
                self.count(block, "drop_poisoned", doubt)
                if doubt:
                    self.null(block, TRACKER_COUNTERS)
                return
        else:
            datagram = Datagram(port, key)
            entry = self.insert(port, key, t, frame.end_ns, datagram, bool(doubt))
            if entry is None:
                if doubt:
                    state.tainted[key] = doubt
                    self.null(block, TRACKER_COUNTERS)
                self.count(block, "drop_index_full", doubt)
                return
            datagram.entry = entry
        if doubt:
            state.tainted[key] = doubt
            datagram.doubt = doubt
            entry.fuzzy = True
            self.null(block, TRACKER_COUNTERS)

        first = job["offset"]
        last = first + (job["data_len"] + 7) // 8 - 1
        holes = place_fragment(datagram.holes, first, last, job["more"])
        if holes is None:
            self.poison(datagram, doubt)
            self.count(block, "drop_overlap", doubt)
            return
        if len(holes) > MAX_HOLES:
            self.count(block, "drop_holes", doubt)
            return
        datagram.holes = holes

        completed = False
        if datagram.walk[0] != "done":
            progressed = False
            if first == 0:
                walk = job["walk"]
                if walk[0] == "paused":
                    datagram.walk = ("paused", walk[1], walk[2] // 8, 1, len(job["data"]) // 8)
                else:
                    datagram.walk = walk
                progressed = True
            elif datagram.walk[0] == "paused" and first == datagram.walk[4]:
                datagram.walk = self.walk_on(datagram.walk, first, job["data"], job["more"])
                progressed = True
            if progressed and datagram.walk[0] == "paused":
                datagram.walk = self.walk_held(datagram)
            status = datagram.walk[0]
            if status in ("malformed", "span", "uncorrectable"):
                self.poison(datagram, doubt)
                reason = {"malformed": "drop_malformed", "span": "drop_span",
                          "uncorrectable": "drop_poisoned"}[status]
                self.count(block, reason, doubt)
                return
            completed = status == "done"

        if datagram.walk[0] == "done":
            proto, ulp = datagram.walk[1], datagram.walk[2]
            self.check_cap_writes(frame, CREDIT_LAG_NS)
            outcome = state.credit.passing(frame.stamp, len(frame.data), bool(doubt))
            if outcome is None:
                self.null(block, ("frag_passed", "drop_egress", "frag_released", "tx_frames"))
                doubt = doubt or "egress credit depends on an earlier optional frame"
            # A port flush that finds the DELETE in its link aborts the job
            # unless the fragment is already passing. The aborted fragment is
            # dropped without a count, and the DELETE still completes.
            timed = self.delete_triggers.get(block) is frame and not datagram.holes
            if timed:
                if doubt or outcome is None:
                    raise Refused(f"{block} frame {frame.number} times a reset from its DELETE, but its own "
                                  f"outcome is in doubt")
                aborted = outcome is False
                self.delete_flushes.append({"port": block, "frame": frame.number, "aborted": aborted})
                effect = ("aborts its job, so the fragment counts nothing" if aborted else
                          "finds the fragment already passing, so the job runs to its end")
                self.note(f"{block}: the reset timed from the DELETE of frame {frame.number} {effect}, "
                          f"and the DELETE counts dgram_complete")
            if outcome is False:
                if not timed:
                    self.count(block, "drop_egress", doubt)
            else:
                self.count(block, "frag_passed", doubt)
                out = shimmed_frame(frame.data, first == 0, not job["more"], 0, proto, ulp)
                self.outputs.append(Output(f"gw{port}", "pass", out, bool(doubt) or outcome is None,
                                           False, frame.end_ns + 1_500, frame))
            if completed:
                self.release(port, datagram, frame, doubt)
            if not datagram.holes:
                self.delete(datagram, frame.end_ns)
                self.completions.append(frame)
                self.count(block, "dgram_complete", doubt)
                if doubt:
                    self.null(block, ("dgram_timeout", "dgram_flushed"))
            return

        if len(datagram.records) >= MAX_RECORDS:
            self.poison(datagram, doubt)
            self.count(block, "drop_records", doubt)
            return
        admit = state.held_bucket.event(frame.stamp, self.config["held_cost"] * len(frame.data),
                                        bool(doubt))
        if admit is None:
            self.null(block, TRACKER_COUNTERS)
            doubt = doubt or "held-data policer state depends on an earlier optional frame"
            state.tainted[key] = doubt
            datagram.doubt = doubt
            entry.fuzzy = True
        if admit is False:
            self.count(block, "drop_held_rate", doubt)
            return
        if not self.ring_write(state, len(frame.data), t):
            self.count(block, "drop_ring", doubt)
            return
        datagram.records.append(Record(frame, first, job["data"], job["more"]))
        self.count(block, "frag_held", doubt)

    def walk_on(self, walk, offset, data, more):
        _, next_header, x_units, order, end = walk
        result = walk_fragment(next_header, x_units * 8, offset * 8, data, not more)
        if result[0] == "paused":
            if order + 1 >= 3:
                return ("span",)
            return ("paused", result[1], result[2] // 8, order + 1, offset + len(data) // 8)
        return result

    def walk_held(self, datagram):
        walk = datagram.walk
        bits = self.sram_errors.get(f"ring{datagram.port}", 0)
        while walk[0] == "paused":
            record = next((r for r in datagram.records if r.offset == walk[4]), None)
            if record is None:
                return walk
            if bits == 2:
                return ("uncorrectable",)
            walk = self.walk_on(walk, record.offset, record.data, record.more)
        return walk

    def release(self, port, datagram, frame, doubt):
        block = f"net{port}"
        state = self.ports[port]
        proto, ulp = datagram.walk[1], datagram.walk[2]
        bits = self.sram_errors.get(f"ring{port}", 0)
        if datagram.records and bits != 2:
            self.check_cap_writes(frame, CREDIT_LAG_NS + RELEASE_LAG_NS)
        for number, record in enumerate(datagram.records):
            if bits == 2:
                self.count(block, "drop_poisoned", doubt)
                continue
            outcome = state.credit.release(len(record.frame.data), bool(doubt))
            record_doubt = doubt
            if outcome is None:
                self.null(block, ("frag_released", "drop_egress", "tx_frames"))
                record_doubt = doubt or "egress credit depends on an earlier optional frame"
            if outcome is False:
                self.count(block, "drop_egress", record_doubt)
                continue
            self.count(block, "frag_released", record_doubt)
            out = shimmed_frame(record.frame.data, record.offset == 0, not record.more, 1, proto, ulp)
            self.outputs.append(Output(f"gw{port}", "released", out, bool(record_doubt), False,
                                       frame.end_ns + 2_000 + 400 * number, record.frame))
        datagram.records = []

    def poison(self, datagram, doubt, count_records=True):
        # An unreadable descriptor hides the record count, so its records go uncounted
        block = f"net{datagram.port}"
        datagram.poisoned = True
        if datagram.records and count_records:
            self.count(block, "drop_poisoned", doubt, len(datagram.records))
        datagram.records = []

    # Held-record ring

    def ring_write(self, state, length, t):
        words = record_words(length)
        head = state.head
        if head + words > RING_WORDS:
            head = 0
        blocks = range(head // RING_BLOCK_WORDS, (head + words - 1) // RING_BLOCK_WORDS + 1)
        for block in blocks:
            if block == state.head_block and head == state.head:
                continue
            written = state.block_time[block]
            if written is None:
                continue
            # A block untouched for 960 units is forgotten before its 10-bit age
            # wraps, and thr + 21 is at most 803 units, so an old block is free
            age = t - written
            if abs(age - self.config["ring_free_ns"]) < AGE_MARGIN_NS:
                raise Refused(f"net{state.number} ring block {block} reuse at {t:.0f} ns is within "
                              f"{AGE_MARGIN_NS / 1000:.0f} us of the thr + 21 boundary")
            if age < self.config["ring_free_ns"]:
                return False
        for block in blocks:
            state.block_time[block] = t
        state.head = head + words
        state.head_block = blocks[-1]
        return True

    # Datagram index

    def hashes(self, port, key):
        words = key_words(key[0], key[1], key[2], port)
        return [bank_hash(words, self.hash_keys[b]) for b in range(4)]

    def lookup(self, port, key, t):
        state = self.ports[port]
        hashes = self.hashes(port, key)
        slots = candidate_slots([h[0] for h in hashes])
        matches = []
        for i, slot in enumerate(slots):
            entry = self.entries.get(slot)
            if entry is None or entry.port != port or entry.epoch != state.epoch:
                continue
            if entry.tag != hashes[i >> 1][1]:
                continue
            age = t - entry.ctime
            if abs(age - self.config["thr_ns"]) < AGE_MARGIN_NS:
                raise Refused(f"net{port} lookup at {t:.0f} ns finds an entry {age / 1000:.1f} us old, "
                              f"within {AGE_MARGIN_NS / 1000:.0f} us of the time-out")
            if age < self.config["thr_ns"]:
                matches.append(entry)
        for entry in matches:
            if self.sram_errors.get("descriptors") == 2:
                return "uncorrectable", entry
            if entry.datagram.key == key:
                return "found", entry
        return "none", None

    def entry_fate(self, entry):
        """Counter and time window of the sweep's removal of an entry left in the index."""
        aged = entry.ctime + self.config["free_ns"]
        timeout = (None if entry.datagram.poisoned else "dgram_timeout",
                   aged - AGE_MARGIN_NS, aged + SWEEP_NS + AGE_MARGIN_NS)
        if entry.flush_time is None:
            return [timeout]
        flushed = ("dgram_flushed", entry.flush_time, entry.flush_time + SWEEP_NS + AGE_MARGIN_NS)
        if timeout[2] < entry.flush_time:
            return [timeout]
        if timeout[1] > entry.flush_time:
            return [flushed]
        return [timeout, flushed]

    def settle_entry(self, entry, t_low, t_high, reset=False, discard_before=False):
        """Counts an entry's removal, judged against the interval [t_low, t_high].

        The sweep removes an entry at a time the model knows only to within a
        window; a removal wholly before t_low is counted as the sweep's, one
        wholly after t_high leaves the entry present (flushed by a storage
        reset, or still live at the counter read), anything else is null.
        """
        block = f"net{entry.port}"
        fates = self.entry_fate(entry)
        doubt = bool(entry.fuzzy or entry.datagram.doubt)
        names = [name for name, _, _ in fates if name]
        if all(high < t_low for _, _, high in fates):
            if discard_before:
                return
            if len(fates) > 1:
                self.null(block, names)
                return
            for name in names:
                self.count(block, name, doubt)
            return
        if all(low > t_high for _, low, _ in fates):
            if reset:
                self.count(block, "dgram_flushed", doubt)
            return
        self.null(block, names + (["dgram_flushed"] if reset else []))
        self.note(f"{block}: an index entry leaves the index too close to a flush, storage reset "
                  f"or the counter read, so {', '.join(sorted(set(names)))} are not compared")

    def slot_status(self, slot, port, t, op_time):
        entry = self.entries.get(slot)
        fuzzy = any(slot in group for group in self.fuzzy_groups)
        changed = self.slot_changes.get(slot)
        near = changed is not None and changed[1] != port and abs(changed[0] - op_time) < NEAR_OP_NS
        if entry is None:
            return ("unsure" if fuzzy or near else "free"), True
        if entry.flush_time is not None:
            removal = min(entry.flush_time, entry.ctime + self.config["free_ns"]) + SWEEP_NS
            if t >= removal + AGE_MARGIN_NS:
                self.remove_entry(entry, t)
                self.settle_entry(entry, t, t)
                return ("unsure" if fuzzy or near else "free"), True
            return "unsure" if t >= entry.flush_time else "busy", False
        age = t - entry.ctime
        nominal = age >= self.config["free_ns"]
        if abs(age - self.config["free_ns"]) < AGE_MARGIN_NS:
            return "unsure", nominal
        if entry.fuzzy or fuzzy or near:
            return "unsure", nominal
        return ("free" if nominal else "busy"), nominal

    def insert(self, port, key, t, op_time, datagram, fuzzy):
        state = self.ports[port]
        hashes = self.hashes(port, key)
        slots = candidate_slots([h[0] for h in hashes])
        self.fuzzy_groups = [g for g in self.fuzzy_groups if any(s in self.entries for s in g)]
        statuses = [self.slot_status(slot, port, t, op_time) for slot in slots]
        certain_free = any(s[0] == "free" for s in statuses)
        unsure = [slot for slot, s in zip(slots, statuses) if s[0] == "unsure"]
        chosen = next((i for i, s in enumerate(statuses) if s[1]), None)
        occupancy = self.occupancy(t)
        if not certain_free and unsure:
            raise Refused(f"net{port} insert at {op_time:.0f} ns: whether a candidate is free depends on "
                          f"the order of index operations or the sweep")
        self.index_log.append((occupancy, chosen is None))
        if chosen is None:
            return None
        slot = slots[chosen]
        old = self.entries.get(slot)
        if old is not None:
            self.remove_entry(old, op_time)
            old_block = f"net{old.port}"
            if not old.datagram.poisoned:
                self.count(old_block, "dgram_timeout", old.fuzzy or old.datagram.doubt)
        earlier_unsure = [s for s in unsure if slots.index(s) < chosen]
        if earlier_unsure:
            self.fuzzy_groups.append(set(earlier_unsure) | {slot})
        entry = Entry(slot, port, state.epoch, hashes[chosen >> 1][1], t, datagram, fuzzy)
        self.entries[slot] = entry
        bisect.insort(self.entry_times, t)
        self.slot_changes[slot] = (op_time, port)
        return entry

    def occupancy(self, t):
        """Entries an insert at t finds taken: those younger than thr + 32 and the aged ones of an old epoch."""
        aged = bisect.bisect_right(self.entry_times, t - self.config["free_ns"])
        if aged and any(state.epoch for state in self.ports):
            aged -= sum(1 for entry in self.entries.values()
                        if entry.flush_time is not None and t - entry.ctime >= self.config["free_ns"])
        return max(0, len(self.entries) - aged)

    def remove_entry(self, entry, op_time):
        if self.entries.get(entry.slot) is entry:
            del self.entries[entry.slot]
            place = bisect.bisect_left(self.entry_times, entry.ctime)
            if place < len(self.entry_times) and self.entry_times[place] == entry.ctime:
                del self.entry_times[place]
            self.slot_changes[entry.slot] = (op_time, entry.port)

    def delete(self, datagram, op_time):
        if datagram.entry is not None:
            self.remove_entry(datagram.entry, op_time)

    def port_flush(self, port, at):
        state = self.ports[port]
        state.epoch += 1
        self.flushed_settle[port] = max(self.flushed_settle[port], at + SWEEP_NS + AGE_MARGIN_NS)
        for entry in self.entries.values():
            if entry.port == port and entry.flush_time is None:
                entry.flush_time = at

    def storage_reset(self, window, discard_before):
        # The flushed counts leave the index one per cycle per port, so a
        # port's count settles its number of entries in cycles after storage
        # is ready again, and reaches the counter memory 2 us later
        ready = window["end"] + RELEASE_NS + STORAGE_CLEAR_NS
        for port in range(4):
            held = sum(1 for entry in self.entries.values() if entry.port == port)
            settle = ready + held * CORE_CYCLE_NS + COUNT_STALE_NS
            self.flushed_settle[port] = max(self.flushed_settle[port], settle)
        for entry in list(self.entries.values()):
            self.settle_entry(entry, window["low"], window["high"], reset=True, discard_before=discard_before)
        self.entries = {}
        self.entry_times = []
        self.fuzzy_groups = []
        self.slot_changes = {}
        self.hash_keys = [self.registers[0x30 + 4 * b] for b in range(4)]
        for state in self.ports:
            state.ring_reset()

    # Gateway port: return path

    def gw_frame(self, frame):
        port = int(frame.port[2])
        block = frame.port
        doubt = frame.doubt
        if doubt:
            self.null(block, GW_COUNTERS)
        data = frame.data
        if len(data) > 1536:
            data = data[:1536]
        self.count(block, "rx_frames", doubt)
        reason = return_check(data, frame.rx_er)
        certain, fits = True, True
        if reason == "return_forwarded":
            certain, fits = self.return_fifo(port, frame, data)
            if not fits:
                reason = "rx_overflow"
        self.count(block, reason, doubt)
        if reason == "return_forwarded" or not certain:
            out = Output(f"net{port}", "return", data, (bool(doubt) and not frame.counts_only) or not certain,
                         False, frame.end_ns + 800, frame)
            if not certain:
                out.fifo_forwarded = fits
            self.outputs.append(out)

    def return_fifo(self, port, frame, data):
        """Whether the model is certain of a return frame's fate, and whether it
        fits the return FIFO. Where the decision is in doubt the count
        follows the nominal one and the counters become ranges."""
        state = self.returns.setdefault(port, {"queue": [], "regime": False, "sizes": []})
        period = frame.period
        entry = {"words": (len(data) + 2 + 3) // 4, "length": len(data), "period": period,
                 "first": frame.sfd_ns + 5 * period, "last": frame.end_ns + 3 * period,
                 "visible": frame.end_ns + 4 * period + 8 * BYTE_NS}
        queue = [q for q in state["queue"] if q["end"] > entry["first"] - 10_000]
        state["queue"] = queue

        # Occupancy, and the peak while this frame is written
        def written(q, t):
            return 0 if t < q["first"] else min(q["words"], 1 + int((t - q["first"]) // (4 * q["period"])))

        def read(q, t):
            if "start" not in q or t < q["visible"]:
                return 0
            return min(q["words"], max(0, int((t - q["start"]) // TX_WORD_NS) - 2 + RETURN_AHEAD))

        def used(t, frames):
            return sum(written(q, t) - read(q, t) for q in frames)

        points = [entry["last"]] + [q["start"] + 2 * TX_WORD_NS for q in queue
                                    if entry["first"] <= q["start"] + 2 * TX_WORD_NS < entry["last"]]
        peak = max(used(t - TX_WORD_NS, queue) + written(entry, t) for t in points)
        room = RETURN_WORDS - 1
        fits = peak <= room
        near = abs(peak - room - 0.5) <= RETURN_DOUBT
        if near or state["regime"]:
            # Once one decision is in doubt, so is every later one until the
            # FIFO has drained far enough that any history would take the frame
            state["regime"] = near or peak > room - entry["words"] - 2 * RETURN_DOUBT
        certain = not (state["regime"] or near)
        if not certain:
            state["sizes"].append(entry["words"])
            block = f"gw{port}"
            self.ranges.update({(block, "return_forwarded"), (block, "rx_overflow"), (block, "tx_frames")})
            self.note(f"{block}: return frames near the return FIFO limit may be forwarded or dropped, so its "
                      f"return_forwarded, rx_overflow and tx_frames are compared as ranges")
        if not fits:
            return certain, False

        # Send the queue again: the transmitter shortens the gap after a frame
        # while more than 256 words wait, which later arrivals can make true
        queue.append(entry)
        end = 0.0
        for q in queue:
            if "start" in q and q["end"] <= entry["first"]:
                end = q["end"]
                continue
            q["start"] = max(q["visible"] + 3 * BYTE_NS, end)
            data_end = q["start"] + (8 + q["length"]) * BYTE_NS
            gap = 11 if used(data_end, queue) > 256 else 12
            q["end"] = end = data_end + gap * BYTE_NS
        return certain, True

    def range_spread(self, block):
        """How far a count can stray from the nominal decisions at the return
        FIFO limit. Over a run of doubtful frames the words forwarded equal
        the words sent plus the change in occupancy, which the doubt bounds
        to one frame and twice RETURN_DOUBT."""
        sizes = self.returns.get(int(block[2]), {}).get("sizes", [])
        if not sizes:
            return 0
        return -(-(max(sizes) + 2 * RETURN_DOUBT) // min(sizes)) + 1

    # Transmit estimate, used for tx and core resets and FIFO limits

    def schedule_tx(self):
        self.max_latency = 0.0
        for name in NET_PORTS + GW_PORTS:
            queue = [o for o in self.outputs if o.port == name]
            if queue:
                self.schedule_port(name, queue)
                for out in queue:
                    out.late_end = out.tx_end
                if any(o.path in ("pass", "released") for o in queue):
                    self.schedule_port(name, queue, self.fragment_holds(name))
        self.tx_done = max((o.tx_end for o in self.outputs), default=0.0)

        # Mark what a reset can find queued or on the wire
        for window in self.windows:
            for out in self.outputs:
                if not self.reset_reaches(window, out):
                    continue
                if out.ready <= window["high"] and out.late_end + TX_SLACK_NS[out.path] >= window["low"]:
                    out.optional = True
                    if window["domain"] != "tx" and out.path == "return":
                        self.null(f"gw{out.port[3]}", ("tx_frames", "tx_underruns"))
                    elif out.path == "return":
                        self.null(f"gw{out.port[3]}", ("tx_frames", "tx_underruns", "return_forwarded"))
                    else:
                        self.null(f"net{out.port[2]}", ("tx_frames", "tx_underruns", "frag_released",
                                                        "drop_poisoned"))
                    # A fragment the egress merge is writing when the
                    # transmit side resets is rewound and counted
                    if window["domain"] in ("tx", "host") and out.path in ("pass", "released"):
                        self.null(f"net{out.port[2]}", ("frag_rewound",))

    @staticmethod
    def reset_reaches(window, out):
        domain = window["domain"]
        if domain in ("tx", "host"):
            return True
        if domain == "core":
            return out.path != "return"
        if domain == "sram":
            return out.path == "released"
        if domain in GW_PORTS:
            return out.path == "return" and out.port == f"net{domain[2]}"
        return False

    def fragment_holds(self, name):
        """Times in which the gateway TX cannot start a fragment, because its
        network port is receiving a frame still undecided after 64 bytes."""
        holds = []
        for frame in self.port_frames.get(f"net{name[2]}", []):
            needed = decision_length(frame.data)
            if needed > 62:
                holds.append((frame.sfd_ns + 62 * frame.period + HOLD_DELAY_NS,
                              frame.sfd_ns + needed * frame.period + HOLD_DELAY_NS))
        return holds

    def schedule_port(self, name, queue, holds=None):
        first = sorted([o for o in queue if o.path in ("ct", "return")], key=lambda o: o.ready)
        second = sorted([o for o in queue if o.path in ("pass", "released")], key=lambda o: o.ready)
        sums = []
        for items in (first, second):
            total = [0]
            for o in items:
                total.append(total[-1] + len(o.data))
            sums.append(total)
        # The return FIFO's own limit is modelled word by word in gw_frame
        limit = CT_FIFO_LIMIT if name.startswith("gw") else float("inf")
        late = holds is not None
        holds = sorted(holds or [])
        hold = 0
        t = 0.0
        sent = [0, 0]
        arrived = [0, 0]
        lists = (first, second)
        while sent[0] < len(first) or sent[1] < len(second):
            for k in range(2):
                while arrived[k] < len(lists[k]) and lists[k][arrived[k]].ready <= t:
                    arrived[k] += 1
            while hold < len(holds) and holds[hold][1] <= t:
                hold += 1
            held = hold < len(holds) and holds[hold][0] <= t
            if arrived[0] > sent[0]:
                k = 0
            elif arrived[1] > sent[1] and not held:
                k = 1
            else:
                times = [lists[k][sent[k]].ready for k in range(2)
                         if sent[k] < len(lists[k]) and lists[k][sent[k]].ready > t]
                if arrived[1] > sent[1]:
                    times.append(holds[hold][1])
                t = min(times)
                continue
            item = lists[k][sent[k]]
            sent[k] += 1
            waiting = sum(sums[m][arrived[m]] - sums[m][sent[m]] for m in range(2))
            gap = 11 if waiting > 1024 else 12
            end = t + (8 + len(item.data) + gap) * BYTE_NS
            if late:
                item.late_end = end
            else:
                if k == 0 and (t - item.ready) / BYTE_NS > limit:
                    raise Refused(f"{name} transmit backlog would reach {(t - item.ready) / BYTE_NS:.0f} "
                                  f"bytes at {t:.0f} ns, beyond its FIFO")
                item.tx_start = t
                item.tx_end = end
                if item.path == "ct" and item.source is not None:
                    self.max_latency = max(self.max_latency, t - item.source.start_ns)
            t = end

    # Final counts

    def finish(self):
        tail = float(self.case.get("tail_ns", 200_000))
        read_low = self.last_ns + tail
        read_high = read_low + READ_WINDOW_NS
        if self.tx_done > read_low:
            raise Refused(f"tail_ns too short: frames still leave at {self.tx_done:.0f} ns, "
                          f"after the counters are read at {read_low:.0f} ns")
        for entry in list(self.entries.values()):
            self.settle_entry(entry, read_low, read_high)

        # Transmit counts cross into the core, so a frame that ends near a
        # core reset may be counted before or after it
        core_resets = [w for w in self.windows if w["domain"] in ("core", "host")]
        for out in self.outputs:
            if any(out.tx_end + TX_SLACK_NS[out.path] < w["low"] for w in core_resets):
                continue
            near = any(out.tx_end - TX_SLACK_NS[out.path] <= w["high"] for w in core_resets)
            if out.port.startswith("gw"):
                block = f"net{out.port[2]}"
                self.count(block, "tx_frames", out.optional or near)
                if out.tx_er:
                    self.count(block, "tx_underruns", out.optional or near)
            elif out.fifo_forwarded is not None:
                # Sent only if the return FIFO took it; the count is a range
                if out.fifo_forwarded:
                    self.count(f"gw{out.port[3]}", "tx_frames", near)
            else:
                self.count(f"gw{out.port[3]}", "tx_frames", out.optional or near)
        if self.sram_errors:
            self.null("global", ("sram_corrected", "sram_uncorrectable"))
            self.note("SRAM error injection: sram_corrected and sram_uncorrectable depend on how many "
                      "words the design reads, so they are not compared")
        if self.max_latency:
            self.note(f"estimated worst cut-through latency {self.max_latency / 1000:.1f} us")

    def expect(self):
        ports = {}
        for name in GW_PORTS:
            paths = {"ct": [], "pass": [], "released": []}
            for out in self.outputs:
                if out.port == name:
                    paths[out.path].append(out.as_json())
            paths["counters"] = self.counter_block(name)
            ports[name] = paths
        for name in NET_PORTS:
            frames = [o.as_json() for o in self.outputs if o.port == name]
            ports[name] = {"return": frames, "counters": self.counter_block(name)}
        curve = {}
        for occupancy, refused in self.index_log:
            level = min(99, occupancy * 100 // 16384)
            bucket = curve.setdefault(level, [0, 0])
            bucket[0] += 1
            bucket[1] += refused
        return {
            "name": self.case.get("name", ""),
            "ports": ports,
            "global": {"counters": self.counter_block("global")},
            "index_curve": [[level, n, refused] for level, (n, refused) in sorted(curve.items())],
            "reset_reads": self.expected_reset_reads(),
            "counter_reads": self.expected_counter_reads(),
            "register_reads": self.expected_register_reads(),
            "int_samples": self.expected_int_samples(),
            "delete_flushes": [{"port": item["port"], "aborted": item["aborted"]} for item in self.delete_flushes],
            "notes": self.notes,
        }

    # Reads during traffic

    def register_after_reset(self, address, fetch_ns, end_ns):
        """Value of a register read at fetch_ns after a core or host reset
        that ended at end_ns, or None where the timing leaves it open."""
        if address >= 0x1000:
            return None
        if address == 0x0000:
            return 0x49505346
        if address == 0x0004:
            return VERSION_VALUE
        if address == 0x000C:
            # Storage is not ready while the index is cleared after the reset
            if fetch_ns < end_ns + STORAGE_CLEAR_NS - RELEASE_NS:
                ready = 0
            elif fetch_ns > end_ns + STORAGE_CLEAR_NS + 2 * RELEASE_NS:
                ready = 1
            else:
                return None
            if any(w["kind"] == "stop" and w["low"] <= fetch_ns <= w["high"] for w in self.windows):
                return None
            return 0xFF01 | (ready << 1)
        if address in REGISTER_DEFAULTS:
            return REGISTER_DEFAULTS[address]
        return 0

    def expected_reset_reads(self):
        """The words of each SPI read that starts right after a core or host
        reset ends. Word k is fetched at the first bit of data word k - 1,
        after the three header bytes and the turnaround byte."""
        reads = []
        for at_ns, domain, address, words in self.reset_reads:
            end = at_ns + DOMAIN_RESET_NS
            values = []
            for k in range(words):
                fetch = word_fetch_ns(end, k)
                values.append(self.register_after_reset(address + 4 * k, fetch, end))
            reads.append({"domain": domain, "address": address, "words": values})
        return reads

    def expected_counter_reads(self):
        """A counter read during traffic is compared only where the count is
        known to have settled: dgram_flushed after a storage reset or a port
        flush, when nothing later can flush that port again."""
        reads = []
        for at_ns, block, name in self.counter_reads:
            value = self.counter_block(block)[name]
            if name != "dgram_flushed" or not block.startswith("net"):
                value = None
            else:
                port = int(block[3])
                flushing = ("sram", "core", "host", block)
                later = any(w["domain"] in flushing and w["start"] > at_ns - RX_PIPE_NS for w in self.windows)
                if at_ns < self.flushed_settle[port] or later or self.flushed_settle[port] == 0:
                    value = None
            reads.append({"block": block, "name": name, "value": value})
        return reads

    # Interrupts and register reads during traffic

    def spi_busy(self):
        """Refuses a register read or write event that would wait for another SPI
        transfer, because its time decides what it sees."""
        transfers = []

        def length(bits):
            return SPI_SETUP_NS + bits * SPI_BIT_NS + SPI_SETUP_NS + 400

        for at_ns, address, words in self.register_reads:
            transfers.append((at_ns, at_ns + length(32 + 32 * words), f"register read at 0x{address:04X}", True))
        for at_ns, address, _ in self.register_writes:
            transfers.append((at_ns, at_ns + length(56), f"register write at 0x{address:04X}", True))
        for at_ns, block, name in self.counter_reads:
            transfers.append((at_ns, at_ns + length(64), f"counter read of {block}.{name}", False))
        for at_ns, domain in self.resets:
            if domain in NET_PORTS + GW_PORTS:
                transfers.append((at_ns, at_ns + 2 * length(56), f"{domain} reset", False))
        transfers.sort()
        for first, second in zip(transfers, transfers[1:]):
            if second[0] < first[1] and second[3]:
                raise Refused(f"the {second[2]} at {second[0]:.0f} ns starts while the {first[2]} still uses SPI")

    def core_resets(self):
        return [w for w in self.windows if w["domain"] in ("core", "host")]

    def irq_enable_at(self, t):
        steps = [(w["start"], None) for w in self.core_resets()]
        steps += [(at + SPI_WRITE_NS, value & 3) for at, address, value in self.register_writes
                  if address == IRQ_ENABLE]
        enable = self.initial_irq_enable
        for when, value in sorted(steps, key=lambda step: step[0]):
            if when > t:
                break
            enable = 0 if value is None else value
        return enable

    def irq_status_at(self, t):
        levels = {"net": 1, "gw": 1}
        for when, source, level in sorted(self.phy_changes):
            if when <= t:
                levels[source] = level
        return (levels["net"] == 0) | (levels["gw"] == 0) << 1

    def in_core_reset(self, t):
        return any(w["start"] <= t <= w["end"] + RELEASE_NS for w in self.core_resets())

    def int_pin_at(self, t):
        if self.in_core_reset(t):
            return 1
        return 0 if self.irq_status_at(t) & self.irq_enable_at(t) else 1

    def settled(self, function, t, what):
        """A value that does not change within IRQ_MARGIN_NS of t."""
        values = {function(t + d) for d in (-IRQ_MARGIN_NS, 0, IRQ_MARGIN_NS)}
        if len(values) > 1:
            raise Refused(f"{what} at {t:.0f} ns is within {IRQ_MARGIN_NS} ns of a change")
        return values.pop()

    def register_at(self, address, t):
        """A register read at t, or None where the case does not fix it."""
        if address >= 0x1000 or address in (CONTROL, 0x000C, 0x0040, 0x0044, 0x0048):
            return None
        if address == 0x0000:
            return 0x49505346
        if address == 0x0004:
            return VERSION_VALUE
        if address == IRQ_STATUS:
            return self.settled(self.irq_status_at, t, "an IRQ_STATUS read")
        if address == IRQ_ENABLE:
            return self.settled(self.irq_enable_at, t, "an IRQ_ENABLE read")
        if address in REGISTER_DEFAULTS:
            if self.core_resets():
                return None
            value = self.registers[address]
            writes = [(effect, v) for effect, a, v in self.cap_writes if a == address]
            if writes:
                value = self.start_registers[address]
                for effect, written in writes:
                    if effect <= t:
                        value = written
            return value
        return 0

    def expected_register_reads(self):
        """Each register_read event: its words, fetched as in expected_reset_reads,
        and host_int_n as CS_n falls. Reads that meet a core reset are not compared.
        Budget words were taken in time order during the run (budget_read)."""
        self.spi_busy()
        reads = []
        for number, (at_ns, address, words) in enumerate(self.register_reads):
            values = []
            for k in range(words):
                fetch = word_fetch_ns(at_ns, k)
                if any(w["start"] - IRQ_MARGIN_NS <= fetch and at_ns <= w["end"] + RELEASE_NS + IRQ_MARGIN_NS
                       for w in self.core_resets()):
                    values.append(None)
                elif (number, k) in self.budget_read_values:
                    values.append(self.budget_read_values[number, k])
                else:
                    values.append(self.register_at(address + 4 * k, fetch))
            pin = self.settled(self.int_pin_at, at_ns, "host_int_n")
            reads.append({"at_ns": at_ns, "address": address, "words": values, "int_n": pin})
        return reads

    def expected_int_samples(self):
        return [{"at_ns": at_ns, "int_n": self.settled(self.int_pin_at, at_ns, "host_int_n")}
                for at_ns in self.int_samples]

    def counter_block(self, block):
        values = {}
        for name, value in self.counters[block].items():
            if (block, name) in self.nulls:
                values[name] = None
            elif (block, name) in self.ranges:
                spread = self.range_spread(block)
                values[name] = {"min": max(0, value - spread), "max": value + spread}
            else:
                values[name] = value
        return values


def decision_length(frame):
    """Bytes the walker needs before it can decide a frame's path."""
    kind = classify(frame[:1536], False, 0)["kind"] if len(frame) >= 64 else "runt"
    if kind in ("fragment", "malformed"):
        return len(frame)
    position = 12
    ethertype = int.from_bytes(frame[12:14], "big")
    while ethertype in TAG_TYPES and position < 20:
        position += 4
        ethertype = int.from_bytes(frame[position:position + 2], "big")
    if kind != "ct" or ethertype != IPV6_TYPE:
        return min(len(frame), position + 2)
    naming = position + 8
    next_header = frame[naming]
    header = position + 42
    while next_header in EXTENSION_HEADERS and header + 2 <= len(frame):
        naming = header
        units = frame[header + 1]
        header += (units + 2) * 4 if next_header == AUTH_HEADER else (units + 1) * 8
        next_header = frame[naming]
    return naming + 1


def run_case(case):
    model = ScreenModel(case)
    return model.run()
