#!/usr/bin/env python3
"""Datagram index unit tests: each scenario runs on the RTL and its log is checked against the reference."""

import argparse
import os
import random
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, HERE)
from index_reference import (FLUSHED, HASH_KEYS, OP_DELETE, OP_INSERT, OP_LOOKUP,  # noqa: E402
                             OP_POISON, TIMEOUT, Checker, key_hash, pack, threshold)

RTL = [os.path.join(ROOT, "rtl", "index", "dgram_index.v")]
FLUSH = 4
SETTLE = 20_000


class Stimulus:
    """Script for the testbench: request queues per tracker port and global commands."""

    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.lines = []
        self.numbers = [0, 0, 0, 0]
        self.expect = {}

    def request(self, port, op, buckets=(0, 0, 0, 0), tags=(0, 0, 0, 0), slot=0, ref=None, delay=0, lag=0):
        by_ref = 0 if ref is None else 1
        value = slot if ref is None else ref
        self.lines.append(f"1 {port} {op} {delay} {lag} {by_ref} {value} "
                          f"{pack(buckets, 11):011x} {pack(tags, 18):018x}")
        number = self.numbers[port]
        self.numbers[port] += 1
        return number

    def lookup(self, port, key, **options):
        return self.request(port, OP_LOOKUP, key[0], key[1], **options)

    def insert(self, port, key, **options):
        return self.request(port, OP_INSERT, key[0], key[1], **options)

    def delete(self, port, ref, **options):
        return self.request(port, OP_DELETE, ref=ref, **options)

    def poison(self, port, ref, **options):
        return self.request(port, OP_POISON, ref=ref, **options)

    def flush(self, port, delay=0):
        """Port flush in the port's own request order."""
        return self.request(port, FLUSH, delay=delay)

    def wait(self, cycles):
        self.lines.append(f"0 {cycles}")

    def gtime(self, value):
        self.lines.append(f"2 {value % 1024}")

    def timeout(self, ms):
        self.lines.append(f"3 {ms}")

    def epoch(self, port):
        self.lines.append(f"4 {port}")

    def storage_reset(self):
        self.lines.append("5")

    def idle(self):
        self.lines.append("6")

    def settle(self, cycles=SETTLE):
        self.lines.append(f"7 {cycles}")

    def mark(self, number):
        self.lines.append(f"8 {number}")

    def arm(self, port, bucket):
        """Hold the port's next request until the sweep reads this bucket."""
        self.lines.append(f"9 {port} {bucket % 2048}")

    def ready(self):
        self.lines.append("11")

    def wait_sweep(self, bucket):
        self.lines.append(f"12 {bucket % 2048}")

    def core_reset(self, cycles):
        self.lines.append(f"13 {cycles}")

    def add(self, key, value):
        self.expect.setdefault(key, []).append(value)


def hashed_key(rng, port):
    source = bytes([0x20, 0x01, 0x0D, 0xB8]) + rng.randbytes(12)
    destination = bytes([0x20, 0x01, 0x0D, 0xB8]) + rng.randbytes(12)
    ident = rng.getrandbits(32)
    return key_hash(source, destination, ident, port)


def crowded_key(rng, spread):
    return ([rng.randrange(spread) for _ in range(4)], [rng.getrandbits(18) for _ in range(4)])


def fixed_key(buckets, tag):
    return (list(buckets), [tag] * 4)


# Directed scenarios

def basic(rng):
    s = Stimulus("basic", "insert, lookup, delete and poison on every port with hashed keys")
    s.timeout(10)
    s.gtime(40)
    keys = [[hashed_key(rng, p) for _ in range(6)] for p in range(4)]
    inserted = [[s.insert(p, k) for k in keys[p]] for p in range(4)]
    for p in range(4):
        for k in keys[p]:
            s.add("found", (p, s.lookup(p, k)))
        s.add("match", (p, s.lookup(p, keys[(p + 1) % 4][0]), 0))
    s.idle()
    for p in range(4):
        s.delete(p, inserted[p][0])
        s.add("match", (p, s.lookup(p, keys[p][0]), 0))
        s.poison(p, inserted[p][1])
        s.add("found", (p, s.lookup(p, keys[p][1])))
    s.settle()
    return s


