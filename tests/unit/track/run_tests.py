#!/usr/bin/env python3
"""Tracker unit tests: each scenario runs on the RTL in Icarus and on the Python reference."""

import argparse
import itertools
import os
import random
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from tracker_model import (Fragment, TrackerModel, ext_header, upper_header)  # noqa: E402

PORT = 1
SOURCE = bytes.fromhex('20010db8000000000000000000000001')
DESTINATION = bytes.fromhex('20010db80000000000000000000000ff')
DEFAULT_KEYS = (0x9E3779B9, 0x7F4A7C15, 0x85EBCA6B, 0xC2B2AE35)


def chain(headers, proto, ulp, payload):
    """Fragmentable data: extension headers (value, units), then the upper layer and payload."""
    data = b''
    values = [h[0] for h in headers] + [proto]
    for i, (value, units) in enumerate(headers):
        data += ext_header(values[i + 1], units, kind=value)
    if proto != 59:
        data += upper_header(proto, ulp)
    data += bytes((i * 7) & 0xFF for i in range(payload))
    return values[0], data


def datagram(ident, first_nh, data, sizes, source=SOURCE):
    """Fragments of one datagram; every size but the last is a multiple of 8."""
    fragments = []
    offset = 0
    for i, size in enumerate(sizes):
        more = 1 if i < len(sizes) - 1 else 0
        piece = data[offset * 8:offset * 8 + size]
        fragments.append(Fragment(source, DESTINATION, ident, offset, more, piece, first_nh=first_nh))
        offset += size // 8
    return fragments


def simple_datagram(ident, count, size=64, proto=17, ulp=0x04D20050, source=SOURCE):
    """Datagram whose walk completes in the first fragment."""
    nh, data = chain([], proto, ulp, size * count)
    return datagram(ident, nh, data[:size * count], [size] * count, source=source)


def aborted_jobs(flushes):
    """Jobs that a flush interrupted: fewer jobs finished than were taken, after earlier aborts."""
    aborted = set()
    for taken, finished in flushes:
        if finished + len(aborted) < taken:
            aborted.add(taken)
    return aborted


