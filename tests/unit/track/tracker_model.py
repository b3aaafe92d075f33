"""Fragment tracker reference for the unit tests, written from the specification."""

import struct
import zlib

EXTENSIONS = {0, 43, 60, 51, 135, 139, 140}
OPEN_END = 8191
RING_WORDS = 98304
RING_BLOCK = 512
RING_MARGIN = 21
FLOOR = -1048576


def rotl32(value, amount):
    value &= 0xFFFFFFFF
    return ((value << amount) | (value >> (32 - amount))) & 0xFFFFFFFF


def key_hash(keys, source, destination, identification, port):
    """Bucket and tag of each bank for one key."""
    words = [int.from_bytes(source[i:i + 4], 'big') for i in range(0, 16, 4)]
    words += [int.from_bytes(destination[i:i + 4], 'big') for i in range(0, 16, 4)]
    words += [identification, port & 3]
    result = []
    for key in keys:
        h = key
        for w in words:
            h = (rotl32(h ^ w, 7) + key) & 0xFFFFFFFF
        h ^= h >> 15
        h = (h + rotl32(h, 11)) & 0xFFFFFFFF
        result.append((h & 0x7FF, (h >> 11) & 0x3FFFF))
    return result


def ext_header(next_header, length_units, fill=0x5A, kind=None):
    """Extension header of (length_units) 8-byte units."""
    if kind == 51:
        # Authentication Header: length field in 4-byte units minus two
        field = length_units * 2 - 2
    else:
        field = length_units - 1
    body = bytes([next_header, field]) + bytes([fill]) * (length_units * 8 - 2)
    return body


def upper_header(proto, ulp):
    return ulp.to_bytes(4, 'big') + bytes(range(16))


class Fragment:
    """One IPv6 fragment frame and the job fields the walker gives for it."""

    def __init__(self, source, destination, identification, offset, more, data,
                 unfragmentable=b'', first_nh=None, vlan=0):
        self.source = source
        self.destination = destination
        self.identification = identification
        self.offset = offset
        self.more = more
        self.data = data
        ethernet = bytes.fromhex('020000000001') + bytes.fromhex('020000000002')
        for _ in range(vlan):
            ethernet += bytes.fromhex('8100') + bytes.fromhex('0064')
        ethernet += bytes.fromhex('86dd')
        fragment_nh = first_nh
        if unfragmentable:
            nh0 = 0
        else:
            nh0 = 44
        fragment_header = bytes([fragment_nh, 0]) + struct.pack('>H', (offset << 3) | more) + \
            struct.pack('>I', identification)
        if unfragmentable:
            unfragmentable = bytes([44]) + unfragmentable[1:]
        payload = unfragmentable + fragment_header + data
        ipv6 = struct.pack('>IHBB', 0x60000000, len(payload), nh0, 64) + source + destination
        frame = ethernet + ipv6 + payload
        if len(frame) < 60:
            frame += bytes(60 - len(frame))
        frame += struct.pack('<I', zlib.crc32(frame) & 0xFFFFFFFF)
        self.frame = frame
        self.length = len(frame)
        self.l3 = 16 + 4 * vlan
        self.data_pos = self.l3 + 40 + len(unfragmentable) + 8
        self.data_len = len(data)
        self.padded = bytes(2) + frame
        self.words = (len(self.padded) + 3) // 4
        self.walk = (0, 0, 0, 0, 0)
        if offset == 0:
            self.walk = first_walk(first_nh, data, more)

    def units(self):
        return (self.data_len + 7) // 8

    def buffer_words(self):
        padded = self.padded + bytes(-len(self.padded) % 4)
        return [int.from_bytes(padded[i:i + 4], 'big') for i in range(0, len(padded), 4)]


def walk_steps(nh, x, offset, data, more):
    """Walk over one fragment's data; returns ('paused', nh, x), ('done', proto, ulp) or ('malformed',)."""
    while True:
        if nh == 59:
            return ('done', 59, 0)
        if nh == 44:
            return ('malformed',)
        start = 8 * (x - offset)
        need = 2 if nh in EXTENSIONS else 4
        if start + need > len(data):
            return ('paused', nh, x) if more else ('malformed',)
        if nh not in EXTENSIONS:
            return ('done', nh, int.from_bytes(data[start:start + 4], 'big'))
        length = data[start + 1]
        if nh == 51:
            if length & 1:
                return ('malformed',)
            advance = length // 2 + 1
        else:
            advance = length + 1
        nh = data[start]
        x += advance