def adjacent_inserts(rng):
    s = Stimulus("r5_adjacent_inserts", "two and four inserts into one bucket in adjacent cycles take different slots")
    s.gtime(10)
    key = fixed_key((77, 77, 77, 77), 0x155)
    first = s.insert(0, key)
    second = s.insert(1, key, delay=1)
    s.add("distinct_slots", ((0, first), (1, second)))
    s.idle()
    key = fixed_key((300, 301, 302, 303), 0x2AA)
    numbers = [s.insert(p, key, delay=p) for p in range(4)]
    s.idle()
    for a in range(4):
        for b in range(a + 1, 4):
            s.add("distinct_slots", ((a, numbers[a]), (b, numbers[b])))
    for p in range(4):
        s.add("match", (p, s.lookup(p, key), 1 << p))
    s.idle()
    key = fixed_key((5, 6, 7, 8), 0x3)
    for p in range(4):
        s.insert(p, key)
        s.insert(p, key)
    s.settle()
    return s


def exhaustion(rng):
    s = Stimulus("exhaustion", "eight candidates taken, the ninth insert is refused")
    s.gtime(200)
    key = fixed_key((1000, 1001, 1002, 1003), 0x1234)
    numbers = [s.insert(0, key) for _ in range(8)]
    s.idle()
    for i, number in enumerate(numbers):
        s.add("slot", (0, number, ((i >> 1) << 12) | ((1000 + (i >> 1)) << 1) | (i & 1)))
    s.add("full", (0, s.insert(0, key)))
    s.add("full", (2, s.insert(2, fixed_key((1000, 1001, 1002, 1003), 7))))
    s.add("match", (0, s.lookup(0, key), 0xFF))
    s.idle()
    s.delete(0, numbers[5])
    s.idle()
    s.add("slot", (1, s.insert(1, key), (2 << 12) | (1002 << 1) | 1))
    s.settle()
    return s


def aging(rng):
    s = Stimulus("aging", "lookups stop matching at thr, inserts claim and the sweep clears at thr + 32")
    for ms in (1, 10, 25):
        thr = threshold(ms)
        base = rng.randrange(1024)
        s.timeout(ms)
        s.gtime(base)
        key = fixed_key([rng.randrange(2048) for _ in range(4)], ms)
        s.insert(0, key)
        s.idle()
        s.gtime(base + thr - 1)
        s.add("match", (0, s.lookup(0, key), 1))
        s.idle()
        s.gtime(base + thr)
        s.add("match", (0, s.lookup(0, key), 0))
        s.idle()
        s.add("match", (0, s.lookup(0, key, lag=1), 1))
        s.idle()
        s.gtime(base + thr + 31)
        s.settle()
        s.mark(ms)
        s.settle()
        s.mark(100 + ms)
        s.add("quiet", (TIMEOUT, 0, ms, 100 + ms))
        s.gtime(base + thr + 32)
        s.settle()

    # claims: all eight candidates of one key aged, one of them poisoned
    s.timeout(1)
    s.gtime(100)
    key = fixed_key((11, 22, 33, 44), 0x777)
    owners = [0, 1, 2, 3, 0, 1, 2, 3]
    numbers = [s.insert(p, key) for p in owners]
    s.idle()
    s.poison(owners[0], numbers[0])
    s.idle()
    s.gtime(163)
    s.add("full", (2, s.insert(2, fixed_key((11, 22, 33, 44), 5))))
    s.idle()
    s.gtime(164)
    claim = s.insert(3, fixed_key((11, 22, 33, 44), 6))
    s.add("slot", (3, claim, (0 << 12) | (11 << 1)))
    s.settle()
    for port, count in enumerate((4, 2, 2, 2)):
        s.add("total", (TIMEOUT, port, count))
    return s