class Scenario:
    checks = ()

    def __init__(self, name, timeout=10, held_cost=80, held_depth=655360, credit_cap=73728,
                 fast_cap=4096, keys=DEFAULT_KEYS):
        self.name = name
        self.config = dict(timeout=timeout, held_cost=held_cost, held_depth=held_depth,
                           credit_cap=credit_cap, fast_cap=fast_cap, keys=keys)
        self.items = []
        self.seq = 0
        self.stamp = 1000

    def advance(self, byte_times):
        self.stamp = (self.stamp + byte_times) % (1 << 32)

    def gtime(self):
        return (self.stamp * 8 // 32000) % 1024

    def frag(self, fragment, idle=0, desc_bad=False, ring_bad=False, index_full=False, collide=False,
             collide_unreadable=False):
        flags = (1 if desc_bad else 0) | (2 if ring_bad else 0) | (4 if index_full else 0) | \
            (8 if collide else 0) | (16 if collide_unreadable else 0)
        self.items.append(('job', fragment, self.stamp, self.gtime(), self.seq, flags))
        self.seq = (self.seq + 1) % 65536
        self.advance(fragment.length + 20 + idle)

    def cut_through(self, length, idle=0, stamp_step=None):
        self.items.append(('ct', self.seq, self.stamp, length))
        self.seq = (self.seq + 1) % 65536
        self.advance(length + 20 + idle if stamp_step is None else stamp_step)

    def wait(self):
        self.items.append(('wait',))

    def flush(self, delay):
        self.items.append(('flush', delay))

    def gap(self, cycles):
        self.items.append(('gap', cycles))

    def block(self, cycles):
        self.items.append(('block', cycles))

    def ring_clear(self):
        self.items.append(('ringclear',))

    def caps(self, credit_cap, fast_cap):
        self.items.append(('caps', credit_cap, fast_cap))

    def write(self, path):
        c = self.config
        line = 'cfg %x %x %x %x %x %x %x %x %x\n'
        with open(path, 'w') as out:
            out.write(line % (c['timeout'], c['held_cost'], c['held_depth'], c['credit_cap'], c['fast_cap'],
                              *c['keys']))
            for item in self.items:
                if item[0] == 'job':
                    _, f, stamp, gtime, seq, flags = item
                    walk, nh, nxt, proto, ulp = f.walk
                    words = f.buffer_words()
                    out.write('job %x %x %x %x %x %x %x %x %x %x %x %x %x %x %x %x 0 %x\n' % (
                        flags, f.length, f.l3, f.data_pos, f.data_len, f.offset, f.more, f.identification,
                        stamp, gtime, walk, nh, nxt, proto, ulp, seq, len(words)))
                    out.write(' '.join('%08x' % w for w in words) + '\n')
                elif item[0] == 'ct':
                    out.write('ct %x %x %x\n' % item[1:])
                elif item[0] == 'wait':
                    out.write('wait\n')
                elif item[0] == 'flush':
                    out.write('flush %x\n' % item[1])
                elif item[0] == 'gap':
                    out.write('gap %x\n' % item[1])
                elif item[0] == 'block':
                    out.write('block %x\n' % item[1])
                elif item[0] == 'ringclear':
                    out.write('ringclear\n')
                elif item[0] == 'caps':
                    # Change the caps once every earlier event has been decided
                    out.write('wait\n')
                    out.write(line % (c['timeout'], c['held_cost'], c['held_depth'], item[1], item[2], *c['keys']))
            out.write('end\n')

    def expect(self, flushes):
        """Run the reference, applying each flush where the RTL took it.

        Each flush is (jobs taken, jobs finished); a job taken but not finished was aborted."""
        model = TrackerModel(PORT, **self.config)
        points = list(flushes)
        jobs = 0
        while points and points[0][0] == 0:
            model.flush()
            points.pop(0)
        aborted = aborted_jobs(flushes)
        for item in self.items:
            if item[0] == 'job':
                jobs += 1
                if jobs not in aborted:
                    self.run_job(model, item)
                while points and points[0][0] == jobs:
                    model.flush()
                    points.pop(0)
            elif item[0] == 'ct':
                model.cut_through(*item[1:])
            elif item[0] == 'ringclear':
                model.ring_clear()
            elif item[0] == 'caps':
                model.credit_cap, model.fast_cap = item[1:]
        return model

    @staticmethod
    def run_job(model, item):
        _, f, stamp, gtime, seq, flags = item
        model.job(f, stamp, gtime, seq, desc_bad=bool(flags & 1), ring_bad=bool(flags & 2),
                  index_full=bool(flags & 4))


def parse_log(path):
    log = {'events': [], 'passed': [], 'released': [], 'denied': 0, 'lookups': [], 'errors': [],
           'flushes': [], 'blocks': [], 'summary': None}
    if not os.path.exists(path):
        return log
    for line in open(path):
        parts = line.split()
        if not parts:
            continue
        tag = parts[0]
        if tag == 'E':
            log['events'].append(parts[1])
        elif tag == 'P':
            log['passed'].append((int(parts[1]), int(parts[2]), int(parts[3], 16), int(parts[4], 16),
                                  parts[5] if len(parts) > 5 else ''))
        elif tag == 'R':
            log['released'].append((int(parts[1]), int(parts[2]), int(parts[3], 16), int(parts[4], 16),
                                    parts[5] if len(parts) > 5 else ''))
        elif tag == 'D':
            log['denied'] += 1
        elif tag == 'L':
            buckets = int(parts[1], 16)
            tags = int(parts[2], 16)
            log['lookups'].append([((buckets >> (11 * b)) & 0x7FF, (tags >> (18 * b)) & 0x3FFFF) for b in range(4)])
        elif tag == 'F':
            log['flushes'].append((int(parts[1]), int(parts[2])))
        elif tag == 'B':
            log['blocks'].append((int(parts[1]), int(parts[2])))
        elif tag == 'S':
            log['summary'] = line.strip()
        elif tag == 'X':
            log['errors'].append(line.strip())
    return log


def frame_hex(fragment):
    return ''.join('%08x' % w for w in fragment.buffer_words())


def delivered_frames(log):
    return [p[4] for p in log['passed']] + [r[4] for r in log['released']]


def check_all_delivered(scenario, log):
    """Every fragment sent reaches the egress exactly once."""
    sent = sorted(frame_hex(item[1]) for item in scenario.items if item[0] == 'job')
    got = sorted(delivered_frames(log))
    if sent != got:
        return ['not every fragment delivered exactly once: %d sent, %d delivered' % (len(sent), len(got))]
    return []


def check_no_held_rate(scenario, log):
    if 'drop_held_rate' in log['events']:
        return ['held-data policer refused in-order traffic']
    return []


def check_held_rate_capped(scenario, log):
    """Held bytes stay within the policer's depth plus its rate over the run."""
    jobs = [item for item in scenario.items if item[0] == 'job']
    span = (jobs[-1][2] - jobs[0][2]) % (1 << 32)
    held = sum(item[1].length for item, e in zip(jobs, [e for e in log['events'] if e in ('frag_held', 'drop_held_rate', 'frag_passed')])
               if e == 'frag_held')
    allowed = (scenario.config['held_depth'] + 16 * span) // scenario.config['held_cost']
    problems = []
    if 'drop_held_rate' not in log['events']:
        problems.append('reversed traffic was never capped')
    if held > allowed:
        problems.append('held %d bytes, more than the %d the policer allows' % (held, allowed))
    return problems


def check_lowered_caps(scenario, log):
    """Each lowered cap refuses the fragment or record that exceeds it."""
    counts = (log['events'].count('drop_egress'), log['events'].count('frag_passed'), log['denied'])
    if counts != (2, 3, 1):
        return ['drop_egress, frag_passed and release denials %s, expected (2, 3, 1)' % (counts,)]
    return []


def check_decided_while_blocked(scenario, log):
    """Every job queued before the egress unblocks is decided while it is blocked."""
    if not log['blocks']:
        return ['the egress block never ended']
    return ['%d of %d jobs decided while the egress was blocked' % (finished, pushed)
            for pushed, finished in log['blocks'] if finished != pushed]


def compare(scenario, log):
    problems = list(log['errors'])
    if log['summary'] is None:
        problems.append('simulation did not finish')
        return problems, None
    for check in scenario.checks:
        problems += check(scenario, log)
    model = scenario.expect(log['flushes'])
    aborts = len(aborted_jobs(log['flushes']))
    if aborts:
        print(' (%d job%s aborted by a flush)' % (aborts, 's' if aborts > 1 else ''), end='')
    if log['events'] != model.events:
        for i, (a, b) in enumerate(itertools.zip_longest(log['events'], model.events)):
            if a != b:
                problems.append('event %d: rtl %s, model %s' % (i, a, b))
                break
        problems.append('events: rtl %d, model %d' % (len(log['events']), len(model.events)))
    expected_passed = [(f.length, ((f.offset == 0) << 2) | ((not f.more) << 1), proto, ulp, frame_hex(f))
                       for f, proto, ulp in model.passed]
    if log['passed'] != expected_passed:
        problems.append('passed frames: rtl %d, model %d' % (len(log['passed']), len(expected_passed)))
        for i, (a, b) in enumerate(itertools.zip_longest(log['passed'], expected_passed)):
            if a != b:
                problems.append('pass %d: rtl %s / model %s' % (i, str(a)[:120], str(b)[:120]))
                break
    expected_released = [(f.length, ((f.offset == 0) << 2) | ((not f.more) << 1) | 1, proto, ulp, frame_hex(f))
                         for f, proto, ulp in model.released]
    if log['released'] != expected_released:
        problems.append('released frames: rtl %d, model %d' % (len(log['released']), len(expected_released)))
        for i, (a, b) in enumerate(itertools.zip_longest(log['released'], expected_released)):
            if a != b:
                problems.append('release %d: rtl %s / model %s' % (i, str(a)[:120], str(b)[:120]))
                break
    if log['denied'] != model.release_denied:
        problems.append('release denials: rtl %d, model %d' % (log['denied'], model.release_denied))
    if not aborts and log['lookups'] != [[tuple(x) for x in l] for l in model.lookups]:
        problems.append('lookup hashes differ (%d rtl, %d model)' % (len(log['lookups']), len(model.lookups)))
    return problems, model


# Scenarios

def scenario_holes():
    s = Scenario('holes_orders')
    ident = 100
    orders = [list(range(6)), list(reversed(range(6)))]
    rng = random.Random(7)
    for _ in range(6):
        order = list(range(6))
        rng.shuffle(order)
        orders.append(order)
    for order in orders:
        fragments = simple_datagram(ident, 6)
        for i in order:
            s.frag(fragments[i], idle=200)
        s.advance(20000)
        ident += 1
    return s


def scenario_overlap():
    s = Scenario('overlap_duplicates')
    f = simple_datagram(200, 4)
    s.frag(f[0]); s.frag(f[1]); s.frag(f[1]); s.frag(f[2]); s.frag(f[3])
    f = simple_datagram(201, 4)
    s.frag(f[2]); s.frag(f[1]); s.frag(f[1]); s.frag(f[0]); s.frag(f[3])
    # Partial overlap: a fragment that starts inside a received one
    f = simple_datagram(202, 4)
    nh, data = chain([], 17, 0x11112222, 256)
    shifted = Fragment(SOURCE, DESTINATION, 202, 4, 1, data[32:96], first_nh=nh)
    s.frag(f[1]); s.frag(shifted); s.frag(f[0])
    # A fragment past the end that a last fragment fixed
    f = simple_datagram(203, 3)
    beyond = Fragment(SOURCE, DESTINATION, 203, 24, 1, bytes(64), first_nh=17)
    s.frag(f[2]); s.frag(beyond); s.frag(f[0])
    # Last fragment inside a closed hole
    f = simple_datagram(204, 4)
    s.frag(f[3]); s.frag(Fragment(SOURCE, DESTINATION, 204, 8, 0, bytes(20), first_nh=17)); s.frag(f[1])
    return s


def scenario_many_holes():
    s = Scenario('more_than_three_holes')
    f = simple_datagram(300, 8)
    for i in (1, 3, 5, 2, 6, 7, 0, 4):
        s.frag(f[i], idle=100)
    return s


def split_chain(ident, fragments_used, span=False):
    """Chains split over two or three fragments (or four for a span) of 256 data bytes."""
    if fragments_used == 2:
        headers = [(60, 33)]
        sizes = [256, 256, 128]
    elif fragments_used == 3:
        headers = [(60, 33), (43, 38)]
        sizes = [256, 256, 256, 96]
    else:
        headers = [(60, 33), (43, 38), (0, 40)]
        sizes = [256, 256, 256, 256, 64]
    if span:
        headers = [(60, 33), (43, 38), (0, 40)]
    nh, data = chain(headers, 6, 0xC0DE0050 + ident, 2048)
    total = sum(sizes)
    return datagram(ident, nh, data[:total], sizes)


def scenario_split_chains():
    s = Scenario('split_chain_orders')
    ident = 400
    for used in (2, 3):
        for order in itertools.permutations(range(used)):
            fragments = split_chain(ident, used)
            rest = list(range(used, len(fragments)))
            for i in list(order) + rest:
                s.frag(fragments[i], idle=300)
                s.cut_through(80, idle=20)
            s.advance(30000)
            ident += 1
    # The rest of the datagram ahead of the chain fragments
    fragments = split_chain(ident, 3)
    for i in (3, 2, 1, 0):
        s.frag(fragments[i], idle=300)
    s.checks = (check_all_delivered,)
    return s


def scenario_skip_and_span():
    s = Scenario('skip_and_span')
    # Fragment 2 lies wholly inside the header that fragment 1 starts
    nh, data = chain([(60, 100)], 6, 0x5EED0001, 1200)
    fragments = datagram(500, nh, data[:256 + 128 + 512 + 64], [256, 128, 512, 64])
    for order in ((0, 1, 2, 3), (2, 1, 0, 3), (3, 2, 1, 0)):
        for i in order:
            s.frag(fragments[i], idle=300)
        s.advance(30000)
        fragments = datagram(fragments[0].identification + 1, nh, data[:960], [256, 128, 512, 64])
    # A chain that needs a fourth fragment
    ident = 510
    for order in ((0, 1, 2, 3), (3, 2, 1, 0), (1, 2, 0, 3)):
        fragments = split_chain(ident, 4, span=True)
        for i in order:
            s.frag(fragments[i], idle=300)
        s.frag(fragments[4], idle=300)
        s.advance(30000)
        ident += 1
    return s


def scenario_malformed():
    s = Scenario('malformed_chains')
    # Walker-flagged first fragment with a held fragment behind it
    nh, data = chain([(51, 3)], 6, 0x1, 600)
    bad = bytearray(data)
    bad[1] = 3
    fragments = datagram(600, nh, bytes(bad[:512]), [256, 256])
    s.frag(fragments[1]); s.frag(fragments[0]); s.frag(fragments[1])
    # Bad AH length found by the resumed walk
    nh, data = chain([(60, 33), (51, 4)], 6, 0x2, 800)
    bad = bytearray(data)
    bad[264 + 1] = 5
    fragments = datagram(601, nh, bytes(bad[:640]), [256, 256, 128])
    s.frag(fragments[1]); s.frag(fragments[0]); s.frag(fragments[2])
    # Fragment header inside the fragmentable part
    nh, data = chain([(60, 33), (44, 1)], 6, 0x3, 800)
    fragments = datagram(602, nh, data[:640], [256, 256, 128])
    s.frag(fragments[0]); s.frag(fragments[1]); s.frag(fragments[2])
    # Chain that runs past the end of the last fragment
    nh, data = chain([(60, 33), (43, 60)], 6, 0x4, 800)
    fragments = datagram(603, nh, data[:256 + 200], [256, 200])
    s.frag(fragments[1]); s.frag(fragments[0])
    # No Next Header ends the walk with four zero bytes
    nh, data = chain([(60, 33)], 59, 0, 600)
    fragments = datagram(604, nh, data[:512], [256, 256])
    s.frag(fragments[1]); s.frag(fragments[0])
    return s


def scenario_records():
    s = Scenario('records_65', held_cost=0)
    fragments = simple_datagram(700, 67, size=16)
    for f in fragments[1:66]:
        s.frag(f, idle=40)
    s.frag(fragments[0])
    s.frag(fragments[66])
    return s


def scenario_held_policer():
    s = Scenario('held_policer_in_order')
    for n in range(40):
        fragments = simple_datagram(800 + n, 2, size=1448)
        s.frag(fragments[0])
        s.frag(fragments[1])
    t = Scenario('held_policer_reversed')
    for n in range(40):
        fragments = simple_datagram(900 + n, 2, size=1448)
        t.frag(fragments[1])
        t.frag(fragments[0])
    s.checks = (check_no_held_rate, check_all_delivered)
    t.checks = (check_held_rate_capped,)
    return [s, t]


def scenario_credit():
    s = Scenario('credit_largest_datagram')
    fragments = simple_datagram(1000, 45, size=1448)
    for f in fragments[1:]:
        s.frag(f, idle=7600)
    s.frag(fragments[0])
    s.checks = (check_all_delivered,)
    t = Scenario('credit_fast_cap_and_floor')
    for n in range(6):
        fragments = simple_datagram(1100 + n, 1 + 1, size=1448)
        t.frag(fragments[0], idle=-1400)
        t.cut_through(1500, stamp_step=100)
        t.frag(fragments[1], idle=-1400)
    for n in range(700):
        t.cut_through(1518, stamp_step=0)
    t.advance(1100000)
    for n in range(3):
        fragments = simple_datagram(1200 + n, 2, size=1448)
        t.frag(fragments[0])
        t.frag(fragments[1])
    return [s, t]


def scenario_lowered_caps():
    s = Scenario('credit_lowered_caps')
    # C2 sits at its cap when FAST_CAP drops below a fragment's cost
    s.cut_through(64, idle=2500)
    s.caps(73728, 1000)
    fragments = simple_datagram(1250, 2, size=1448)
    s.frag(fragments[0], idle=2500)
    s.caps(73728, 4096)
    s.frag(fragments[1], idle=2500)
    # The same with C1 and CREDIT_CAP
    s.caps(1000, 4096)
    fragments = simple_datagram(1251, 2, size=1448)
    s.frag(fragments[0], idle=2500)
    s.caps(73728, 4096)
    s.frag(fragments[1], idle=2500)
    # C1 capped at 2,000 pays the completing fragment but not its held record
    fragments = simple_datagram(1252, 2, size=1448)
    s.frag(fragments[1], idle=2500)
    s.caps(2000, 4096)
    s.frag(fragments[0], idle=2500)
    s.checks = (check_lowered_caps,)
    return s


def scenario_egress_blocked():
    s = Scenario('egress_blocked')
    s.block(60000)
    ident = 1700
    for n in range(8):
        fragments = simple_datagram(ident + n, 2, size=256)
        s.frag(fragments[0], idle=100)
        s.frag(fragments[1], idle=100)
    fragments = simple_datagram(ident + 8, 3, size=256)
    for i in (2, 1, 0):
        s.frag(fragments[i], idle=100)
    for n in range(4):
        fragments = simple_datagram(ident + 9 + n, 2, size=256)
        s.frag(fragments[0], idle=100)
        s.cut_through(200)
        s.frag(fragments[1], idle=100)
    s.checks = (check_decided_while_blocked, check_all_delivered)
    return s


def scenario_errors():
    s = Scenario('uncorrectable_reads')
    fragments = simple_datagram(1300, 4)
    s.frag(fragments[0]); s.frag(fragments[1], desc_bad=True); s.frag(fragments[2]); s.frag(fragments[3])
    fragments = split_chain(1301, 3)
    s.frag(fragments[2]); s.frag(fragments[1]); s.frag(fragments[0], ring_bad=True); s.frag(fragments[3])
    fragments = simple_datagram(1302, 2)
    s.frag(fragments[0], desc_bad=True); s.frag(fragments[1])
    fragments = simple_datagram(1303, 3)
    s.frag(fragments[0], index_full=True); s.frag(fragments[1]); s.frag(fragments[2])
    return s


def scenario_index():
    s = Scenario('index_collision_and_timeout', timeout=1)
    # A foreign descriptor with the same tag sits in the first candidate
    fragments = split_chain(1600, 2)
    s.frag(fragments[1], collide=True); s.frag(fragments[2]); s.frag(fragments[0])
    fragments = simple_datagram(1601, 3)
    s.frag(fragments[0], collide=True); s.frag(fragments[1]); s.frag(fragments[2])
    # The foreign descriptor ahead of the datagram's own cannot be read
    fragments = split_chain(1604, 3)
    s.frag(fragments[2], collide_unreadable=True); s.frag(fragments[1]); s.frag(fragments[3]); s.frag(fragments[0])
    # The held fragment times out; the first fragment then starts a new datagram
    fragments = split_chain(1602, 2)
    s.frag(fragments[1])
    s.advance(160000)
    s.frag(fragments[0]); s.frag(fragments[2])
    # Aged past the free margin: the same key claims a slot again
    fragments = simple_datagram(1603, 3)
    s.frag(fragments[0])
    s.advance(600000)
    s.frag(fragments[1]); s.frag(fragments[2]); s.frag(fragments[0])
    return s


def scenario_ring():
    s = Scenario('ring_reuse', timeout=1, held_cost=0)
    ident = 1400
    # Stamps 300 byte times apart, so the ring wraps well inside the reuse limit
    for d in range(12):
        fragments = simple_datagram(ident + d, 45, size=1448, source=SOURCE)
        for f in fragments[1:]:
            s.frag(f, idle=300 - f.length - 20)
    s.advance(300000)
    fragments = simple_datagram(ident + 20, 4, size=1448)
    for f in fragments[1:]:
        s.frag(f, idle=300 - f.length - 20)
    # Fill up to a refusal again, then a storage reset empties the ring at once
    for d in range(12):
        fragments = simple_datagram(ident + 30 + d, 45, size=1448)
        for f in fragments[1:]:
            s.frag(f, idle=300 - f.length - 20)
    s.flush(0)
    s.ring_clear()
    fragments = simple_datagram(ident + 50, 4, size=1448)
    for f in fragments[1:]:
        s.frag(f, idle=300 - f.length - 20)
    return s


def scenario_flush():
    s = Scenario('port_flush')
    f = split_chain(1500, 2)
    s.frag(f[1]); s.wait(); s.flush(0); s.frag(f[0]); s.frag(f[2])
    g = simple_datagram(1501, 12, size=512)
    for i in (11, 10, 9, 8, 7, 6, 5):
        s.frag(g[i])
    s.flush(40)
    for i in (4, 3, 2, 1, 0):
        s.frag(g[i])
    h = simple_datagram(1502, 6, size=512)
    for i in (5, 4, 3, 2):
        s.frag(h[i])
    s.flush(200)
    for i in (1, 0):
        s.frag(h[i])
    return s


def all_scenarios():
    scenarios = [scenario_holes(), scenario_overlap(), scenario_many_holes(), scenario_split_chains(),
                 scenario_skip_and_span(), scenario_malformed(), scenario_records()]
    scenarios += scenario_held_policer()
    scenarios += scenario_credit()
    scenarios += [scenario_lowered_caps()]
    scenarios += [scenario_egress_blocked(), scenario_errors(), scenario_index(), scenario_ring(), scenario_flush()]
    return scenarios


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--build', required=True, help='folder for the simulator and its output')
    parser.add_argument('--only', default='', help='run scenarios whose name contains this')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--stall', type=int, default=30)
    args = parser.parse_args()

    root = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..'))
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    simulator = os.path.join(build, 'tb_tracker.vvp')
    sources = [os.path.join(root, 'tests/unit/track/tb_tracker.v')]
    sources += [os.path.join(root, 'rtl/track', n) for n in
                ('tracker.v', 'hole_update.v', 'egress_credit.v', 'ring_alloc.v', 'key_hash.v', 'resume_walk.v',
                 'source_budget.v')]
    sources += [os.path.join(root, 'rtl/walk', n) for n in ('token_bucket.v', 'frag_buffer.v')]
    print('compiling the testbench with Icarus', flush=True)
    result = subprocess.run(['iverilog', '-g2005', '-Wall', '-Wno-timescale', '-o', simulator,
                             '-I', os.path.join(root, 'rtl/walk'), '-I', os.path.join(root, 'rtl/track')] + sources,
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print('FAIL: testbench does not compile')
        return 1

    failures = 0
    scenarios = [s for s in all_scenarios() if args.only in s.name]
    if not scenarios:
        print('FAIL: no scenario matches %r' % args.only)
        return 1
    for scenario in scenarios:
        folder = os.path.join(build, scenario.name)
        os.makedirs(folder, exist_ok=True)
        stim = os.path.join(folder, 'stim.txt')
        scenario.write(stim)
        log_path = os.path.join(folder, 'tracker_out.txt')
        if os.path.exists(log_path):
            os.remove(log_path)
        print('%-28s running' % scenario.name, end='', flush=True)
        run = subprocess.run(['vvp', '-n', simulator, '+stim=' + stim, '+seed=%d' % args.seed,
                              '+stall=%d' % args.stall], cwd=folder, capture_output=True, text=True,
                             timeout=1800)
        log = parse_log(log_path)
        problems, model = compare(scenario, log)
        if run.returncode != 0:
            problems.append('simulator exit %d' % run.returncode)
        counts = {}
        for e in log['events']:
            counts[e] = counts.get(e, 0) + 1
        summary = ', '.join('%s %d' % kv for kv in sorted(counts.items()))
        if problems:
            failures += 1
            print(' FAIL')
            for p in problems[:8]:
                print('    ' + p)
        else:
            print(' pass  (%s; released %d, denied %d)' % (summary, len(log['released']), log['denied']))
            print('    ' + log['summary'])
    print('%d of %d scenarios failed' % (failures, len(scenarios)) if failures else
          'all %d scenarios passed' % len(scenarios))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
