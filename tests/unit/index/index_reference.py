# Datagram index reference and log checker

import itertools

MASK32 = 0xFFFFFFFF
HASH_KEYS = (0x9E3779B9, 0x7F4A7C15, 0x85EBCA6B, 0xC2B2AE35)
GTIME_WRAP = 1024
FREE_MARGIN = 32
CYCLES_PER_MS = 90_000
CLEAR_CYCLES = 2048

OP_LOOKUP, OP_INSERT, OP_DELETE, OP_POISON = 0, 1, 2, 3

TIMEOUT, FLUSHED, UNCOUNTED = "timeout", "flushed", "uncounted"


# Keyed hash

def rotl32(value, amount):
    value &= MASK32
    return ((value << amount) | (value >> (32 - amount))) & MASK32


def key_words(source, destination, ident, port):
    words = [int.from_bytes(address[4 * i:4 * i + 4], "big")
             for address in (source, destination) for i in range(4)]
    return words + [ident & MASK32, port & 3]


def bank_hash(words, key):
    h = key
    for word in words:
        h = (rotl32(h ^ word, 7) + key) & MASK32
    h ^= h >> 15
    h = (h + rotl32(h, 11)) & MASK32
    return h & 0x7FF, (h >> 11) & 0x3FFFF


def key_hash(source, destination, ident, port, keys=HASH_KEYS):
    words = key_words(source, destination, ident, port)
    pairs = [bank_hash(words, keys[b]) for b in range(4)]
    return [p[0] for p in pairs], [p[1] for p in pairs]


def pack(values, width):
    return sum(v << (width * i) for i, v in enumerate(values))


def unpack(value, width, count=4):
    return [(value >> (width * i)) & ((1 << width) - 1) for i in range(count)]


def threshold(timeout_ms):
    return (timeout_ms * 125 + 3) // 4


def candidate_slot(i, buckets):
    return ((i >> 1) << 12) | (buckets[i >> 1] << 1) | (i & 1)


def age(now, then):
    return (now - then) % GTIME_WRAP


# Log reading

class Timeline:
    """A value that changes at known cycles; value_at(c) is the value seen at edge c."""

    def __init__(self, initial):
        self.changes = [(-1, initial)]

    def set(self, cycle, value):
        self.changes.append((cycle, value))

    def value_at(self, cycle):
        value = self.changes[0][1]
        for at, v in self.changes:
            if at <= cycle:
                value = v
            else:
                break
        return value

    def points(self, low, high):
        """Cycles in [low, high] where the value may differ from the value at low."""
        return [at for at, _ in self.changes if low < at <= high]


class Entry:
    def __init__(self, slot, port, epoch, ctime, tag, created):
        self.slot = slot
        self.port = port
        self.epoch = epoch
        self.ctime = ctime
        self.tag = tag
        self.created = created
        self.poisoned_at = None


class CheckError(Exception):
    pass