def sweep_epoch(rng):
    s = Stimulus("sweep_epoch", "a port flush bumps the epoch; the sweep clears and counts the old entries")
    s.timeout(10)
    s.gtime(500)
    keys = {p: [crowded_key(rng, 2048) for _ in range(20)] for p in (2, 3)}
    for p in (2, 3):
        for key in keys[p]:
            s.insert(p, key)
    s.idle()
    s.epoch(2)
    s.idle()
    for key in keys[2][:5]:
        s.add("match", (2, s.lookup(2, key), 0))
    for key in keys[3][:5]:
        s.lookup(3, key)
    s.settle()
    s.add("total", (FLUSHED, 2, 20))
    s.add("total", (FLUSHED, 3, 20))
    s.epoch(2)
    s.epoch(2)
    s.epoch(3)
    s.settle()
    return s


# Port A against one sweep step of bucket X. The trigger fires when the sweep reads X - lead, and the
# request is raised after the delay. Each case names a port A access that must be seen (cycles after the
# sweep's read of X, write) or must not be seen.
HAZARDS = [
    ("sweep_hazard_insert_read_cycle", "an insert writes the swept bucket in the sweep's read cycle; "
     "the sweep write is dropped and the new entry survives", "insert", 2, 2, (0, 1), None),
    ("sweep_hazard_insert_load_cycle", "an insert writes the swept bucket in the cycle after the sweep's read",
     "insert", 2, 3, (1, 1), None),
    ("sweep_hazard_insert_write_cycle", "an insert writes the swept bucket in the sweep's write cycle",
     "insert", 1, 0, (3, 1), None),
    ("sweep_hazard_read_load", "an insert reads the swept bucket in the cycle after the sweep's read and "
     "claims the aged entry, which is counted once", "insert", 1, 2, (1, 0), None),
    ("sweep_hazard_read_decide", "an insert reads the swept bucket while the sweep decides and claims "
     "the aged entry, which is counted once", "insert", 1, 3, (2, 0), None),
    ("sweep_hazard_read_final", "an insert that would read the swept bucket in the sweep's write cycle "
     "waits a cycle and finds the entry cleared", "insert", 1, 4, None, (3, 0)),
    ("sweep_hazard_lookup_final", "a lookup that would read the swept bucket in the sweep's write cycle "
     "waits a cycle and does not match the aged entry", "lookup", 1, 4, None, (3, 0)),
    ("sweep_hazard_poison", "a poison of the other way of the swept bucket drops the sweep write, so the "
     "aged entry stays until the next pass", "poison", 2, 3, (1, 1), None),
]


def hazard(rng, case):
    name, description, kind, lead, delay, hit, absent = case
    s = Stimulus(name, description)
    s.timeout(1)
    s.gtime(300)
    bucket = 1500 + 8 * HAZARDS.index(case)
    key = fixed_key((bucket, 9, 10, 11), 0x42)
    s.wait_sweep(bucket + 1)
    s.mark(1)
    if kind == "poison":
        live = s.insert(1, key)
        s.idle()
        s.insert(0, key, lag=64)
        s.arm(1, bucket - lead)
        s.poison(1, live, delay=delay)
        s.idle()
        s.wait(1500)
        s.mark(2)
        s.add("quiet", (TIMEOUT, 0, 1, 2))
    elif kind == "lookup":
        s.insert(0, key, lag=64)
        s.idle()
        s.arm(0, bucket - lead)
        s.add("match", (0, s.lookup(0, key, delay=delay), 0))
    else:
        s.insert(0, key, lag=64)
        s.idle()
        s.arm(2, bucket - lead)
        own = fixed_key((bucket, 9, 10, 11), 0x43)
        s.add("slot", (2, s.insert(2, own, delay=delay), bucket << 1))
        s.add("match", (2, s.lookup(2, own), 1))
    if hit:
        s.add("hits", hit)
    if absent:
        s.add("absent", absent)
    s.settle()
    s.add("total", (TIMEOUT, 0, 1))
    return s


def fairness(rng):
    s = Stimulus("port_a_fairness", "all four trackers request port A in every cycle")
    s.gtime(60)
    for _ in range(60):
        for p in range(4):
            s.lookup(p, crowded_key(rng, 2048))
    s.settle(100)
    return s


