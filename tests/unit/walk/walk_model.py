"""Walker reference: frame builders, stream words and per-frame decisions."""

import struct
import zlib

EXTENSIONS = {0, 43, 60, 51, 135, 139, 140}
MASK32 = 0xFFFFFFFF

TAG_SOF, TAG_DATA, TAG_EOF, TAG_ABORT = 0x1, 0x2, 0x8, 0xF

EVENTS = ["rx_frames", "rx_fcs_errors", "rx_errors", "rx_runts", "rx_giants",
          "ct_frames", "fragments", "drop_shim", "drop_malformed",
          "drop_bad_fragment", "drop_atomic", "drop_small_first", "drop_rate",
          "drop_buffer_full", "rx_overflow", "charge_overflow"]


# Frame builders

def mac(n):
    return bytes([0x02, 0, 0, 0, 0, n & 0xFF])


def ethernet(payload, ether_type, tags=(), dst=1, src=2):
    head = mac(dst) + mac(src)
    for tpid, tci in tags:
        head += struct.pack(">HH", tpid, tci)
    return head + struct.pack(">H", ether_type) + payload


def ipv6(next_header, payload, payload_length=None, src=0x11, dst=0x22):
    if payload_length is None:
        payload_length = len(payload)
    source = bytes([0x20, 0x01, 0x0d, 0xb8] + [0] * 11 + [src & 0xFF])
    destination = bytes([0x20, 0x01, 0x0d, 0xb8] + [0] * 11 + [dst & 0xFF])
    header = struct.pack(">IHBB", 0x60000000, payload_length, next_header, 64)
    return header + source + destination + payload


def extension(next_header, length_bytes, kind=0):
    """Extension header of length_bytes; kind 51 uses the AH length rule."""
    if kind == 51:
        field = length_bytes // 4 - 2
    else:
        field = length_bytes // 8 - 1
    return bytes([next_header, field]) + bytes(index & 0xFF for index in range(2, length_bytes))


def fragment_header(next_header, offset, more, ident):
    return struct.pack(">BBHI", next_header, 0, (offset << 3) | (1 if more else 0), ident)


def tcp(length=20, port=0x1234):
    return struct.pack(">HH", port, 0x0050) + bytes((i * 7) & 0xFF for i in range(length - 4))


def pad60(frame):
    return frame + bytes(max(0, 60 - len(frame)))


def with_fcs(frame, good=True):
    fcs = zlib.crc32(frame) & MASK32
    if not good:
        fcs ^= 0x1
    return frame + struct.pack("<I", fcs)


# Stream words

def stream_words(data):
    """Padded frame bytes as (tag, data) words."""
    padded = b"\x00\x00" + data
    words = []
    for at in range(0, len(padded), 4):
        chunk = padded[at:at + 4]
        value = int.from_bytes(chunk.ljust(4, b"\x00"), "big")
        if at + 4 >= len(padded):
            words.append((0x4 + len(chunk) - 1, value))
        else:
            words.append((TAG_DATA, value))
    return words


def status_word(frame):
    return ((frame["fcs_ok"] << 31) | (frame["rx_er"] << 30) | (frame["truncated"] << 29)
            | (frame["overflow"] << 28) | ((frame["gtime"] & 0x3FF) << 16)
            | (len(frame["data"]) & 0xFFFF))


def receive(data, fcs_ok=True, rx_er=False, overflow_at=None, gtime=0):
    """The receive MAC's view of a frame: cut at 1,536 bytes, or at overflow_at."""
    truncated = len(data) > 1536
    if truncated:
        data = data[:1536]
    overflow = overflow_at is not None
    if overflow:
        data = data[:overflow_at]
    return {"data": data, "fcs_ok": int(fcs_ok), "rx_er": int(rx_er),
            "truncated": int(truncated), "overflow": int(overflow), "gtime": gtime}


# Decisions

def be16(buf, at):
    return int.from_bytes(buf[at:at + 2], "big")


def be32(buf, at):
    return int.from_bytes(buf[at:at + 4], "big")


def classify(frame, min_first):
    """Specification order up to step 5c. Returns (verdict, fields)."""
    data = frame["data"]
    length = len(data)
    if length < 64:
        return "runt", {}
    padded = b"\x00\x00" + data + bytes(4096)
    frame_end = length - 2

    at, tags = 14, 0
    while True:
        ether_type = be16(padded, at)
        if ether_type == 0x88B5:
            return "shim", {}
        if ether_type in (0x8100, 0x88A8) and tags < 2:
            tags += 1
            at += 4
            continue
        break
    if ether_type != 0x86DD:
        return "ct", {}

    l3 = at + 2
    payload_length = be16(padded, l3 + 4)
    next_header = padded[l3 + 6]
    packet_end = min(l3 + 40 + payload_length, frame_end)
    pos = l3 + 40
    while True:
        if next_header in EXTENSIONS:
            if pos + 2 > packet_end:
                return "malformed", {}
            field = padded[pos + 1]
            if next_header == 51:
                if field % 2:
                    return "malformed", {}
                size = (field + 2) * 4
            else:
                size = (field + 1) * 8
            if pos + size > packet_end:
                return "malformed", {}
            next_header = padded[pos]
            pos += size
        elif next_header == 44:
            if pos + 8 > packet_end:
                return "malformed", {}
            break
        else:
            return "ct", {}

    offset = be16(padded, pos + 2) >> 3
    more = padded[pos + 3] & 1
    data_pos = pos + 8
    full_end = l3 + 40 + payload_length
    data_len = full_end - data_pos
    fields = {"l3": l3, "data_pos": data_pos, "data_len": data_len & 0x7FF,
              "offset": offset, "more": more, "id": be32(padded, pos + 4),
              "len": length & 0x7FF, "gtime": frame["gtime"]}
    bad = (not frame["fcs_ok"] or frame["rx_er"] or frame["truncated"] or frame["overflow"]
           or full_end > frame_end or data_len == 0 or (more and data_len % 8)
           or offset * 8 + data_len > 65535)
    if bad:
        return "bad", fields
    if offset == 0 and not more:
        return "atomic", fields
    if offset == 0 and payload_length < min_first:
        return "small", fields

    walk = {"walk": 0, "nh": 0, "next": 0, "proto": 0, "ulp": 0}
    if offset == 0:
        walk = walk_first(padded, data_pos, data_len, padded[pos])
    fields.update(walk)
    return "fragment", fields