class Checker:
    """Replays a testbench log against the rules of the datagram index.

    Port A operations are exact.  The sweep removes an entry at a time the
    checker does not know, so an entry that has become removable may or may
    not be present; every observation must fit one of the two, and each
    removed entry must be counted once under one of the counters its history
    allows.
    """

    def __init__(self, lines, expect=None, log=print):
        self.log = log
        self.expect = expect or {}
        self.errors = []
        self.table = {}
        self.removed = []
        self.results = {}
        self.accepts = []
        self.responses = []
        self.pulses = {TIMEOUT: [[] for _ in range(4)], FLUSHED: [[] for _ in range(4)]}
        self.passes = []
        self.epoch_requests = [[] for _ in range(4)]
        self.epoch_done = [[] for _ in range(4)]
        self.bumps = [[] for _ in range(4)]
        self.owed = [Timeline(0) for _ in range(4)]
        self.gtime = Timeline(0)
        self.timeout = Timeline(10)
        self.ready = Timeline(1)
        self.resets = []
        self.marks = {}
        self.hits = []
        self.settles = []
        self.skipped = []
        self.raised = []
        self.end = None
        self.tb_errors = []
        self.parse(lines)

    # Parsing

    def parse(self, lines):
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            kind, cycle = fields[0], int(fields[1])
            args = fields[2:]
            if kind == "A":
                port, op, gtime, slot = (int(a) for a in args[:4])
                self.accepts.append(dict(cycle=cycle, port=port, op=op, gtime=gtime, slot=slot,
                                         buckets=unpack(int(args[4], 16), 11),
                                         tags=unpack(int(args[5], 16), 18),
                                         field_port=int(args[6]), number=int(args[7])))
            elif kind == "R":
                self.responses.append(dict(cycle=cycle, port=int(args[0]), match=int(args[1], 16),
                                           poison=int(args[2], 16), slot=int(args[3]), full=int(args[4])))
            elif kind in ("T", "F"):
                mask = int(args[0], 16)
                for p in range(4):
                    if mask >> p & 1:
                        self.pulses[TIMEOUT if kind == "T" else FLUSHED][p].append(cycle)
            elif kind == "G":
                self.gtime.set(cycle, int(args[0]))
            elif kind == "M":
                self.timeout.set(cycle, int(args[0]))
            elif kind == "Q":
                self.epoch_requests[int(args[0])].append(cycle)
            elif kind == "E":
                self.epoch_done[int(args[0])].append(cycle)
            elif kind == "B":
                self.bumps[int(args[0])].append(cycle)
            elif kind == "O":
                self.owed[int(args[0])].set(cycle, int(args[1]))
            elif kind == "S":
                self.resets.append(cycle)
            elif kind == "Y":
                self.ready.set(cycle, int(args[0]))
            elif kind == "P":
                self.passes.append(cycle)
            elif kind == "K":
                self.marks[int(args[0])] = cycle
            elif kind == "W":
                self.hits.append((cycle, int(args[0]), int(args[1]), int(args[2])))
            elif kind == "L":
                self.settles.append(cycle)
            elif kind == "V":
                self.raised.append((cycle, int(args[0])))
            elif kind == "U":
                self.skipped.append((cycle, int(args[0]), int(args[1])))
            elif kind == "X":
                self.tb_errors.append(line.strip())
            elif kind == "Z":
                self.end = cycle

    def fail(self, message):
        self.errors.append(message)
        if len(self.errors) <= 20:
            self.log("  MISMATCH " + message)

    # Time-dependent state

    def epoch_at(self, port, cycle):
        """Moves of the port's epoch seen by this cycle, counted without the wrap of the 4-bit value."""
        return sum(1 for b in self.bumps[port] if b <= cycle)

    def blocked(self, op):
        """An operation is refused when its port's epoch move is owed in the cycle after its grant."""
        return bool(self.owed[op["port"]].value_at(op["cycle"] + 1))

    def free_age(self, cycle):
        return threshold(self.timeout.value_at(cycle)) + FREE_MARGIN

    def aged(self, entry, cycle):
        return age(self.gtime.value_at(cycle), entry.ctime) >= self.free_age(cycle)

    def old(self, entry, cycle):
        return entry.epoch < self.epoch_at(entry.port, cycle)

    def poisoned(self, entry, cycle):
        return entry.poisoned_at is not None and entry.poisoned_at <= cycle

    def change_points(self, entry, low, high):
        points = {low, high}
        points.update(self.gtime.points(low, high))
        points.update(self.timeout.points(low, high))
        points.update(b for b in self.bumps[entry.port] if low < b <= high)
        if entry.poisoned_at is not None and low < entry.poisoned_at <= high:
            points.add(entry.poisoned_at)
        return sorted(points)

    def sweep_labels(self, entry, until):
        """Counters under which the sweep could have removed the entry by this cycle."""
        labels = set()
        for cycle in self.change_points(entry, entry.created, until):
            if self.old(entry, cycle):
                labels.add(FLUSHED)
            elif self.aged(entry, cycle):
                labels.add(UNCOUNTED if self.poisoned(entry, cycle) else TIMEOUT)
        return labels

    def removable(self, entry, until):
        return bool(self.sweep_labels(entry, until))

    def remove(self, entry, labels, cycle, why):
        if not labels:
            raise CheckError(f"entry in slot {entry.slot} removed ({why}) with no counter it could take")
        del self.table[entry.slot]
        self.removed.append((entry.port, frozenset(labels), cycle, why))

    # Port A operations

    def window(self, op):
        return op["cycle"] - 1, op["response"]["cycle"] + 1

    def lookup(self, op):
        low, high = self.window(op)
        port, response = op["port"], op["response"]
        thr_low, thr_high = threshold(self.timeout.value_at(low)), threshold(self.timeout.value_at(high))
        epoch_low, epoch_high = self.epoch_at(port, low), self.epoch_at(port, high)
        blocked = self.blocked(op)
        for i in range(8):
            slot = candidate_slot(i, op["buckets"])
            entry = self.table.get(slot)
            got_match = response["match"] >> i & 1
            got_poison = response["poison"] >> i & 1
            if entry is None or blocked:
                options = {(0, 0)}
            else:
                options = set()
                for thr, epoch in ((thr_low, epoch_low), (thr_high, epoch_high)):
                    hit = (entry.port == port and entry.epoch == epoch and entry.tag == op["tags"][i >> 1]
                           and age(op["gtime"], entry.ctime) < thr)
                    options.add((1, int(entry.poisoned_at is not None)) if hit else (0, 0))
                if self.removable(entry, high):
                    options.add((0, 0))
            if (got_match, got_poison) not in options:
                self.fail(f"LOOKUP port {port} at {op['cycle']}: candidate {i} (slot {slot}) gave match "
                          f"{got_match} poison {got_poison}, expected one of {sorted(options)}")

    def insert_status(self, entry, low, high):
        """free, busy or unsure for an insert whose decision falls in [low, high]."""
        if entry is None:
            return "free"
        states = set()
        for cycle in self.change_points(entry, low, high):
            if self.old(entry, cycle):
                states.add("unsure")
            elif self.aged(entry, cycle):
                states.add("free")
            else:
                states.add("unsure" if self.removable(entry, cycle) else "busy")
        return states.pop() if len(states) == 1 else "unsure"

    def insert(self, op):
        low, high = self.window(op)
        port, response = op["port"], op["response"]
        slots = [candidate_slot(i, op["buckets"]) for i in range(8)]
        status = [self.insert_status(self.table.get(s), low, high) for s in slots]
        if self.blocked(op):
            if not response["full"]:
                self.fail(f"INSERT port {port} at {op['cycle']}: took slot {response['slot']} while the "
                          f"port's epoch move was owed")
            return
        if response["full"]:
            if "free" in status:
                self.fail(f"INSERT port {port} at {op['cycle']}: full, but candidate "
                          f"{status.index('free')} is free ({status})")
            return
        slot = response["slot"]
        if slot not in slots:
            self.fail(f"INSERT port {port} at {op['cycle']}: slot {slot} is not a candidate")
            return
        chosen = slots.index(slot)
        if status[chosen] == "busy" or "free" in status[:chosen]:
            self.fail(f"INSERT port {port} at {op['cycle']}: took candidate {chosen}, statuses {status}")
        if any(low <= b <= high for b in self.bumps[port]):
            self.fail(f"INSERT port {port} at {op['cycle']}: the port's epoch changed during the insert")
        old = self.table.get(slot)
        if old is not None:
            labels = self.sweep_labels(old, high)
            if not self.old(old, low):
                labels.add(UNCOUNTED if self.poisoned(old, high) else TIMEOUT)
            self.remove(old, labels, op["cycle"], "claimed by an insert")
        self.table[slot] = Entry(slot, port, self.epoch_at(port, low), op["gtime"],
                                 op["tags"][chosen >> 1], op["cycle"])

    def owned(self, op):
        entry = self.table.get(op["slot"])
        if entry is None or entry.port != op["port"]:
            return None
        return entry

    def delete(self, op):
        entry = self.owned(op)
        if entry is not None:
            labels = self.sweep_labels(entry, op["response"]["cycle"]) | {UNCOUNTED}
            self.remove(entry, labels, op["cycle"], "deleted")

    def poison(self, op):
        entry = self.owned(op)
        if entry is not None and entry.poisoned_at is None:
            entry.poisoned_at = op["cycle"]

    # Whole-table events

    def storage_clear(self, cycle):
        for entry in list(self.table.values()):
            self.remove(entry, self.sweep_labels(entry, cycle) | {FLUSHED}, cycle, "storage reset")

    def settle(self, cycle):
        for entry in list(self.table.values()):
            labels = self.sweep_labels(entry, cycle)
            if labels:
                self.remove(entry, labels, cycle, "sweep")

    def check_counts(self, cycle, where):
        for port in range(4):
            removed = [labels for p, labels, at, _ in self.removed if p == port and at <= cycle]
            demand = {TIMEOUT: sum(1 for c in self.pulses[TIMEOUT][port] if c <= cycle),
                      FLUSHED: sum(1 for c in self.pulses[FLUSHED][port] if c <= cycle)}
            demand[UNCOUNTED] = len(removed) - demand[TIMEOUT] - demand[FLUSHED]
            feasible = demand[UNCOUNTED] >= 0
            for size in (1, 2, 3):
                for subset in itertools.combinations((TIMEOUT, FLUSHED, UNCOUNTED), size):
                    supply = sum(1 for labels in removed if labels & set(subset))
                    if sum(demand[label] for label in subset) > supply:
                        feasible = False
            if not feasible:
                fixed_t = sum(1 for labels in removed if labels == {TIMEOUT})
                fixed_f = sum(1 for labels in removed if labels == {FLUSHED})
                self.fail(f"{where}: port {port} counted {demand[TIMEOUT]} timeouts and "
                          f"{demand[FLUSHED]} flushes for {len(removed)} removed entries "
                          f"({fixed_t} surely timed out, {fixed_f} surely flushed)")

    # Whole run

    def run(self):
        for line in self.tb_errors:
            self.fail("testbench: " + line)
        if self.end is None:
            self.fail("the log has no end line, so the run did not finish")
        self.pair_responses()
        events = []
        for op in self.accepts:
            if "response" in op:
                events.append((op["response"]["cycle"], 0, "op", op))
        for cycle in self.ready.points(-1, 1 << 62):
            if self.ready.value_at(cycle):
                events.append((cycle, 1, "clear", None))
        for cycle in self.settles:
            events.append((cycle, 2, "settle", None))
        if self.end is not None:
            events.append((self.end, 3, "end", None))
        events.sort(key=lambda e: (e[0], e[1]))
        for cycle, _, kind, op in events:
            try:
                if kind == "op":
                    {OP_LOOKUP: self.lookup, OP_INSERT: self.insert,
                     OP_DELETE: self.delete, OP_POISON: self.poison}[op["op"]](op)
                elif kind == "clear":
                    self.storage_clear(cycle)
                elif kind == "settle":
                    self.settle(cycle)
                    self.check_counts(cycle, f"settle at {cycle}")
                else:
                    self.settle(cycle)
                    self.check_counts(cycle, "end of run")
            except CheckError as error:
                self.fail(str(error))
        self.check_ready()
        self.check_fairness()
        self.check_epochs()
        self.check_passes()
        self.check_expectations()
        return not self.errors

    def pair_responses(self):
        order = sorted(self.accepts, key=lambda op: op["cycle"])
        responses = sorted(self.responses, key=lambda r: r["cycle"])
        for op in order:
            if op["field_port"] != op["port"]:
                self.fail(f"request on tracker port {op['port']} carries port field {op['field_port']}")
        for earlier, later in zip(order, order[1:]):
            if later["cycle"] == earlier["cycle"]:
                self.fail(f"two requests accepted at {later['cycle']}")
        for op, response in zip(order, responses):
            if response["port"] != op["port"] or response["cycle"] <= op["cycle"]:
                self.fail(f"response on port {response['port']} at {response['cycle']} does not answer "
                          f"the request of port {op['port']} accepted at {op['cycle']}")
                return
            op["response"] = response
            self.results[(op["port"], op["number"])] = op
        if len(responses) != len(order):
            self.fail(f"{len(order)} requests accepted but {len(responses)} responses")

    def check_fairness(self):
        """Round robin: a raised request waits behind at most three operations of the other trackers."""
        accepts = sorted((op["cycle"], op["port"]) for op in self.accepts)
        worst = 0
        for port in range(4):
            raised = sorted(c for c, p in self.raised if p == port)
            granted = sorted(c for c, p in accepts if p == port)
            for start, grant in zip(raised, granted):
                ahead = sum(1 for c, p in accepts if start < c < grant and p != port)
                worst = max(worst, ahead)
                if ahead > 3 and self.ready.value_at(start) and not any(
                        start <= r <= grant for r in self.resets):
                    self.fail(f"port {port}: request raised at {start} waited behind {ahead} operations")
        self.worst_wait = worst

    def check_ready(self):
        for pulse in self.resets:
            falls = [c for c in self.ready.points(pulse - 1, pulse + 8) if not self.ready.value_at(c)]
            rises = [c for c in self.ready.points(pulse, 1 << 62) if self.ready.value_at(c)]
            if not falls:
                self.fail(f"ready did not fall after the storage reset at {pulse}")
                continue
            if not rises:
                self.fail(f"ready never rose after the storage reset at {pulse}")
                continue
            low = rises[0] - falls[0]
            self.log(f"  storage reset at {pulse}: ready low for {low} cycles")
            if low < CLEAR_CYCLES:
                self.fail(f"ready was low for only {low} cycles, less than the {CLEAR_CYCLES}-cycle clear")
            if low > CLEAR_CYCLES + 64:
                self.fail(f"ready was low for {low} cycles, more than the clear needs")
            busy = [op["cycle"] for op in self.accepts if falls[0] <= op["cycle"] <= rises[0]]
            if busy:
                self.fail(f"a request was accepted at {busy[0]} while the index was not ready")

    def check_epochs(self):
        """Every flush is answered at once and leaves the port's earlier entries behind; a value comes
        back only after two pass starts, the first after the move that left it."""
        limit = self.expect.get("epoch_wait_limit", 8)
        need = self.expect.get("passes_between_bumps", 2)
        clears = self.clear_ends()
        for port in range(4):
            requests, dones, bumps = self.epoch_requests[port], self.epoch_done[port], self.bumps[port]
            if len(requests) != len(dones):
                self.fail(f"port {port}: {len(requests)} epoch requests but {len(dones)} answers")
            for request, done in zip(requests, dones):
                if done <= request:
                    self.fail(f"port {port}: epoch answer at {done} before its request at {request}")
                if done - request > limit:
                    self.fail(f"port {port}: epoch answer took {done - request} cycles")
                self.check_separation(port, done, clears)
            for cycle, value in self.owed[port].changes[1:]:
                near = [b for b in bumps if abs(b - cycle) <= 1] + [c for c in clears if abs(c - cycle) <= 3]
                if not value and not near:
                    self.fail(f"port {port}: owed epoch move dropped at {cycle} with neither a move nor a clear")
            for n in range(15, len(bumps)):
                left, back = bumps[n - 15], bumps[n]
                if any(left < c <= back for c in clears):
                    continue
                between = sum(1 for p in self.passes if left <= p < back - 1)
                if between < need:
                    self.fail(f"port {port}: move {n + 1} at {back} returns to the value left at {left} "
                              f"after {between} sweep pass starts (needs {need})")

    def check_separation(self, port, done, clears):
        """A flush with no move and no owed move is right only if the port inserted nothing since the last move."""
        if any(abs(b - done) <= 2 for b in self.bumps[port]) or self.owed[port].value_at(done + 1):
            return
        since = max([b for b in self.bumps[port] if b < done] + [c for c in clears if c < done] + [0])
        for op in self.accepts:
            if (op["port"] == port and op["op"] == OP_INSERT and "response" in op
                    and since < op["response"]["cycle"] < done and not op["response"]["full"]):
                self.fail(f"port {port}: flush answered at {done} without a move, but the insert accepted at "
                          f"{op['cycle']} wrote the current epoch")
                return

    def clear_ends(self):
        return [c for c in self.ready.points(-1, 1 << 62) if self.ready.value_at(c)]

    def check_passes(self):
        starts = [0] + self.passes + ([self.end] if self.end is not None else [])
        gaps = [b - a for a, b in zip(starts, starts[1:])]
        if gaps:
            self.log(f"  sweep: {len(self.passes)} passes, longest gap {max(gaps)} cycles")
            if max(gaps) > CYCLES_PER_MS:
                self.fail(f"a sweep pass took {max(gaps)} cycles, more than 1 ms")

    def check_expectations(self):
        expect = self.expect
        for port, number in expect.get("full", []):
            op = self.results.get((port, number))
            if op is None or not op["response"]["full"]:
                self.fail(f"port {port} request {number} should have found every candidate taken")
        for (port_a, number_a), (port_b, number_b) in expect.get("distinct_slots", []):
            a, b = self.results[(port_a, number_a)], self.results[(port_b, number_b)]
            if a["response"]["full"] or b["response"]["full"] or a["response"]["slot"] == b["response"]["slot"]:
                self.fail(f"inserts {port_a}/{number_a} and {port_b}/{number_b} did not take different slots")
        for port, number, slot in expect.get("slot", []):
            got = self.results[(port, number)]["response"]
            if got["full"] or got["slot"] != slot:
                self.fail(f"port {port} request {number} should have taken slot {slot}, got {got}")
        for port, number in expect.get("found", []):
            op = self.results.get((port, number))
            if op is None or op["response"]["match"] == 0:
                self.fail(f"port {port} request {number} should have found its key")
        for port, number, mask in expect.get("match", []):
            got = self.results[(port, number)]["response"]["match"]
            if got != mask:
                self.fail(f"port {port} request {number} should have matched {mask:02x}, got {got:02x}")
        for kind, port, start, stop in expect.get("quiet", []):
            low, high = self.marks[start], self.marks[stop]
            seen = [c for c in self.pulses[kind][port] if low <= c <= high]
            if seen:
                self.fail(f"{kind} on port {port} at {seen[0]}, inside the quiet interval {low}..{high}")
        for kind, port, count in expect.get("total", []):
            got = len(self.pulses[kind][port])
            if got != count:
                self.fail(f"port {port}: {got} {kind} events, expected {count}")
        for offset, write in expect.get("hits", []):
            if not any(h[2] == offset and h[3] == write for h in self.hits):
                self.fail(f"port A never {'wrote' if write else 'read'} the swept bucket {offset} cycles "
                          f"after the sweep read it")
        for offset, write in expect.get("absent", []):
            if any(h[2] == offset and h[3] == write for h in self.hits):
                self.fail(f"port A {'wrote' if write else 'read'} the swept bucket {offset} cycles "
                          f"after the sweep read it")
        for port, count in expect.get("skipped_max", []):
            got = sum(1 for _, p, _ in self.skipped if p == port)
            if got > count:
                self.fail(f"port {port}: {got} requests skipped for want of a slot")