def epoch_burst(rng):
    s = Stimulus("epoch_burst", "flushes soon after each other each move the epoch at once, and the sixteenth "
                 "within two passes is owed until the sweep has cleared the value it returns to")
    s.timeout(10)
    s.gtime(20)
    s.wait_sweep(10)
    # Flushes with nothing inserted leave the epoch where it is
    for _ in range(20):
        s.epoch(2)
    s.idle()
    keys = [crowded_key(rng, 2048) for _ in range(17)]
    for key in keys[:16]:
        s.insert(1, key)
        s.flush(1)
    s.idle()
    s.add("match", (1, s.lookup(1, keys[15]), 0))
    s.add("full", (1, s.insert(1, keys[16])))
    other = crowded_key(rng, 2048)
    s.insert(0, other)
    s.add("found", (0, s.lookup(0, other)))
    s.idle()
    s.wait(20_000)
    for key in keys[:16]:
        s.add("match", (1, s.lookup(1, key), 0))
    s.insert(1, keys[16])
    s.add("found", (1, s.lookup(1, keys[16])))
    s.settle()
    s.add("total", (FLUSHED, 1, 16))
    s.add("total", (FLUSHED, 2, 0))
    return s


def epoch_unclean(rng):
    s = Stimulus("epoch_unclean_pass", "a dropped flush write keeps its epoch value retired for one more pass")
    s.timeout(10)
    s.gtime(50)
    bucket = 700
    key = fixed_key((bucket, 1, 2, 3), 0x99)
    s.insert(0, key)
    s.insert(1, key)
    s.idle()
    live = 0
    s.wait_sweep(bucket + 1)
    s.epoch(1)
    s.arm(0, bucket - 2)
    s.poison(0, live, delay=3)
    s.idle()
    for _ in range(14):
        s.insert(1, crowded_key(rng, 2048))
        s.flush(1)
    s.idle()
    s.wait_sweep(bucket + 2)
    s.insert(1, crowded_key(rng, 2048))
    s.flush(1)
    s.settle()
    s.expect["hits"] = [(1, 1)]
    s.expect["passes_between_bumps"] = 3
    s.add("total", (FLUSHED, 1, 16))
    return s


def old_epoch_busy(rng):
    s = Stimulus("old_epoch_busy", "entries of an old epoch are not free for an insert until the sweep clears them")
    s.timeout(10)
    s.gtime(90)
    bucket = 900
    key = fixed_key((bucket, bucket, bucket, bucket), 0x5A)
    for _ in range(8):
        s.insert(2, key)
    s.idle()
    s.wait_sweep(bucket + 1)
    s.epoch(2)
    s.idle()
    other = fixed_key((bucket, bucket, bucket, bucket), 0x5B)
    s.add("full", (3, s.insert(3, other)))
    s.idle()
    s.gtime(90 + threshold(10) + 32)
    s.add("full", (3, s.insert(3, other)))
    s.settle()
    s.add("slot", (3, s.insert(3, other), bucket << 1))
    s.settle()
    s.add("total", (FLUSHED, 2, 8))
    return s


def epoch_owed(rng):
    s = Stimulus("epoch_owed", "a port whose epoch move is owed is refused while the other ports are served, "
                 "and a storage reset ends the wait")
    s.timeout(10)
    s.gtime(20)
    s.ready()
    s.wait_sweep(10)
    keys = [crowded_key(rng, 2048) for _ in range(16)]
    for key in keys:
        s.insert(3, key)
        s.flush(3)
    s.idle()
    others = {p: [crowded_key(rng, 2048) for _ in range(4)] for p in (0, 1, 2)}
    for p, pool in others.items():
        for key in pool:
            s.insert(p, key)
    s.add("full", (3, s.insert(3, keys[0])))
    for p, pool in others.items():
        for key in pool:
            s.add("found", (p, s.lookup(p, key)))
    s.add("match", (3, s.lookup(3, keys[15]), 0))
    s.idle()
    s.storage_reset()
    s.ready()
    fresh = crowded_key(rng, 2048)
    s.insert(3, fresh)
    s.add("found", (3, s.lookup(3, fresh)))
    s.settle()
    s.expect["epoch_wait_limit"] = 8
    return s


def fill(s, rng, port, count, spread=2048):
    keys = []
    for _ in range(count):
        key = crowded_key(rng, spread)
        s.insert(port, key)
        keys.append(key)
    return keys