def walk_first(padded, data_pos, data_len, next_header):
    """Walk of a first fragment's fragmentable part, in bytes from data_pos."""
    x = 0
    while True:
        if next_header == 59:
            return {"walk": 2, "nh": 0, "next": 0, "proto": 59, "ulp": 0}
        if next_header == 44:
            return {"walk": 3, "nh": 0, "next": 0, "proto": 0, "ulp": 0}
        if next_header in EXTENSIONS:
            if x + 2 > data_len:
                return {"walk": 1, "nh": next_header, "next": x // 8, "proto": 0, "ulp": 0}
            field = padded[data_pos + x + 1]
            if next_header == 51:
                if field % 2:
                    return {"walk": 3, "nh": 0, "next": 0, "proto": 0, "ulp": 0}
                size = (field + 2) * 4
            else:
                size = (field + 1) * 8
            next_header = padded[data_pos + x]
            x += size
        else:
            if x + 4 > data_len:
                return {"walk": 1, "nh": next_header, "next": x // 8, "proto": 0, "ulp": 0}
            return {"walk": 2, "nh": 0, "next": 0, "proto": next_header,
                    "ulp": be32(padded, data_pos + x)}


class Policer:
    """Token bucket in 1/16 byte times."""

    def __init__(self):
        self.level = 0
        self.last = 0
        self.fresh = True

    def event(self, stamp, cost, depth):
        if self.fresh:
            self.level = depth
            self.fresh = False
        else:
            self.level = min(depth, self.level + 16 * ((stamp - self.last) & MASK32))
        self.last = stamp
        if self.level >= cost:
            self.level -= cost
            return True
        return False


class Walker:
    """Per-port state: policer, sequence number, buffer head, queued jobs."""

    def __init__(self, min_first=256, frag_cost=6667, frag_depth=53336, tracker_held=False):
        self.min_first = min_first
        self.frag_cost = frag_cost
        self.frag_depth = frag_depth
        self.tracker_held = tracker_held
        self.policer = Policer()
        self.seq = 0
        self.head = 0
        self.jobs_queued = 0
        self.charges_queued = 0

    def frame(self, frame, stamp):
        """Expected outcome of one frame: events, CT words, charge, job."""
        verdict, fields = classify(frame, self.min_first)
        data = frame["data"]
        words = stream_words(data)
        events = {"rx_frames"}
        if not frame["fcs_ok"]:
            events.add("rx_fcs_errors")
        if frame["rx_er"]:
            events.add("rx_errors")
        if frame["truncated"]:
            events.add("rx_giants")
        if frame["overflow"]:
            events.add("rx_overflow")
        outcome = {"verdict": verdict, "ct": None, "charge": None, "job": None,
                   "length": len(data)}

        if verdict == "fragment":
            if not self.policer.event(stamp, self.frag_cost, self.frag_depth):
                verdict = "rate"
            elif self.tracker_held and (self.jobs_queued >= 64 or len(words) > 4095 - self.head):
                verdict = "buffer_full"
            else:
                verdict = "job"
        outcome["verdict"] = verdict
        name = {"runt": "rx_runts", "shim": "drop_shim", "ct": "ct_frames",
                "malformed": "drop_malformed", "bad": "drop_bad_fragment",
                "atomic": "drop_atomic", "small": "drop_small_first", "rate": "drop_rate",
                "buffer_full": "drop_buffer_full", "job": None}[verdict]
        if name:
            events.add(name)
        if verdict in ("bad", "atomic", "small", "rate", "buffer_full", "job"):
            events.add("fragments")

        if verdict == "ct":
            cut = frame["rx_er"] or frame["truncated"] or frame["overflow"]
            final = (TAG_ABORT, 0) if cut else words[-1]
            outcome["ct"] = words[:-1] + [final]
            if self.tracker_held and self.charges_queued >= 512:
                events.add("charge_overflow")
            else:
                outcome["charge"] = {"seq": self.seq, "stamp": stamp, "len": len(data) & 0x7FF}
                self.seq = (self.seq + 1) & 0xFFFF
                self.charges_queued += 1
        if verdict == "job":
            job = dict(fields)
            job.update({"addr": self.head, "words": len(words), "stamp": stamp, "seq": self.seq})
            job["buffer"] = [value for _, value in words]
            outcome["job"] = job
            self.seq = (self.seq + 1) & 0xFFFF
            self.head = (self.head + len(words)) & 0xFFF
            self.jobs_queued += 1
        outcome["events"] = sorted(events, key=EVENTS.index)
        return outcome