def first_walk(nh, data, more):
    """Job walk fields of a first fragment: (walk, nh, next, proto, ulp)."""
    result = walk_steps(nh, 0, 0, data, more)
    if result[0] == 'paused':
        return (1, result[1], result[2], 0, 0)
    if result[0] == 'done':
        return (2, 0, 0, result[1], result[2])
    return (3, 0, 0, 0, 0)


class TokenBucket:
    def __init__(self):
        self.level = 0
        self.last = 0
        self.fresh = True

    def charge(self, stamp, cost, depth):
        if self.fresh:
            self.level = depth
            self.fresh = False
        else:
            self.level = min(depth, self.level + 16 * ((stamp - self.last) % (1 << 32)))
        self.last = stamp
        if self.level >= cost:
            self.level -= cost
            return True
        return False


class Datagram:
    def __init__(self, gtime):
        self.created = gtime
        self.holes = [(0, OPEN_END)]
        self.walk = ('none',)
        self.records = []
        self.poisoned = False


class TrackerModel:
    def __init__(self, port, timeout=10, held_cost=80, held_depth=655360,
                 credit_cap=73728, fast_cap=4096, keys=(0x9E3779B9, 0x7F4A7C15, 0x85EBCA6B, 0xC2B2AE35)):
        self.port = port
        self.timeout = timeout
        self.held_cost = held_cost
        self.held_depth = held_depth
        self.credit_cap = credit_cap
        self.fast_cap = fast_cap
        self.keys = keys
        self.datagrams = {}
        self.policer = TokenBucket()
        self.c1 = 0
        self.c2 = 0
        self.credit_last = 0
        self.credit_fresh = True
        self.head = 0
        self.blocks = {}
        self.events = []
        self.passed = []
        self.released = []
        self.release_denied = 0
        self.lookups = []

    # Ring limit in gtime units
    def ring_limit(self):
        return self.threshold() + RING_MARGIN

    def refill(self, stamp):
        if self.credit_fresh:
            self.c1, self.c2 = self.credit_cap, self.fast_cap
            self.credit_fresh = False
        else:
            elapsed = (stamp - self.credit_last) % (1 << 32)
            self.c1 = min(self.credit_cap, self.c1 + elapsed)
            self.c2 = min(self.fast_cap, self.c2 + elapsed)
        self.credit_last = stamp

    def cut_through(self, seq, stamp, length):
        self.refill(stamp)
        self.c1 = max(FLOOR, self.c1 - (length + 20))
        self.c2 = max(FLOOR, self.c2 - (length + 20))

    def flush(self):
        self.datagrams = {}
        self.policer.fresh = True
        self.credit_fresh = True

    def ring_clear(self):
        self.head = 0
        self.blocks = {}

    def allocate(self, words, gtime):
        start = self.head
        if start + words > RING_WORDS:
            start = 0
        end = start + words - 1
        limit = self.ring_limit()

        def young(block):
            if block not in self.blocks:
                return False
            return (gtime - self.blocks[block]) % 1024 < limit
        if start % RING_BLOCK == 0 and young(start // RING_BLOCK):
            return None
        if end // RING_BLOCK != start // RING_BLOCK and young(end // RING_BLOCK):
            return None
        self.blocks[start // RING_BLOCK] = gtime
        self.blocks[end // RING_BLOCK] = gtime
        self.head = end + 1
        return start

    def emit(self, name):
        self.events.append(name)

    def poison(self, datagram, reason):
        datagram.poisoned = True
        for _ in datagram.records:
            self.emit('drop_poisoned')
        self.emit(reason)

    def threshold(self):
        return (self.timeout * 125 + 3) // 4

    def job(self, frag, stamp, gtime, seq, desc_bad=False, ring_bad=False, index_full=False):
        self.lookups.append(key_hash(self.keys, frag.source, frag.destination, frag.identification, self.port))
        key = (frag.source, frag.destination, frag.identification)
        datagram = self.datagrams.get(key)
        # A timed-out datagram no longer matches, and its fragment starts a new one
        if datagram is not None and (gtime - datagram.created) % 1024 >= self.threshold():
            datagram = None
            del self.datagrams[key]

        # Lookup, or insert a new datagram
        if datagram is not None:
            if desc_bad:
                datagram.poisoned = True
                self.emit('drop_poisoned')
                return
            if datagram.poisoned:
                self.emit('drop_poisoned')
                return
        else:
            if index_full:
                self.emit('drop_index_full')
                return
            datagram = Datagram(gtime)
            self.datagrams[key] = datagram

        # Overlap and holes
        first = frag.offset
        last = frag.offset + frag.units() - 1
        hit = None
        for i, (a, b) in enumerate(datagram.holes):
            if a <= first and last <= b and (frag.more or b == OPEN_END):
                hit = i
        if hit is None:
            self.poison(datagram, 'drop_overlap')
            return
        a, b = datagram.holes[hit]
        pieces = []
        if first > a:
            pieces.append((a, first - 1))
        if frag.more and last < b:
            pieces.append((last + 1, b))
        holes = datagram.holes[:hit] + pieces + datagram.holes[hit + 1:]
        if len(holes) > 3:
            self.emit('drop_holes')
            return

        # Walk
        walk = datagram.walk
        completed = False
        failure = None
        current = None
        if walk[0] == 'done':
            pass
        elif frag.offset == 0:
            code, nh, nxt, proto, ulp = frag.walk
            if code == 1:
                walk = ('paused', nh, nxt, 1, frag.offset + frag.units())
                current = walk
            elif code == 2:
                walk = ('done', proto, ulp)
                completed = True
            else:
                failure = 'drop_malformed'
        elif walk[0] == 'paused' and frag.offset == walk[4]:
            result = walk_steps(walk[1], walk[2], frag.offset, frag.data, frag.more)
            walk, completed, failure = self.advance(walk, result, frag)
            current = walk if walk[0] == 'paused' and failure is None else None
        while current is not None and failure is None:
            following = [r for r in datagram.records if r['frag'].offset == walk[4]]
            if not following:
                break
            if ring_bad:
                failure = 'drop_poisoned'
                break
            held = following[0]['frag']
            result = walk_steps(walk[1], walk[2], held.offset, held.data, held.more)
            walk, completed, failure = self.advance(walk, result, held)
            current = walk if walk[0] == 'paused' and failure is None else None
        if failure is not None:
            self.poison(datagram, failure)
            return

        # Pass or hold
        if walk[0] == 'done':
            datagram.holes = holes
            datagram.walk = walk
            self.refill(stamp)
            cost = frag.length + 28
            if self.c1 >= cost and self.c2 >= cost:
                self.c1 -= cost
                self.c2 -= cost
                passed = True
                self.passed.append((frag, walk[1], walk[2]))
            else:
                passed = False
            if completed and datagram.records:
                for record in datagram.records:
                    self.c1 = min(self.credit_cap, self.c1)
                    cost = record['frag'].length + 28
                    if self.c1 >= cost:
                        self.c1 -= cost
                        self.released.append((record['frag'], walk[1], walk[2]))
                    else:
                        self.release_denied += 1
                datagram.records = []
            if not holes:
                del self.datagrams[key]
                self.emit('dgram_complete')
            self.emit('frag_passed' if passed else 'drop_egress')
            return

        if len(datagram.records) >= 64:
            self.poison(datagram, 'drop_records')
            return
        datagram.holes = holes
        datagram.walk = walk
        if not self.policer.charge(stamp, self.held_cost * frag.length, self.held_depth):
            self.emit('drop_held_rate')
            return
        words = 1 + (frag.words + 1) // 2
        address = self.allocate(words, gtime)
        if address is None:
            self.emit('drop_ring')
            return
        datagram.records.append({'frag': frag, 'address': address})
        self.emit('frag_held')

    @staticmethod
    def advance(walk, result, frag):
        """Walk state after walking one more fragment in offset order."""
        if result[0] == 'done':
            return ('done', result[1], result[2]), True, None
        if result[0] == 'malformed':
            return walk, False, 'drop_malformed'
        k = walk[3] + 1
        if k == 3:
            return walk, False, 'drop_span'
        return ('paused', result[1], result[2], k, frag.offset + frag.units()), False, None