def storage_reset(rng):
    s = Stimulus("storage_reset", "a storage reset clears every bank and counts each valid entry as flushed")
    s.timeout(25)
    s.gtime(10)
    counts = {0: 100, 1: 40, 2: 0, 3: 2600}
    keys = {p: fill(s, rng, p, n) for p, n in counts.items()}
    s.idle()
    s.storage_reset()
    s.ready()
    for p in range(4):
        for key in keys[p][:4]:
            s.add("match", (p, s.lookup(p, key), 0))
    s.idle()
    key = keys[3][0]
    s.add("slot", (3, s.insert(3, key), key[0][0] << 1))
    s.settle(40_000)
    s.core_reset(5)
    s.ready()
    s.settle()
    return s


def sweep_rate(rng):
    s = Stimulus("sweep_rate", "entries spread over every bucket all age at once and are cleared within 1 ms")
    s.timeout(1)
    s.gtime(0)
    for p in range(4):
        fill(s, rng, p, 500)
    s.idle()
    s.mark(1)
    s.gtime(64)
    s.wait(90_000)
    s.mark(2)
    s.expect["cleared_by"] = (1, 2)
    s.settle()
    return s


# Random scenarios

def random_mix(rng, name, description, keys_per_port, spread, operations, hashed=False):
    s = Stimulus(name, description)
    s.timeout(rng.choice((1, 2)))
    now = rng.randrange(1024)
    s.gtime(now)
    pools = []
    for p in range(4):
        if hashed:
            pools.append([hashed_key(rng, p) for _ in range(keys_per_port)])
        else:
            pools.append([crowded_key(rng, spread) for _ in range(keys_per_port)])
    inserted = [[] for _ in range(4)]
    for n in range(operations):
        p = rng.randrange(4)
        roll = rng.random()
        delay = rng.choice((0, 0, 0, 1, 2, 5))
        lag = rng.choice((0, 0, 1, 2))
        if roll < 0.4:
            s.lookup(p, rng.choice(pools[p]), delay=delay, lag=lag)
        elif roll < 0.75:
            inserted[p].append(s.insert(p, rng.choice(pools[p]), delay=delay, lag=lag))
        elif roll < 0.87 and inserted[p]:
            s.delete(p, rng.choice(inserted[p]), delay=delay)
        elif roll < 0.995 and inserted[p]:
            s.poison(p, rng.choice(inserted[p]), delay=delay)
        else:
            s.flush(p, delay=delay)
        if n % 40 == 39:
            if rng.random() < 0.3:
                s.idle()
            else:
                s.wait(rng.randrange(50, 300))
            now += rng.choice((0, 1, 3, 8, 20))
            s.gtime(now)
        if n == operations // 2:
            s.settle()
        if n == (3 * operations) // 4:
            s.idle()
            s.storage_reset()
            s.ready()
    s.settle()
    return s


SCENARIOS = [
    basic, adjacent_inserts, exhaustion, aging, sweep_epoch,
    *[lambda rng, case=case: hazard(rng, case) for case in HAZARDS],
    fairness,
    epoch_burst, epoch_unclean, epoch_owed, old_epoch_busy,
    storage_reset, sweep_rate,
    lambda rng: random_mix(rng, "random_crowded", "four ports on a few crowded buckets", 12, 3, 3000),
    lambda rng: random_mix(rng, "random_hashed", "four ports with hashed keys", 40, 2048, 2000, hashed=True),
]


# Running

def check_hash():
    sys.path.insert(0, os.path.join(ROOT, "model"))
    try:
        import screen_model
    except ImportError:
        print("hash: the reference model cannot be imported, so the hash is not cross-checked")
        return False
    rng = random.Random(5)
    for _ in range(200):
        source, destination = rng.randbytes(16), rng.randbytes(16)
        ident, port = rng.getrandbits(32), rng.randrange(4)
        buckets, tags = key_hash(source, destination, ident, port)
        words = screen_model.key_words(source, destination, ident, port)
        for b in range(4):
            if screen_model.bank_hash(words, HASH_KEYS[b]) != (buckets[b], tags[b]):
                print("hash: the contract hash and the reference model disagree")
                return False
    print("hash: 200 keys hash alike in this test and in the reference model")
    return True


def build(build_dir, rtl, simulator):
    os.makedirs(build_dir, exist_ok=True)
    bench = os.path.join(HERE, "tb_dgram_index.v")
    if simulator == "icarus":
        image = os.path.join(build_dir, "tb_dgram_index.vvp")
        command = ["iverilog", "-g2005", "-Wall", "-Wno-timescale", "-o", image, bench] + rtl
        run = ["vvp", "-n", image]
    else:
        objects = os.path.join(build_dir, "verilator")
        command = ["verilator", "--binary", "--timing", "-O2", "-j", "2", "--default-language", "1364-2005",
                   "--top-module", "tb_dgram_index", "-Mdir", objects, bench] + rtl
        run = [os.path.join(objects, "Vtb_dgram_index")]
    print("build: " + " ".join(os.path.basename(c) for c in command))
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:] + result.stderr[-4000:])
        raise SystemExit(f"build: {simulator} failed")
    return run


def run_scenario(scenario, run, build_dir, seed):
    rng = random.Random(seed)
    stimulus = scenario(rng)
    stimulus_file = os.path.join(build_dir, stimulus.name + ".stim")
    log_file = os.path.join(build_dir, stimulus.name + ".log")
    with open(stimulus_file, "w") as f:
        f.write("\n".join(stimulus.lines) + "\n")
    if os.path.exists(log_file):
        os.remove(log_file)
    print(f"{stimulus.name}: {stimulus.description}")
    started = time.time()
    result = subprocess.run(run + [f"+stimulus={stimulus_file}", f"+log={log_file}"],
                            capture_output=True, text=True, timeout=1800)
    for line in (result.stdout + result.stderr).splitlines():
        if line.strip() and "$finish" not in line and not line.strip().startswith("- "):
            print("  " + line)
    if result.returncode != 0 or not os.path.exists(log_file):
        print(f"  FAIL: the simulation did not finish (exit {result.returncode})")
        return False
    with open(log_file) as f:
        lines = f.readlines()
    checker = Checker(lines, stimulus.expect, log=print)
    try:
        ok = checker.run()
    except (KeyError, IndexError, ValueError) as error:
        print(f"  MISMATCH the log lacks what the checks need ({error!r})")
        ok = False
    if ok and "cleared_by" in stimulus.expect:
        ok = cleared_in_time(checker, stimulus.expect["cleared_by"])
    ops = len(checker.accepts)
    events = sum(len(v) for kind in checker.pulses.values() for v in kind)
    elapsed = time.time() - started
    verdict = "pass" if ok else f"FAIL ({len(checker.errors)} mismatches)"
    print(f"  {ops} operations, {events} events, longest wait {getattr(checker, 'worst_wait', 0)} operations, "
          f"{checker.end} cycles, {elapsed:.1f} s: {verdict}")
    return ok


def cleared_in_time(checker, marks):
    start, stop = (checker.marks[m] for m in marks)
    cleared = [c for port in checker.pulses[TIMEOUT] for c in port if c >= start]
    if not cleared:
        print("  MISMATCH no entry was cleared after the entries aged")
        return False
    print(f"  {len(cleared)} entries cleared, the last {max(cleared) - start} cycles after they aged")
    if max(cleared) > stop:
        print("  MISMATCH the sweep did not clear every aged entry within 1 ms")
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "index", "unit"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", nargs="*", default=RTL, help="design files (a mutated copy for the bug check)")
    parser.add_argument("--only", nargs="*", help="scenario names to run")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator",
                        help="Verilator is fast; Icarus also shows unknown values on the outputs")
    args = parser.parse_args()

    passed = failures = 0
    if check_hash():
        passed += 1
    else:
        failures += 1
    run = build(args.build, args.rtl, args.simulator)
    for n, scenario in enumerate(SCENARIOS):
        seed = args.seed * 1000 + n
        if args.only and scenario(random.Random(seed)).name not in args.only:
            continue
        if run_scenario(scenario, run, args.build, seed):
            passed += 1
        else:
            failures += 1
    print(f"{passed} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
