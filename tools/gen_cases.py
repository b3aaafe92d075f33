#!/usr/bin/env python3
# Test case generator

import argparse
import copy
import itertools
import json
import os
import random
import subprocess
import sys
import tempfile
import time
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")
LONG_DIR = os.path.join(ROOT, "build", "model", "cases-long")
DOC_LIST = os.path.join(ROOT, "doc", "case_list.rst")
GENERATOR = "tools/gen_cases.py"

ETH_IPV4 = 0x0800
ETH_IPV6 = 0x86DD
ETH_SHIM = 0x88B5
TAG_C = 0x8100
TAG_S = 0x88A8

HOP_BY_HOP, ROUTING, DEST_OPTIONS, AUTH, FRAGMENT = 0, 43, 60, 51, 44
TCP, UDP, ICMPV6, ESP, NO_NEXT = 6, 17, 58, 50, 59

FRAG_SPACING = 420
LINE_GAP = 12


# Addresses

def mac(side, port, host=0):
    return bytes([0x02, 0x00, 0x5E, side, port, host])


def ipv6(network, host):
    return bytes.fromhex("20010db8") + network.to_bytes(4, "big") + bytes(6) + host.to_bytes(2, "big")


def ipv4(network, host):
    return bytes([198, 51, network & 0xFF, host & 0xFF])


# Frame builders

def fcs(data):
    return zlib.crc32(data).to_bytes(4, "little")


def ethernet(payload, ethertype, port=0, tags=(), pad=True, bad_fcs=False, dst=None, src=None):
    header = (dst or mac(0x20, port, 1)) + (src or mac(0x10, port, 1))
    for tpid, vid in tags:
        header += tpid.to_bytes(2, "big") + vid.to_bytes(2, "big")
    body = header + ethertype.to_bytes(2, "big") + payload
    if pad and len(body) < 60:
        body += bytes(60 - len(body))
    check = fcs(body)
    if bad_fcs:
        check = bytes([check[0] ^ 0xFF]) + check[1:]
    return body + check


def checksum(data):
    if len(data) % 2:
        data += b"\0"
    total = sum(int.from_bytes(data[i:i + 2], "big") for i in range(0, len(data), 2))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def upper_checksum(source, destination, proto, segment):
    pseudo = source + destination + len(segment).to_bytes(4, "big") + bytes(3) + bytes([proto])
    return checksum(pseudo + segment)


def tcp(source, destination, sport, dport, payload, sequence=1):
    header = bytearray(sport.to_bytes(2, "big") + dport.to_bytes(2, "big")
                       + sequence.to_bytes(4, "big") + (1).to_bytes(4, "big")
                       + bytes([0x50, 0x18]) + (65535).to_bytes(2, "big") + bytes(4))
    segment = bytes(header) + payload
    header[16:18] = upper_checksum(source, destination, TCP, segment).to_bytes(2, "big")
    return bytes(header) + payload


def udp(source, destination, sport, dport, payload):
    length = 8 + len(payload)
    header = bytearray(sport.to_bytes(2, "big") + dport.to_bytes(2, "big")
                       + length.to_bytes(2, "big") + bytes(2))
    header[6:8] = upper_checksum(source, destination, UDP, bytes(header) + payload).to_bytes(2, "big")
    return bytes(header) + payload


def icmpv6_echo(source, destination, ident, sequence, payload):
    message = bytearray(bytes([128, 0, 0, 0]) + ident.to_bytes(2, "big") + sequence.to_bytes(2, "big"))
    message[2:4] = upper_checksum(source, destination, ICMPV6, bytes(message) + payload).to_bytes(2, "big")
    return bytes(message) + payload


def esp(spi, sequence, payload):
    return spi.to_bytes(4, "big") + sequence.to_bytes(4, "big") + payload


def pad_options(count):
    options = b""
    while count > 0:
        if count == 1:
            options += b"\0"
            count = 0
        else:
            size = min(count - 2, 255)
            options += bytes([1, size]) + bytes(size)
            count -= size + 2
    return options


def extension(kind, next_header, length, raw_length=None):
    if kind == AUTH:
        field = length // 4 - 2 if raw_length is None else raw_length
        body = bytes([next_header, field, 0, 0]) + (0x1000 + length).to_bytes(4, "big") + (1).to_bytes(4, "big")
        return body + bytes(length - len(body))
    field = length // 8 - 1 if raw_length is None else raw_length
    if kind == ROUTING:
        body = bytes([next_header, field, 253, 0])
        return body + bytes(length - 4)
    return bytes([next_header, field]) + pad_options(length - 2)


def chain(headers, last):
    """Extension headers [(kind, length), ...] linked in order, ending with next header `last`."""
    data = b""
    kinds = [kind for kind, _ in headers] + [last]
    for i, (kind, length) in enumerate(headers):
        data += extension(kind, kinds[i + 1], length)
    return kinds[0], data


def ipv6_packet(source, destination, next_header, payload, payload_length=None):
    length = len(payload) if payload_length is None else payload_length
    header = (bytes([0x60, 0, 0, 0]) + length.to_bytes(2, "big") + bytes([next_header, 64])
              + source + destination)
    return header + payload


def ipv4_packet(source, destination, proto, payload, ident=1):
    header = bytearray(bytes([0x45, 0]) + (20 + len(payload)).to_bytes(2, "big") + ident.to_bytes(2, "big")
                       + bytes([0x40, 0, 64, proto, 0, 0]) + source + destination)
    header[10:12] = checksum(bytes(header)).to_bytes(2, "big")
    return bytes(header) + payload


def fragment_header(next_header, offset, more, ident):
    return bytes([next_header, 0]) + ((offset << 3) | more).to_bytes(2, "big") + ident.to_bytes(4, "big")


class Datagram:
    """An IPv6 datagram cut into fragments, with an optional unfragmentable chain."""

    def __init__(self, source, destination, ident, fragmentable_nh, fragmentable,
                 unfragmentable=(), port=0, tags=()):
        self.source = source
        self.destination = destination
        self.ident = ident
        self.fragmentable_nh = fragmentable_nh
        self.fragmentable = fragmentable
        self.port = port
        self.tags = tags
        self.first_nh, self.unfragmentable = chain(list(unfragmentable), FRAGMENT)

    def piece(self, start, end, more=None, ident=None, bad_fcs=False, payload_length=None):
        if more is None:
            more = int(end < len(self.fragmentable))
        data = self.fragmentable[start:end]
        header = fragment_header(self.fragmentable_nh, start // 8, more,
                                 self.ident if ident is None else ident)
        payload = self.unfragmentable + header + data
        packet = ipv6_packet(self.source, self.destination, self.first_nh, payload, payload_length)
        return ethernet(packet, ETH_IPV6, self.port, self.tags, bad_fcs=bad_fcs)

    def cut(self, sizes):
        """Fragments of the given data sizes in offset order; the last one takes the rest."""
        frames = []
        start = 0
        for size in sizes:
            frames.append(self.piece(start, start + size))
            start += size
        if start < len(self.fragmentable):
            frames.append(self.piece(start, len(self.fragmentable)))
        return frames

    def even(self, size):
        count = -(-len(self.fragmentable) // size)
        return self.cut([size] * (count - 1))


def upper_payload(kind, source, destination, size, number):
    fill = bytes((number + i) & 0xFF for i in range(size))
    if kind == TCP:
        return tcp(source, destination, 40000 + number % 1000, 443, fill, number)
    if kind == UDP:
        return udp(source, destination, 50000 + number % 1000, 53, fill)
    if kind == ICMPV6:
        return icmpv6_echo(source, destination, number & 0xFFFF, 1, fill)
    if kind == ESP:
        return esp(0x10000 + number, 1, fill)
    return fill


def unfragmented_ipv6(port, number, kind=TCP, size=200, headers=(), tags=(), bad_fcs=False):
    source, destination = ipv6(port + 1, number), ipv6(0x100 + port, 1)
    first, data = chain(list(headers), kind)
    payload = data + upper_payload(kind, source, destination, size, number)
    return ethernet(ipv6_packet(source, destination, first, payload), ETH_IPV6, port, tags, bad_fcs=bad_fcs)


def unfragmented_ipv4(port, number, size=200, tags=(), proto=17):
    source, destination = ipv4(port, number), ipv4(100 + port, 1)
    payload = bytes((number + i) & 0xFF for i in range(size))
    return ethernet(ipv4_packet(source, destination, proto, payload, number), ETH_IPV4, port, tags)


def sized_ipv4(port, number, length):
    """An IPv4 UDP frame of exactly `length` bytes including FCS (length >= 64)."""
    return unfragmented_ipv4(port, number, length - 14 - 20 - 4)


def return_frame(port, number, length=300, ethertype=ETH_IPV4, tags=(), bad_fcs=False):
    payload = bytes((number * 7 + i) & 0xFF for i in range(length - 18 - 4 * len(tags)))
    return ethernet(payload, ethertype, port, tags, pad=False, bad_fcs=bad_fcs,
                    dst=mac(0x10, port, 1), src=mac(0x20, port, 1))


def new_datagram(port, number, size, kind=TCP, headers=(), unfragmentable=(), tags=()):
    source, destination = ipv6(port + 1, number), ipv6(0x100 + port, 1)
    first, data = chain(list(headers), kind)
    payload = data + upper_payload(kind, source, destination, size, number)
    return Datagram(source, destination, 0x1000_0000 + port * 0x100_0000 + number, first, payload,
                    unfragmentable, port, tags)


# Port streams and cases

class Port:
    def __init__(self, ppm=0):
        self.ppm = ppm
        self.frames = []
        self.position = 0
        self.idle = 0
        self.last_fragment = None

    def send(self, frame, gap=LINE_GAP, rx_er=False):
        gap = max(8, gap + self.idle)
        self.idle = 0
        item = {"gap": gap, "hex": frame.hex()}
        if rx_er:
            item["rx_er"] = True
        self.frames.append(item)
        self.position += gap + 8 + len(frame)
        return self.position - len(frame)

    def wait(self, byte_times):
        self.idle += int(byte_times)

    def until(self, position):
        """Makes the next frame's preamble start no earlier than `position` byte times."""
        need = position - self.position - self.idle - LINE_GAP
        if need > 0:
            self.idle += int(need)

    def now(self):
        return self.position + self.idle

    def ns(self, position=None):
        position = self.now() if position is None else position
        return position * 8.0 / (1 + self.ppm * 1e-6)

    def fragment(self, frame, spacing=FRAG_SPACING, gap=LINE_GAP):
        if self.last_fragment is not None:
            self.until(self.last_fragment + spacing - 8)
        stamp = self.send(frame, gap)
        self.last_fragment = stamp
        return stamp

    def fill(self, until, port, numbers, size=200, gap=LINE_GAP):
        """Sends unfragmented frames while they fit before `until` byte times."""
        while self.now() + gap + 8 + size <= until:
            self.send(sized_ipv4(port, next(numbers), size), gap)


class Case:
    def __init__(self, name, description, seed=None, long=False, latency=None):
        self.name = name
        self.description = description
        self.seed = seed
        self.long = long
        self.latency = latency
        self.ports = {}
        self.registers = []
        self.events = []
        self.tail_ns = 200_000
        self.random = random.Random(seed)

    def port(self, name, ppm=0):
        if name not in self.ports:
            self.ports[name] = Port(ppm)
        return self.ports[name]

    def as_json(self):
        data = {"name": self.name, "description": self.description,
                "generated_by": GENERATOR}
        if self.seed is not None:
            data["seed"] = self.seed
        if self.long:
            data["long"] = True
        if self.latency:
            data["latency_limit_ns"] = self.latency
        data["registers"] = [[address, value] for address, value in self.registers]
        data["ports"] = {name: {"ppm": port.ppm, "frames": port.frames}
                         for name, port in sorted(self.ports.items())}
        data["events"] = self.events
        data["tail_ns"] = self.tail_ns
        return data


def counter(start=1):
    number = start
    while True:
        yield number
        number += 1


CASES = []


def case(function):
    CASES.append(function)
    return function


# Traffic patterns

def mixed_unfragmented(port, number, rng):
    """One unfragmented frame of a randomly chosen kind."""
    choice = rng.randrange(12)
    size = rng.choice((64, 120, 300, 700, 1000, 1400))
    if choice == 0:
        return sized_ipv4(port, number, max(64, size))
    if choice == 1:
        return unfragmented_ipv4(port, number, size=rng.randrange(26, 1400), tags=((TAG_C, 100 + port),))
    if choice == 2:
        return unfragmented_ipv4(port, number, size=rng.randrange(26, 1400),
                                 tags=((TAG_S, 200 + port), (TAG_C, 100 + port)))
    if choice == 3:
        return unfragmented_ipv6(port, number, TCP, rng.randrange(0, 1400))
    if choice == 4:
        return unfragmented_ipv6(port, number, UDP, rng.randrange(0, 1300),
                                 headers=((HOP_BY_HOP, 8), (DEST_OPTIONS, 24)))
    if choice == 5:
        return unfragmented_ipv6(port, number, ICMPV6, rng.randrange(0, 1300), headers=((ROUTING, 24),))
    if choice == 6:
        return unfragmented_ipv6(port, number, ESP, rng.randrange(8, 1300), headers=((AUTH, 24),))
    if choice == 7:
        return unfragmented_ipv6(port, number, TCP, rng.randrange(0, 1300), tags=((TAG_C, 100 + port),))
    if choice == 8:
        return unfragmented_ipv6(port, number, UDP, rng.randrange(0, 1300),
                                 tags=((TAG_S, 200 + port), (TAG_C, 100 + port)),
                                 headers=((DEST_OPTIONS, 16),))
    if choice == 9:
        return unfragmented_ipv6(port, number, NO_NEXT, 0, headers=((HOP_BY_HOP, 8),))
    if choice == 10:
        return sized_ipv4(port, number, 1518)
    return unfragmented_ipv6(port, number, TCP, 1518 - 14 - 40 - 20 - 4)


def upper_kind(number):
    return (TCP, UDP, ICMPV6, ESP)[number % 4]


def datagram_set(port, numbers, count, rng, min_size=600, max_size=4000, headers=(), most=6):
    """Datagrams of two to `most` fragments, cut into near-equal pieces of at least 256 bytes."""
    result = []
    for _ in range(count):
        number = next(numbers)
        dgram = new_datagram(port, number, rng.randrange(min_size, max_size), upper_kind(number),
                             headers=headers)
        total = len(dgram.fragmentable)
        pieces = rng.randrange(2, most + 1)
        share = -(-total // pieces)
        size = max(256, min(1448, (share + 7) // 8 * 8))
        cuts = []
        while sum(cuts) + size < total:
            cuts.append(size)
        if not cuts:
            cuts = [256]
        result.append(dgram.cut(cuts))
    return result


def send_fragments(port, frames, rng=None, fill_port=None, numbers=None, fill_size=200, spacing=FRAG_SPACING):
    """Sends fragments at the policer's pace, with unfragmented fill between them when asked."""
    for frame in frames:
        if fill_port is not None and port.last_fragment is not None:
            port.fill(port.last_fragment + spacing - 8 - 12, fill_port, numbers,
                      rng.choice((64, 128, fill_size)) if rng else fill_size)
        port.fragment(frame, spacing=spacing)


def background(c, ports, until_ns, rng, numbers):
    """Unfragmented traffic at line rate on the given ports until `until_ns`."""
    for name in ports:
        port = c.port(name)
        index = int(name[-1])
        while port.ns() < until_ns:
            if name.startswith("gw"):
                port.send(return_frame(index, next(numbers), rng.randrange(64, 1519)))
            else:
                port.send(mixed_unfragmented(index, next(numbers), rng))


# Short cases

@case
def unfragmented_line_rate():
    c = Case("unfragmented_line_rate",
             "Unfragmented IPv4, IPv6 and VLAN frames at line rate on all eight ports with drifting "
             "clocks; the gateway ports return traffic including a shim-type frame, a runt, a bad FCS, "
             "an errored frame and a giant, which the return path drops.", seed=101)
    rng = c.random
    numbers = counter()
    for p, ppm in enumerate((-100, -35, 40, 100)):
        port = c.port(f"net{p}", ppm)
        while port.ns() < 120_000:
            port.send(mixed_unfragmented(p, next(numbers), rng))
        for _ in range(60):
            port.send(sized_ipv4(p, next(numbers), 64), gap=8)
        while port.ns() < 300_000:
            port.send(mixed_unfragmented(p, next(numbers), rng))
    for p, ppm in enumerate((60, -90, 0, 25)):
        port = c.port(f"gw{p}", ppm)
        specials = [
            return_frame(p, 9001, 200, ETH_SHIM),
            return_frame(p, 9002, 60),
            return_frame(p, 9003, 500, bad_fcs=True),
            return_frame(p, 9004, 300, ETH_SHIM, tags=((TAG_C, 7),)),
            return_frame(p, 9005, 1530),
        ]
        while port.ns() < 300_000:
            if specials and rng.random() < 0.03:
                port.send(specials.pop(0))
            elif rng.random() < 0.01:
                port.send(return_frame(p, next(numbers), 400), rx_er=True)
            else:
                port.send(return_frame(p, next(numbers), rng.randrange(64, 1519)))
        for frame in specials:
            port.send(frame)
    return c


@case
def in_order_datagrams():
    c = Case("in_order_datagrams",
             "Datagrams of two to six fragments in offset order on every network port, TCP, UDP, "
             "ICMPv6 and ESP, some with extension headers, with unfragmented fill between fragments.",
             seed=102, latency=16_000)
    rng = c.random
    numbers = counter()
    for p in range(4):
        port = c.port(f"net{p}", (-20, 10, 50, -60)[p])
        headers = (((DEST_OPTIONS, 16),), (), ((ROUTING, 24), (DEST_OPTIONS, 8)), ((AUTH, 24),))[p]
        for frames in datagram_set(p, numbers, 24, rng, headers=headers):
            send_fragments(port, frames, rng, p, numbers)
    return c


@case
def reordered_datagrams():
    c = Case("reordered_datagrams",
             "Datagrams of two to five fragments in random arrival orders, three datagrams interleaved "
             "at a time, on every network port.", seed=103, latency=16_000)
    rng = c.random
    numbers = counter()
    for p in range(4):
        port = c.port(f"net{p}", (30, -30, 0, 80)[p])
        for _ in range(8):
            group = []
            for frames in datagram_set(p, numbers, 3, rng, 600, 3600, most=5):
                order = frames[:]
                rng.shuffle(order)
                group.append(order)
            merged = []
            while any(group):
                pick = rng.choice([g for g in group if g])
                merged.append(pick.pop(0))
            send_fragments(port, merged, rng, p, numbers)
    return c


def split_datagram(port, number, headers, size=600, kind=TCP):
    return new_datagram(port, number, size, kind, headers=headers)


# Up to two of every three 322-byte fragments are held, which the held-data
# rate allows at one fragment per 1,074 byte times
SPLIT_SPACING = 1_200


@case
def split_chain_orders():
    c = Case("split_chain_orders",
             "Header chains split over two and over three fragments, in every arrival order of "
             "three-fragment datagrams, including a chain that skips a whole middle fragment.", seed=104)
    numbers = counter()
    chains = {
        "two": ((DEST_OPTIONS, 264),),
        "three": ((DEST_OPTIONS, 264), (ROUTING, 256)),
        "skip": ((DEST_OPTIONS, 600),),
    }
    for p, (name, headers) in enumerate(chains.items()):
        port = c.port(f"net{p}")
        for kind in (TCP, UDP, ICMPV6, ESP):
            for order in itertools.permutations(range(3)):
                dgram = split_datagram(p, next(numbers), headers, kind=kind)
                frames = dgram.cut([256, 256])
                send_fragments(port, [frames[i] for i in order], None, p, numbers, spacing=SPLIT_SPACING)
    port = c.port("net3")
    for order in ((0, 1), (1, 0)):
        for kind in (TCP, UDP, ICMPV6, ESP):
            dgram = split_datagram(3, next(numbers), ((DEST_OPTIONS, 264),), size=100, kind=kind)
            frames = dgram.cut([256])
            send_fragments(port, [frames[i] for i in order], None, 3, numbers)
    return c


@case
def overlap_duplicate():
    c = Case("overlap_duplicate",
             "Duplicate first, middle and last fragments, partial overlaps, a second last fragment, "
             "a fragment past the datagram end and a last fragment short of a held one; later fragments "
             "of each poisoned datagram are dropped.", seed=105)
    numbers = counter()
    port = c.port("net0")

    def dgram():
        return new_datagram(0, next(numbers), 2000)

    d = dgram()
    f = d.cut([512, 512, 512])
    send_fragments(port, [f[0], f[0], f[1], f[2], f[3]], None, 0, numbers)
    d = dgram()
    f = d.cut([512, 512, 512])
    send_fragments(port, [f[1], f[1], f[0], f[3], f[2]], None, 0, numbers)
    d = dgram()
    send_fragments(port, [d.piece(0, 512), d.piece(504, 1008), d.piece(1008, len(d.fragmentable))],
                   None, 0, numbers)
    d = dgram()
    f = d.cut([1024])
    send_fragments(port, [f[1], f[1], f[0]], None, 0, numbers)
    d = dgram()
    f = d.cut([1024])
    longer = Datagram(d.source, d.destination, d.ident, d.fragmentable_nh, d.fragmentable + bytes(200), port=0)
    send_fragments(port, [f[1], longer.piece(2048, 2112, more=1), f[0]], None, 0, numbers)
    d = dgram()
    send_fragments(port, [d.piece(1024, 1536), d.piece(512, 768, more=0), d.piece(0, 512)], None, 0, numbers)
    d = dgram()
    f = d.cut([512, 512, 512])
    send_fragments(port, f + [f[2]], None, 0, numbers)
    return c


@case
def atomic_and_small_first():
    c = Case("atomic_and_small_first",
             "Atomic fragments and first fragments below, at and above the minimum size, with and "
             "without an unfragmentable hop-by-hop header; the rest of each refused datagram stays held.",
             seed=106)
    numbers = counter()
    port = c.port("net1")
    for kind in (TCP, UDP):
        d = new_datagram(1, next(numbers), 400, kind)
        send_fragments(port, [d.piece(0, len(d.fragmentable), more=0)], None, 1, numbers)
    for first in (240, 248, 256):
        d = new_datagram(1, next(numbers), 900)
        send_fragments(port, d.cut([first]), None, 1, numbers)
    for first in (232, 240):
        d = new_datagram(1, next(numbers), 900, unfragmentable=((HOP_BY_HOP, 8),))
        send_fragments(port, d.cut([first]), None, 1, numbers)
    d = new_datagram(1, next(numbers), 900)
    f = d.cut([240])
    send_fragments(port, [f[1], f[0]], None, 1, numbers)
    return c


@case
def holes_over_three():
    c = Case("holes_over_three",
             "A datagram of eight fragments whose arrival order needs four holes; the fragment that "
             "would make the fourth hole is dropped and the datagram completes when it is resent.",
             seed=107)
    numbers = counter()
    port = c.port("net2")
    d = new_datagram(2, next(numbers), 2000)
    f = d.even(256)
    order = [f[1], f[3], f[5], f[7], f[5], f[0], f[2], f[4], f[5], f[6]]
    send_fragments(port, order, None, 2, numbers)
    return c


@case
def chain_span_four():
    c = Case("chain_span_four",
             "A header chain that needs a fourth fragment, in order and reversed: the datagram is "
             "poisoned, its held fragments and its later fragments are dropped.", seed=108)
    numbers = counter()
    port = c.port("net3")
    headers = ((DEST_OPTIONS, 264), (DEST_OPTIONS, 256), (DEST_OPTIONS, 256))
    for reverse in (False, True):
        d = new_datagram(3, next(numbers), 400, headers=headers)
        f = d.cut([256, 256, 256])
        send_fragments(port, f[::-1] if reverse else f, None, 3, numbers)
    return c


@case
def records_64_and_65():
    c = Case("records_64_and_65",
             "Datagrams whose first fragment comes last: one with 64 held records is released whole; "
             "one that would hold a 65th record is poisoned.", seed=109)
    numbers = counter()
    port = c.port("net0")
    for count in (65, 66):
        d = new_datagram(0, next(numbers), 256 + 64 * (count - 1) - 20)
        f = d.cut([256] + [64] * (count - 2))
        send_fragments(port, f[1:] + f[:1], None, 0, numbers)
    return c


def sram_traffic(c, port_number, numbers, rng):
    port = c.port(f"net{port_number}")
    for order in ((1, 0), (2, 1, 0), (0, 1, 2), (1, 2, 0)):
        d = new_datagram(port_number, next(numbers), 1500)
        f = d.cut([512, 512])
        if len(order) == 2:
            f = d.cut([512])
        send_fragments(port, [f[i] for i in order], rng, port_number, numbers)
    for order in ((1, 0), (2, 1, 0)):
        headers = ((DEST_OPTIONS, 264),) if len(order) == 2 else ((DEST_OPTIONS, 264), (ROUTING, 256))
        d = new_datagram(port_number, next(numbers), 500, headers=headers)
        f = d.cut([256, 256]) if len(order) == 3 else d.cut([256])
        send_fragments(port, [f[i] for i in order], rng, port_number, numbers)


@case
def sram_single_bit_ring():
    c = Case("sram_single_bit_ring",
             "Single-bit errors on every word written to network port 0's ring while datagrams are "
             "held, resumed through held records and released; every fragment leaves intact.", seed=110)
    numbers = counter()
    sram_traffic(c, 0, numbers, c.random)
    sram_traffic(c, 1, numbers, c.random)
    c.events.append({"kind": "sram_error", "region": "ring0", "bits": 1})
    return c


@case
def sram_double_bit_ring():
    c = Case("sram_double_bit_ring",
             "Double-bit errors on every word written to network port 0's ring: held records are "
             "dropped as poisoned at release, a resume through a held record poisons its datagram, and "
             "port 1 is unaffected.", seed=111)
    numbers = counter()
    sram_traffic(c, 0, numbers, c.random)
    sram_traffic(c, 1, numbers, c.random)
    c.events.append({"kind": "sram_error", "region": "ring0", "bits": 2})
    return c


@case
def sram_double_bit_descriptors():
    c = Case("sram_double_bit_descriptors",
             "Double-bit errors on every descriptor write: a datagram's first fragment is handled, "
             "and the descriptor read for its next fragment poisons it.", seed=112)
    numbers = counter()
    sram_traffic(c, 2, numbers, c.random)
    c.events.append({"kind": "sram_error", "region": "descriptors", "bits": 2})
    return c


@case
def rx_clock_stop_network():
    c = Case("rx_clock_stop_network",
             "Network port 1's receive clock stops for 20 us in the middle of a frame and restarts; "
             "its held datagrams are flushed and counted, it recovers alone, and the other ports "
             "run on.", seed=113, latency=16_000)
    rng = c.random
    numbers = counter()
    port = c.port("net1")
    d = new_datagram(1, next(numbers), 2000)
    f = d.cut([512, 512])
    send_fragments(port, [f[1], f[2]], rng, 1, numbers)
    port.wait(2000)
    while port.ns() < 100_000:
        port.send(mixed_unfragmented(1, next(numbers), rng))
    port.send(sized_ipv4(1, next(numbers), 1518))
    stop_ns = port.ns(port.position - 700)
    c.events.append({"at_ns": round(stop_ns), "kind": "rx_clock_stop", "port": "net1", "duration_ns": 20_000})
    port.wait(3000)
    for frames in datagram_set(1, numbers, 4, rng):
        send_fragments(port, frames, rng, 1, numbers)
    background(c, ("net0", "net2", "gw1"), port.ns() + 20_000, rng, numbers)
    c.tail_ns = 2_400_000
    return c


@case
def rx_clock_stop_gateway():
    c = Case("rx_clock_stop_gateway",
             "Gateway port 2's receive clock stops for 10 us in the middle of a return frame; the cut "
             "frame is never forwarded and the return path recovers.", seed=114)
    rng = c.random
    numbers = counter()
    port = c.port("gw2")
    while port.ns() < 60_000:
        port.send(return_frame(2, next(numbers), rng.randrange(64, 1519)))
    port.send(return_frame(2, next(numbers), 1400))
    c.events.append({"at_ns": round(port.ns(port.position - 600)), "kind": "rx_clock_stop", "port": "gw2",
                     "duration_ns": 10_000})
    while port.ns() < 160_000:
        port.send(return_frame(2, next(numbers), rng.randrange(64, 1519)))
    background(c, ("gw3", "net2"), 160_000, rng, numbers)
    return c


@case
def bad_fragments():
    c = Case("bad_fragments",
             "Fragments with a bad FCS, a receive error, a payload length past the frame, no data, "
             "an unaligned length, an end past 65,535 and a truncated giant are dropped and never "
             "forwarded; good copies then complete their datagrams.", seed=115)
    numbers = counter()
    port = c.port("net2")
    first = new_datagram(2, next(numbers), 1500)
    pieces = first.cut([512, 512])
    send_fragments(port, [first.piece(0, 512, bad_fcs=True), first.piece(512, 1024, bad_fcs=True),
                          pieces[2]], None, 2, numbers)
    port.until(port.last_fragment + FRAG_SPACING)
    port.send(pieces[1], rx_er=True)
    send_fragments(port, [pieces[0], pieces[1]], None, 2, numbers)

    second = new_datagram(2, next(numbers), 1500)
    send_fragments(port, [
        second.piece(0, 512, payload_length=8 + 512 + 40),
        second.piece(512, 512, more=1),
        second.piece(512, 1020, more=1),
    ], None, 2, numbers)
    large = Datagram(second.source, second.destination, second.ident + 0x100, TCP, bytes(65600), port=2)
    giant = new_datagram(2, next(numbers), 3000)
    send_fragments(port, [large.piece(65032, 65544, more=1), giant.piece(0, 1544)], None, 2, numbers)
    send_fragments(port, [second.piece(0, 512), second.piece(512, len(second.fragmentable))],
                   None, 2, numbers)
    return c


@case
def forged_shim():
    c = Case("forged_shim",
             "Network frames carrying the shim EtherType at the outer position and after one and two "
             "tags are dropped; one behind three tags is not a shim position and passes.", seed=116)
    numbers = counter()
    rng = c.random
    port = c.port("net0")
    fake = bytes([0x18, TCP, 0x01, 0xBB, 0x01, 0xBB]) + bytes(120)
    frames = [
        ethernet(fake, ETH_SHIM, 0),
        ethernet(fake, ETH_SHIM, 0, tags=((TAG_C, 5),)),
        ethernet(fake, ETH_SHIM, 0, tags=((TAG_S, 6), (TAG_C, 5))),
        ethernet(fake, ETH_SHIM, 0, tags=((TAG_S, 6), (TAG_C, 5), (TAG_C, 4))),
    ]
    for frame in frames:
        port.send(mixed_unfragmented(0, next(numbers), rng))
        port.send(frame)
        port.send(mixed_unfragmented(0, next(numbers), rng))
    return c


@case
def hop_by_hop_1200():
    c = Case("hop_by_hop_1200",
             "1,518-byte unfragmented frames with a 1,200-byte hop-by-hop header, then destination "
             "options, then TCP, under fragment load on the same port; each must leave within 16 us.",
             seed=117, latency=16_000)
    rng = c.random
    numbers = counter()
    port = c.port("net1")
    datagrams = datagram_set(1, numbers, 30, rng, 1200, 4000)
    queue = []
    for frames in datagrams:
        order = frames[:]
        rng.shuffle(order)
        queue.extend(order)
    sent = 0
    while queue:
        port.fragment(queue.pop(0))
        sent += 1
        if sent % 4 == 0:
            port.send(unfragmented_ipv6(1, next(numbers), TCP, 1518 - 14 - 40 - 1200 - 16 - 20 - 4,
                                        headers=((HOP_BY_HOP, 1200), (DEST_OPTIONS, 16))))
    return c


@case
def malformed_chains():
    c = Case("malformed_chains",
             "Malformed header chains: an extension header past the packet end, a bad AH length, a "
             "fragment header past the end, a second fragment header and a bad AH length inside the "
             "fragmentable part, and a chain running past the last fragment.", seed=118)
    numbers = counter()
    port = c.port("net2")
    source, destination = ipv6(3, 1), ipv6(0x102, 1)
    first, data = chain([(HOP_BY_HOP, 8)], DEST_OPTIONS)
    cut = ipv6_packet(source, destination, first, data + extension(DEST_OPTIONS, ROUTING, 64)[:20])
    port.send(ethernet(cut, ETH_IPV6, 2))
    bad_ah = ipv6_packet(source, destination, AUTH, extension(AUTH, TCP, 20, raw_length=3) + bytes(60))
    port.send(ethernet(bad_ah, ETH_IPV6, 2))
    short = ipv6_packet(source, destination, DEST_OPTIONS, extension(DEST_OPTIONS, FRAGMENT, 8) + bytes(4))
    port.send(ethernet(short, ETH_IPV6, 2))
    d = new_datagram(2, next(numbers), 800, headers=((DEST_OPTIONS, 16), (FRAGMENT, 8)))
    send_fragments(port, d.cut([512]), None, 2, numbers)
    d = new_datagram(2, next(numbers), 800)
    _, data = chain([(DEST_OPTIONS, 16)], AUTH)
    d.fragmentable = data + extension(AUTH, TCP, 20, raw_length=3) + d.fragmentable[36:]
    d.fragmentable_nh = DEST_OPTIONS
    send_fragments(port, d.cut([512]), None, 2, numbers)
    for reverse in (False, True):
        d = new_datagram(2, next(numbers), 40, headers=((DEST_OPTIONS, 264), (DEST_OPTIONS, 400)))
        claimed = bytearray(d.fragmentable)
        claimed[265] = 99
        d.fragmentable = bytes(claimed)
        f = d.cut([256])
        send_fragments(port, f[::-1] if reverse else f, None, 2, numbers)
    for frame in (ethernet(short, ETH_IPV6, 2, tags=((TAG_C, 9),)),):
        port.send(frame)
    return c


@case
def core_reset_rx_stopped():
    c = Case("core_reset_rx_stopped",
             "A core reset while network port 2's receive clock is stopped; the reset completes, "
             "port 2 recovers when its clock returns, and the other ports run normally afterwards.",
             seed=119, latency=16_000)
    rng = c.random
    numbers = counter()
    c.events.append({"at_ns": 100_000, "kind": "rx_clock_stop", "port": "net2", "duration_ns": 150_000})
    c.events.append({"at_ns": 150_000, "kind": "reset", "domain": "core"})
    for p in range(4):
        port = c.port(f"net{p}")
        while port.ns() < 400_000:
            for frames in datagram_set(p, numbers, 1, rng, 600, 2000, most=3):
                order = frames[:]
                rng.shuffle(order)
                send_fragments(port, order, rng, p, numbers)
            port.send(mixed_unfragmented(p, next(numbers), rng))
    background(c, GW_NAMES, 400_000, rng, numbers)
    return c


# Design review cases

@case
def r1_in_order_line_rate():
    c = Case("r1_in_order_line_rate",
             "Two-fragment datagrams of 1,514-byte frames in offset order, back to back at line rate, "
             "walk done in the first fragment: nothing is held, and the shims' 8 bytes per fragment "
             "against the fast cap cost exactly one egress drop in 500.", seed=201)
    numbers = counter()
    port = c.port("net0")
    for _ in range(250):
        d = new_datagram(0, next(numbers), 2 * 1448 - 20)
        for frame in d.cut([1448]):
            port.send(frame)
    return c


@case
def r1_reversed_held_cap():
    c = Case("r1_reversed_held_cap",
             "The same datagrams with the second fragment first: held data is capped at 200 Mb/s "
             "and the excess is counted as held-rate drops.", seed=202)
    numbers = counter()
    port = c.port("net0")
    for _ in range(250):
        d = new_datagram(0, next(numbers), 2 * 1448 - 20)
        for frame in d.cut([1448])[::-1]:
            port.send(frame)
    return c


@case
def r3_split_chain_last_first():
    c = Case("r3_split_chain_last_first",
             "Chains split over two fragments arriving 2-1 and over three fragments arriving 3-2-1; "
             "every fragment reaches the gateway with its shim.", seed=203)
    numbers = counter()
    port = c.port("net1")
    for kind in (TCP, UDP, ICMPV6, ESP):
        d = new_datagram(1, next(numbers), 300, kind, headers=((DEST_OPTIONS, 264),))
        send_fragments(port, d.cut([256])[::-1], None, 1, numbers)
        d = new_datagram(1, next(numbers), 300, kind, headers=((DEST_OPTIONS, 264), (ROUTING, 256)))
        send_fragments(port, d.cut([256, 256])[::-1], None, 1, numbers)
    return c


@case
def r4_largest_datagram():
    c = Case("r4_largest_datagram",
             "A 65,160-byte datagram of 45 fragments, first fragment last, on an idle port, spaced so "
             "that the held-data policer admits every fragment: every fragment is delivered.", seed=204)
    numbers = counter()
    port = c.port("net2")
    d = new_datagram(2, next(numbers), 45 * 1448 - 20)
    frames = d.cut([1448] * 44)
    # Space the held fragments so that the 8 KiB held-data burst still covers
    # the last of them (7,122 byte times each against the 7,570 of the rate)
    for frame in frames[1:] + frames[:1]:
        port.send(frame, gap=5600)
    c.tail_ns = 800_000
    return c


def colliding_keys(count_per_port, bank_key=0x9E3779B9):
    """Datagrams on all four ports whose keys share one bucket of bank 0 under the default key."""
    sys.path.insert(0, os.path.join(ROOT, "model"))
    from screen_model import bank_hash, key_words
    target = None
    found = {p: [] for p in range(4)}
    for p in range(4):
        number = 1
        while len(found[p]) < count_per_port:
            d = new_datagram(p, number, 900)
            bucket, _ = bank_hash(key_words(d.source, d.destination, d.ident, p), bank_key)
            if target is None:
                target = bucket
            if bucket == target:
                found[p].append(d)
            number += 1
    return target, found


@case
def r5_bucket_collision():
    target, found = colliding_keys(2)
    c = Case("r5_bucket_collision",
             f"Eight datagrams, two per network port, whose keys share bank-0 bucket {target} under the "
             f"default hash key, inserted in the same cycles on all four ports; each is held, then "
             f"completed.", seed=205)
    for p in range(4):
        port = c.port(f"net{p}")
        for d in found[p]:
            frames = d.cut([512])
            port.fragment(frames[1])
        for d in found[p]:
            frames = d.cut([512])
            port.fragment(frames[0])
    return c


@case
def r6_fragments_between_ct():
    c = Case("r6_fragments_between_ct",
             "1,518-byte unfragmented frames each followed by a 98-byte passing fragment and 30 idle "
             "byte times: every fragment leaves and every unfragmented frame stays within 16 us.",
             seed=206, latency=16_000)
    numbers = counter()
    port = c.port("net3")
    d = new_datagram(3, next(numbers), 256 + 60 * 32 + 64 - 20)
    frames = d.cut([256] + [32] * 60)
    port.send(frames[0])
    for frame in frames[1:-1]:
        port.send(sized_ipv4(3, next(numbers), 1518), gap=30)
        port.send(frame, gap=12)
    port.send(frames[-1], gap=30)
    return c


# Resets of one clock domain

GW_NAMES = ("gw0", "gw1", "gw2", "gw3")
NET_NAMES = ("net0", "net1", "net2", "net3")


def reset_timing(domain, at_ns):
    """When the testbench's reset of a domain starts and ends, as the model takes it."""
    sys.path.insert(0, os.path.join(ROOT, "model"))
    import screen_model
    if domain in NET_NAMES + GW_NAMES:
        return at_ns + screen_model.PORT_RESET_SET_NS, at_ns + screen_model.PORT_RESET_CLEAR_NS
    return at_ns, at_ns + screen_model.DOMAIN_RESET_NS


def position_at(port, ns):
    return int(ns * (1 + port.ppm * 1e-6) / 8)


def access_frames(domain, name, p, numbers):
    """The frame that meets the first edge after the reset, and those that follow it at once."""
    if name.startswith("gw"):
        return [return_frame(p, next(numbers), 300)]
    if domain == "tx" or (domain == "core" and p % 2 == 0):
        return [unfragmented_ipv6(p, next(numbers), TCP, 300)]
    return new_datagram(p, next(numbers), 900).cut([512])


def reset_access(c, domain, name, start_ns, end_ns, rng, numbers):
    """Traffic on a port up to a frame that the reset cuts, silence until the
    reset ends, then a frame on the first edge after it and traffic again."""
    p = int(name[-1])
    port = c.ports[name]
    cut_ns = start_ns - 1_000
    while port.ns() < cut_ns - 40_000:
        if name.startswith("gw"):
            port.send(return_frame(p, next(numbers), rng.randrange(64, 1519)))
            continue
        for frames in datagram_set(p, numbers, 1, rng, 600, 2400, most=3):
            order = frames[:]
            rng.shuffle(order)
            send_fragments(port, order, rng, p, numbers)
        port.send(mixed_unfragmented(p, next(numbers), rng))
    while port.now() + 2 * LINE_GAP + 16 + 2 * 240 <= position_at(port, cut_ns):
        port.send(return_frame(p, next(numbers), 240) if name.startswith("gw") else sized_ipv4(p, next(numbers), 240))
    if port.now() + LINE_GAP > position_at(port, cut_ns):
        raise RuntimeError(f"{c.name}: {name} is still busy when its reset starts")
    port.until(position_at(port, cut_ns))
    port.send(return_frame(p, next(numbers), 240) if name.startswith("gw") else sized_ipv4(p, next(numbers), 240))
    port.until(position_at(port, end_ns))
    frames = access_frames(domain, name, p, numbers)
    port.last_fragment = port.send(frames[0])
    port.frames[-1]["after_reset"] = domain
    for frame in frames[1:]:
        port.fragment(frame)


def reset_case(domain, seed):
    where = {
        "core": "the core clock domain (a storage reset, registers back to their defaults)",
        "sram": "the SRAM clock domain (a storage reset; cut-through continues)",
        "tx": "the transmit clock domain (every egress aborts its frame)",
        "host": "the whole chip from host_rst_n",
    }.get(domain, f"the receive clock domain of {domain.replace('net', 'network port ').replace('gw', 'gateway port ')}")
    access = {
        "core": (NET_NAMES, "a frame on every network port starts on the first receive clock edge after the "
                            "reset ends and an SPI read in the first core cycle after it; the frames pass and the "
                            "registers read their defaults"),
        "sram": (NET_NAMES, "a first fragment on every network port starts on the first receive clock edge after "
                            "the reset ends and passes against the empty index"),
        "tx": (NET_NAMES + GW_NAMES, "a frame on every port starts on the first receive clock edge after the "
                                     "reset ends and leaves"),
        "host": ((), "an SPI read starts in the first core cycle after the core reset ends and reads the "
                     "register defaults"),
    }.get(domain, ((domain,), "a frame starts on the first receive clock edge after the reset ends and "
                              "passes"))
    alone = "" if domain == "host" else " alone"
    c = Case(f"reset_{domain}", f"Reset of {where}{alone}, in mid-traffic with held datagrams; {access[1]}; "
             f"traffic continues.", seed=seed)
    rng = c.random
    numbers = counter()
    at_ns = 80_000
    event = {"at_ns": at_ns, "kind": "reset", "domain": domain}
    if domain in ("core", "host"):
        event["read"] = {"address": 0, "words": 6}
    c.events.append(event)
    start_ns, end_ns = reset_timing(domain, at_ns)
    for p in range(4):
        c.port(f"net{p}", (-50, 0, 30, 90)[p])
        c.port(f"gw{p}", (20, -40, 70, -10)[p])
    for name in access[0]:
        reset_access(c, domain, name, start_ns, end_ns, rng, numbers)
    for p in range(4):
        port = c.ports[f"net{p}"]
        while port.ns() < 180_000:
            for frames in datagram_set(p, numbers, 1, rng, 600, 2400, most=3):
                order = frames[:]
                rng.shuffle(order)
                send_fragments(port, order, rng, p, numbers)
            port.send(mixed_unfragmented(p, next(numbers), rng))
    for p in range(4):
        port = c.ports[f"gw{p}"]
        while port.ns() < 180_000:
            port.send(return_frame(p, next(numbers), rng.randrange(64, 1519)))
    return c


for _number, _domain in enumerate(("core", "sram", "tx") + NET_NAMES + GW_NAMES + ("host",)):
    CASES.append(lambda domain=_domain, seed=301 + _number: reset_case(domain, seed))


# Counting after a storage reset, and long egress stalls

@case
def flushed_count_bound():
    c = Case("flushed_count_bound",
             "2,500 datagrams held on network port 0, each by its 74-byte last fragment, then an SRAM "
             "clock domain reset: dgram_flushed of port 0 is read while its pulses still leave the index, "
             "not compared, and again at its stated bound after storage is ready, where it must be 2,500.",
             seed=401)
    sys.path.insert(0, os.path.join(ROOT, "model"))
    import screen_model
    # A cheap fragment-rate policer and no held-data burst keep every fragment
    # in the index without writing the ring
    c.registers = [[0x0018, 16], [0x0024, 0]]
    numbers = counter()
    port = c.port("net0")
    count = 2_500
    for _ in range(count):
        d = new_datagram(0, next(numbers), 256 + 8 - 20)
        port.send(d.cut([256])[1], gap=55)
    at_ns = round(port.ns()) + 50_000
    c.events.append({"at_ns": at_ns, "kind": "reset", "domain": "sram"})
    ready = (at_ns + screen_model.DOMAIN_RESET_NS + screen_model.RELEASE_NS + screen_model.STORAGE_CLEAR_NS)
    bound = ready + count * screen_model.CORE_CYCLE_NS + screen_model.COUNT_STALE_NS
    c.events.append({"at_ns": round(ready) + 1_000, "kind": "counter_read", "block": "net0",
                     "name": "dgram_flushed"})
    c.events.append({"at_ns": round(bound) + 500, "kind": "counter_read", "block": "net0",
                     "name": "dgram_flushed"})
    return c


@case
def egress_stall_held():
    c = Case("egress_stall_held",
             "A datagram of 20 fragments held on network port 1, released while 1,518-byte unfragmented "
             "frames at an 8-byte gap keep gateway port 1 busy for 400 us, with a passing datagram "
             "among them: the records wait in the egress path and all leave in order after the stall, "
             "and every unfragmented frame stays within 16 us.",
             seed=402, latency=16_000)
    c.registers = [[0x0020, 1]]
    numbers = counter()
    port = c.port("net1")
    held = new_datagram(1, next(numbers), 20 * 1448 - 20)
    frames = held.cut([1448] * 19)
    for frame in frames[1:]:
        port.fragment(frame)
    passing = new_datagram(1, next(numbers), 2 * 1000 - 20).cut([1000])
    for number in range(32):
        if number == 8:
            port.send(frames[0], gap=8)
        if number == 16:
            for frame in passing:
                port.send(frame, gap=8)
        port.send(sized_ipv4(1, next(numbers), 1518), gap=8)
    c.tail_ns = 400_000
    return c


@case
def return_fifo_overflow():
    c = Case("return_fifo_overflow",
             "64-byte return frames at an 8-byte gap and +100 ppm on gateway port 2 for 1.3 ms, which the "
             "network transmitter drains 3 bytes per frame slower: the return FIFO fills, frames that do "
             "not fit are dropped and counted as rx_overflow, no cut frame leaves, and after a pause every "
             "frame passes again.", seed=403)
    numbers = counter()
    port = c.port("gw2", 100)
    while port.ns() < 1_300_000:
        port.send(return_frame(2, next(numbers), 64), gap=8)
    port.wait(8_000)
    for _ in range(20):
        port.send(return_frame(2, next(numbers), 64))
    return c


# A port flush that meets a DELETE, and the interrupt pins

def flush_on_delete_port(c, p, start_ns, refused, numbers):
    """Network port p: a datagram left open, one completed, then one whose
    completing fragment times a port reset from its DELETE; after the reset
    the open datagram's second fragment and a fresh datagram."""
    port = c.port(f"net{p}")
    left_open = new_datagram(p, next(numbers), 580)
    completed = new_datagram(p, next(numbers), 480)
    timed = new_datagram(p, next(numbers), 296 + (1100 if refused else 204) - 20)
    after = new_datagram(p, next(numbers), 480)

    # Space the fragments 8 us apart, and keep the port quiet for 40 us
    # before the completing fragment and 30 us after it
    port.until(position_at(port, start_ns))
    port.send(left_open.cut([296])[0])
    for frame in completed.cut([296]) + timed.cut([296])[:1]:
        port.until(port.now() + 1_000)
        port.send(frame)
    port.until(port.now() + 5_000)
    at_ns = round(port.ns(port.now()))
    port.send(timed.cut([296])[1])
    c.events.append({"at_ns": at_ns, "kind": "reset", "domain": f"net{p}", "after_delete_cycles": 0})
    port.until(port.now() + 3_750)
    for frame in left_open.cut([296])[1:] + after.cut([296]):
        port.send(frame)
        port.until(port.now() + 1_000)


@case
def delete_in_port_flush():
    c = Case("delete_in_port_flush",
             "A datagram's completing fragment hands its DELETE to the index link, and a testbench hook sets "
             "the port's receive reset request in the next core cycle, so the flush reaches the tracker while "
             "the DELETE is in the link, which a probe confirms (review row L10). On network port 0 FAST_CAP refuses the "
             "completing fragment and the flush aborts the job, which counts nothing for the fragment. On "
             "network port 1 the fragment is already passing, so it leaves and the job runs to its end. On "
             "both the DELETE counts dgram_complete, the datagram left open counts dgram_flushed, and its "
             "second fragment after the reset starts a new datagram and is held.")
    numbers = counter()
    # A FAST_CAP of 600 byte times passes fragments up to 572 bytes and
    # refuses the 1,166-byte completing fragment of port 0
    c.registers = [[0x002C, 600]]
    flush_on_delete_port(c, 0, 2_000, True, numbers)
    flush_on_delete_port(c, 1, 150_000, False, numbers)
    # Leave the sweep time to count the flushed entries
    c.tail_ns = 2_250_000
    return c


IRQ_STATUS_ADDRESS = 0x004C
IRQ_ENABLE_ADDRESS = 0x0050


@case
def phy_interrupts():
    c = Case("phy_interrupts",
             "The network and gateway PHY interrupt inputs go low and high in turn while IRQ_STATUS and "
             "IRQ_ENABLE are read over SPI and host_int_n is sampled: IRQ_STATUS follows the input levels, a "
             "write to it changes nothing, host_int_n is low exactly while an enabled bit is set, IRQ_ENABLE "
             "keeps bits 1:0 only, and a host reset holds host_int_n high and clears IRQ_ENABLE.")
    events = []

    # Events fall on a 2 us grid, so that a two-word read (12.6 us) ends before the next access
    step_ns = 2_000

    def read(step):
        events.append({"at_ns": step * step_ns, "kind": "register_read", "address": IRQ_STATUS_ADDRESS,
                       "words": 2})

    def write(step, address, value):
        events.append({"at_ns": step * step_ns, "kind": "register_write", "address": address, "value": value})

    def pin(step, source, level):
        events.append({"at_ns": step * step_ns, "kind": "phy_int", "input": source, "level": level})

    def sample(step):
        events.append({"at_ns": step * step_ns, "kind": "int_sample"})

    # Status with every bit masked
    read(5)
    pin(10, "net", 0)
    read(15)
    sample(22)

    # Enable, clear attempts and the second input
    write(25, IRQ_ENABLE_ADDRESS, 1)
    read(40)
    pin(50, "gw", 0)
    read(55)
    write(65, IRQ_STATUS_ADDRESS, 3)
    read(80)
    pin(85, "net", 1)
    read(90)
    sample(97)
    write(100, IRQ_ENABLE_ADDRESS, 0xFFFFFFFF)
    read(115)
    pin(125, "gw", 1)
    read(130)
    pin(140, "net", 0)
    sample(145)

    # Host reset with an enabled interrupt pending
    events.append({"at_ns": 150 * step_ns, "kind": "reset", "domain": "host"})
    sample(151)
    read(160)
    write(170, IRQ_ENABLE_ADDRESS, 2)
    read(185)
    pin(190, "gw", 0)
    sample(195)
    pin(200, "net", 1)
    pin(201, "gw", 1)
    read(210)
    c.events = events
    return c


# Further short cases

@case
def frag_rate_burst():
    c = Case("frag_rate_burst",
             "A burst of 40 small fragments back to back: the fragment-rate policer admits its depth "
             "of eight and then one per 3.33 us, and counts the rest.", seed=120, latency=16_000)
    numbers = counter()
    port = c.port("net3")
    for _ in range(40):
        d = new_datagram(3, next(numbers), 600)
        port.send(d.piece(256, 320))
    for _ in range(40):
        port.send(sized_ipv4(3, next(numbers), 200))
    return c


@case
def errored_unfragmented():
    c = Case("errored_unfragmented",
             "Unfragmented frames with a receive error (port 0) or above 1,536 bytes (port 1) end "
             "with TX_ER at the gateway; frames with a bad FCS leave unchanged with it and are counted.",
             seed=121)
    rng = c.random
    numbers = counter()
    for p in range(2):
        port = c.port(f"net{p}")
        for i in range(12):
            port.send(mixed_unfragmented(p, next(numbers), rng))
            if i % 2 == 0:
                port.send(unfragmented_ipv6(p, next(numbers), UDP, 300, bad_fcs=True))
            elif p == 0:
                port.send(sized_ipv4(p, next(numbers), 400), rx_er=True)
            else:
                port.send(sized_ipv4(p, next(numbers), 1600))
    return c


@case
def egress_caps():
    c = Case("egress_caps",
             "Egress credit with small caps from the registers: a burst of passing fragments is cut "
             "by the fast cap and a large release by the credit cap, and both count egress overload.",
             seed=122)
    c.registers = [[0x0028, 6000], [0x002C, 1600]]
    numbers = counter()
    port = c.port("net1")
    for _ in range(3):
        d = new_datagram(1, next(numbers), 3 * 1448 - 20)
        for frame in d.cut([1448, 1448]):
            port.send(frame, gap=8)
    port.wait(3000)
    for _ in range(2):
        d = new_datagram(1, next(numbers), 6 * 1000 - 20)
        frames = d.cut([1000] * 5)
        for frame in frames[1:] + frames[:1]:
            port.fragment(frame)
        port.wait(20_000)
    return c


# Policers and floods

FRAG_COST = 6667
FRAG_DEPTH = 53336
HELD_COST = 80
HELD_DEPTH = 655360


class Bucket:
    """The policers' token bucket, so that a generator can send a fragment where it is admitted."""

    def __init__(self, depth):
        self.depth = depth
        self.level = depth
        self.stamp = None

    def level_at(self, stamp):
        if self.stamp is None:
            return self.depth
        return min(self.depth, self.level + 16 * (stamp - self.stamp))

    def earliest(self, stamp, cost):
        """The first stamp from `stamp` on at which the bucket covers `cost`."""
        if self.level_at(stamp) >= cost:
            return stamp
        return max(stamp, self.stamp + -(-(cost - self.level) // 16))

    def take(self, stamp, cost):
        self.level = self.level_at(stamp) - cost
        self.stamp = stamp


def fill_frame(port, number, length, rng):
    number &= 0xFFFF
    if length >= 78 and rng.random() < 0.5:
        return unfragmented_ipv6(port, number, TCP, length - 14 - 40 - 20 - 4)
    return sized_ipv4(port, number, length)


def flood_datagram(port, number, rng):
    """A first fragment of 314 bytes and one to four trailing fragments of 130 to 266 bytes."""
    kind = upper_kind(number)
    sizes = [248] + [rng.randrange(64, 201, 8) for _ in range(rng.randrange(1, 5))]
    header = 20 if kind == TCP else 8
    d = new_datagram(port, number, sum(sizes) - header, kind)
    frames = d.cut(sizes[:-1])
    if rng.random() < 0.2:
        return frames
    trailing = frames[1:] if rng.random() < 0.5 else frames[:0:-1]
    return trailing + frames[:1]


def flood_traffic(c, until_ns, rng, numbers):
    """About 405,000 fragments per second on every network port, of which the 300,000 that the
    fragment-rate policer admits would hold about 285 Mb/s, with a 1,518-byte unfragmented frame
    every 30 fragments or so."""
    for p in range(4):
        port = c.port(f"net{p}", (-70, -20, 20, 70)[p])
        queue = []
        since_big = 0
        while port.ns() < until_ns:
            if since_big >= 26 + rng.randrange(9):
                port.send(sized_ipv4(p, next(numbers), 1518))
                since_big = 0
                continue
            if not queue:
                queue = flood_datagram(p, next(numbers), rng)
            port.send(queue.pop(0), gap=rng.choice((12, 12, 16, 24)))
            since_big += 1


@case
def fragment_flood():
    c = Case("fragment_flood",
             "Fragment flood for 2 ms on every network port: about 405,000 fragments per second, of "
             "which the 300,000 that the fragment-rate policer admits would hold about 285 Mb/s, with a "
             "1,518-byte unfragmented frame every 30 fragments or so; both policers drop and count the "
             "excess, and every unfragmented frame leaves within 16 us.",
             seed=123, latency=16_000)
    flood_traffic(c, 2_000_000, c.random, counter())
    return c


# Per-source budget

BUDGET_CONTROL = 0x0100
BUDGET_KEY = 0x0104
BUDGET_SELECT = 0x0108
BUDGET_COUNT = 0x010C
BUDGET_SHAPE = 0x0110
LAST_REFUSED = 0x0120
# A register write takes effect 7.1 us after CS_n falls, and a read fetches
# its first word 3.1 us after it
WRITE_EFFECT_NS = 7_100
FETCH_NS = 3_100
# The model refuses a budget write within 1 us of a fragment's decision,
# which falls from the fragment's end to 2 us after it
DECISION_CLEAR_NS = 4_000
BUDGET_DEFAULT_KEY = 0x165667B1


def shape(rate, burst, slice_position):
    return (slice_position << 24) | (burst << 16) | rate


def screen_model():
    sys.path.insert(0, os.path.join(ROOT, "model"))
    import screen_model as model
    return model


def source_prefix(network):
    return int.from_bytes(ipv6(network, 0)[:8], "big")


def budget_bucket(network, key):
    return screen_model().budget_bucket(source_prefix(network), key)


def distinct_networks(count, key, first=0x100, avoid=()):
    """Source networks whose /64s fall into different buckets under `key`, and none into a bucket of `avoid`."""
    taken = {budget_bucket(n, key) for n in avoid}
    found = []
    network = first
    while len(found) < count:
        bucket = budget_bucket(network, key)
        if bucket not in taken:
            taken.add(bucket)
            found.append(network)
        network += 1
    return found


def source_datagram(port, network, number, size=300, host=1):
    """A UDP datagram from 2001:db8:<network>::<host>. Cut at 256 it gives frames of 322 and size - 186 bytes."""
    source, destination = ipv6(network, host), ipv6(0x100 + port, 1)
    payload = upper_payload(UDP, source, destination, size, number)
    ident = ((network & 0xFFF) << 20) | ((host & 0xF) << 16) | (number & 0xFFFF)
    return Datagram(source, destination, ident, UDP, payload, port=port)


def middle_piece(port, network, number, host=1):
    """An 82-byte fragment from inside a datagram, which the tracker holds."""
    return source_datagram(port, network, number, host=host).piece(8, 24)


def write_event(at_ns, address, value):
    return {"at_ns": int(round(at_ns)), "kind": "register_write", "address": address, "value": value}


def read_event(at_ns, address, words=1):
    return {"at_ns": int(round(at_ns)), "kind": "register_read", "address": address, "words": words}


def send_at(port, stamp, frame):
    """Sends a frame whose SFD stamp is `stamp` byte times, or as soon after as the line allows."""
    port.until(stamp - 8)
    return port.send(frame)


def send_schedule(port, items):
    """Sends (stamp, frame) items in time order."""
    stamps = []
    for stamp, frame in sorted(items, key=lambda item: item[0]):
        stamps.append(send_at(port, stamp, frame))
    return stamps


def datagram_stream(port, network, start, period, count, numbers, host=1):
    """Two-fragment datagrams of one source, one fragment every `period` byte times."""
    items = []
    for n in range(count):
        first, second = source_datagram(port, network, next(numbers), host=host).cut([256])
        items += [(start + 2 * n * period, first), (start + (2 * n + 1) * period, second)]
    return items


def clear_of_writes(end_ns, effects):
    return all(not end_ns - 1_000 - 1_000 <= effect <= end_ns + DECISION_CLEAR_NS for effect in effects)


@case
def budget_source_over_limit():
    c = Case("budget_source_over_limit",
             "Per-source budget of 20,027 fragments per second and a burst of 4 (R 168, slice 12) on network "
             "port 0 for 2 ms: one source sends 50,000 fragments per second and is refused as "
             "drop_source_budget beyond its budget, while another source of the same port at 10,000 per second "
             "completes every datagram.", seed=501)
    heavy, light = 0x11, 0x22
    assert budget_bucket(heavy, BUDGET_DEFAULT_KEY) != budget_bucket(light, BUDGET_DEFAULT_KEY)
    c.registers = [[BUDGET_SHAPE, shape(168, 4, 12)], [BUDGET_CONTROL, 1]]
    numbers = counter()
    items = datagram_stream(0, heavy, 100, 2_500, 50, numbers)
    items += datagram_stream(0, light, 1_300, 12_500, 10, numbers)
    send_schedule(c.port("net0"), items)
    return c


@case
def budget_port_policer_order():
    c = Case("budget_port_policer_order",
             "One source floods network port 0 with 82-byte fragments at 830,000 per second, far above the "
             "port's rated 300,000, for 1 ms, while ten other sources send 10,000 fragments per second each. "
             "The budget (30,040 per second, burst 8) refuses the flood before the fragment-rate policer, so "
             "the policer drops nothing and every datagram of the other sources completes.", seed=502)
    others = distinct_networks(10, BUDGET_DEFAULT_KEY, first=0x200)
    flooder = distinct_networks(1, BUDGET_DEFAULT_KEY, first=0x300, avoid=others)[0]
    c.registers = [[BUDGET_SHAPE, shape(126, 8, 11)], [BUDGET_CONTROL, 1]]
    numbers = counter()
    items = []
    for k, network in enumerate(others):
        items += datagram_stream(0, network, 200 + 1_250 * k, 12_500, 5, numbers)
    items += [(100 + 150 * n, middle_piece(0, flooder, next(numbers))) for n in range(830)]
    send_schedule(c.port("net0"), items)
    return c


@case
def budget_wrap_periodic():
    c = Case("budget_wrap_periodic",
             "Slice 4 (a tick of 128 ns, a wrap of 262 us), R 1 and a burst of 2 on network port 0: one source "
             "sends two-fragment datagrams 2,050 ticks after its last fragment, and twice 4,100 ticks after it, "
             "so that every gap is idle and just longer than one or two wraps of the 11-bit time. Each finds its "
             "bucket full and completes. A last datagram of three fragments loses its third to the burst.", seed=503)
    c.registers = [[BUDGET_SHAPE, shape(1, 2, 4)], [BUDGET_CONTROL, 1]]
    port = c.port("net0")
    numbers = counter()
    start = 100
    for ticks in (0, 2050, 2050, 4100, 2050, 2050, 4100, 2050):
        start += ticks * 16
        for k, frame in enumerate(source_datagram(0, 0x44, next(numbers)).cut([256])):
            assert send_at(port, start + 420 * k, frame) == start + 420 * k
        start += 420
    start += 2050 * 16
    for k, frame in enumerate(source_datagram(0, 0x44, next(numbers), size=560).cut([256, 256])):
        assert send_at(port, start + 420 * k, frame) == start + 420 * k
    return c


@case
def budget_shared_prefix():
    c = Case("budget_shared_prefix",
             "Two sources in one /64 on network port 0 share its budget (20,027 per second, burst 4): the "
             "victim 2001:db8:0:55::1 sends 5,000 fragments per second and the attacker 2001:db8:0:55::2 "
             "40,000, so the victim loses fragments too, while a third source in another /64 with the victim's "
             "pattern completes every datagram. LAST_REFUSED_HI0 and LO0, read in one transfer after the "
             "traffic, show the shared prefix.", seed=504)
    c.registers = [[BUDGET_SHAPE, shape(168, 4, 12)], [BUDGET_CONTROL, 1]]
    assert budget_bucket(0x55, BUDGET_DEFAULT_KEY) != budget_bucket(0x66, BUDGET_DEFAULT_KEY)
    numbers = counter()
    items = datagram_stream(0, 0x55, 500, 25_000, 5, numbers, host=1)
    items += datagram_stream(0, 0x66, 900, 25_000, 5, numbers, host=1)
    items += [(100 + 3_125 * n, middle_piece(0, 0x55, next(numbers), host=2)) for n in range(80)]
    port = c.port("net0")
    send_schedule(port, items)
    c.events = [read_event(port.ns() + 20_000, LAST_REFUSED, 2)]
    return c


@case
def budget_ports_independent():
    c = Case("budget_ports_independent",
             "The same source /64 on all four network ports for 2 ms. Port 0 (20,027 per second, burst 4) "
             "refuses its 50,000 fragments per second beyond the budget; port 1, with the same shape, passes "
             "10,000 per second; port 2, with its own shape (30,400 per second, burst 8), passes 25,000 per "
             "second; port 3 has its budget disabled and passes 50,000 per second.", seed=505)
    c.registers = [[BUDGET_SHAPE, shape(168, 4, 12)], [BUDGET_SHAPE + 4, shape(168, 4, 12)],
                   [BUDGET_SHAPE + 8, shape(255, 8, 12)], [BUDGET_CONTROL, 0x7]]
    numbers = counter()
    for p, period, count in ((0, 2_500, 50), (1, 12_500, 10), (2, 5_000, 25), (3, 2_500, 50)):
        send_schedule(c.port(f"net{p}"), datagram_stream(p, 0x77, 100 + 40 * p, period, count, numbers))
    return c


@case
def budget_refill_limits():
    c = Case("budget_refill_limits",
             "Burst and refill at the register limits, one setting per network port, with 122-byte first "
             "fragments that pass at once (MIN_FIRST 64). Port 0 has the smallest rate (R 1, slice 21, 0.23 per "
             "second) and burst 2: two of ten pass. Port 1 has the largest (R 65,535, slice 4, 2 x 10^9 per "
             "second) and burst 63: a hundred at the policer's pace all pass. Port 2 has slice 4, R 1 and burst "
             "2, one token every 256 ticks of 16 byte times from the origin: three fragments one byte time "
             "before a refill boundary are refused, and those shortly after pass, five of nine in all. Port 3 "
             "has R 65,535 at slice 21 and burst 63: 63 of 70 pass, because no tick ends within the case.", seed=506)
    c.registers = [[0x0010, 64], [BUDGET_SHAPE, shape(1, 2, 21)], [BUDGET_SHAPE + 4, shape(65535, 63, 4)],
                   [BUDGET_SHAPE + 8, shape(1, 2, 4)], [BUDGET_SHAPE + 12, shape(65535, 63, 21)],
                   [BUDGET_CONTROL, 0xF]]
    numbers = counter()

    def probe(p):
        return source_datagram(p, 0x90 + p, next(numbers), size=200).cut([56])[0]

    send_schedule(c.port("net0"), [(100 + 25_000 * n, probe(0)) for n in range(10)])
    send_schedule(c.port("net1"), [(100 + 420 * n, probe(1)) for n in range(100)])
    send_schedule(c.port("net3"), [(100 + 420 * n, probe(3)) for n in range(70)])

    # Tokens are 512 + ticks - 256 x admitted, from the origin: admit at 0 and
    # 420, refuse at 840 and 4,095, admit at 4,096 + 200, refuse at 8,191 and
    # admit at 8,192, refuse at 12,287 and admit at 12,288
    port = c.port("net2")
    origin = 100
    for offset in (0, 420, 840, 4_095, 4_296, 8_191, 8_400, 12_287, 12_600):
        assert send_at(port, origin + offset, probe(2)) == origin + offset
    return c


@case
def budget_bucket_collision():
    c = Case("budget_bucket_collision",
             "Two source /64s that fall into one bucket under the key 0x5EED1234, written before traffic, send "
             "15,000 fragments per second each on network port 0 against a budget of 20,027 per second and a "
             "burst of 4, so both lose fragments, while a third /64 in another bucket at the same rate completes "
             "every datagram. BUDGET_COUNT of the shared bucket, read after the traffic, holds every refusal.",
             seed=507)
    key = 0x5EED1234
    buckets = {}
    network = 0x400
    while True:
        bucket = budget_bucket(network, key)
        if bucket in buckets:
            first, second = buckets[bucket], network
            break
        buckets[bucket] = network
        network += 1
    third = distinct_networks(1, key, first=0x500, avoid=(first,))[0]
    bucket = budget_bucket(first, key)
    c.registers = [[BUDGET_KEY, key], [BUDGET_SHAPE, shape(168, 4, 12)], [BUDGET_SELECT, bucket],
                   [BUDGET_CONTROL, 1]]
    numbers = counter()
    items = []
    for k, network in enumerate((first, second, third)):
        items += datagram_stream(0, network, 100 + 2_000 * k, 8_333, 15, numbers)
    port = c.port("net0")
    send_schedule(port, items)
    c.events = [read_event(port.ns() + 20_000, BUDGET_COUNT)]
    return c


def rated_budget_port(c, p, sources, until, big_every, numbers, skip=None):
    """Two-fragment datagrams of 122 and 130 bytes (MIN_FIRST 64) from `sources` in turn at the port's rated
    pace, unfragmented fill to line rate, and a 1,518-byte frame every `big_every` byte times. A fragment
    that `skip` rejects is left out."""
    port = c.port(f"net{p}")
    rng = c.random
    turn = 0
    pending = {}
    next_fragment = port.now() + FRAG_SPACING
    next_big = port.now() + big_every
    while port.now() < until:
        if port.now() >= next_big:
            port.send(sized_ipv4(p, next(numbers) & 0xFFFF, 1518))
            next_big += big_every
            continue
        if port.now() + LINE_GAP + 8 >= next_fragment:
            network = sources[turn % len(sources)]
            turn += 1
            queue = pending.setdefault(network, [])
            if not queue:
                queue.extend(source_datagram(p, network, next(numbers), size=112).cut([56]))
            frame = queue[0]
            end_ns = (port.now() + LINE_GAP + 8 + len(frame)) * 8.0
            if skip is None or not skip(end_ns, frame):
                port.send(queue.pop(0))
            next_fragment += FRAG_SPACING
            continue
        room = next_fragment - port.now() - LINE_GAP - 8 - LINE_GAP
        port.send(fill_frame(p, next(numbers), max(64, min(room, 600)), rng))
    return port


@case
def budget_key_write():
    c = Case("budget_key_write",
             "BUDGET_KEY written again with its own value in mid-traffic on network port 0, which carries 20 "
             "sources at the rated 300,000 fragments per second in datagrams of 122 and 130 bytes (MIN_FIRST 64), "
             "each inside its budget of 20,027 per second and burst 4, and unfragmented fill to line rate. Source "
             "2001:db8:0:88::1 has emptied its bucket, and the key write takes effect in the middle of its "
             "1,482-byte fragment. Every key write sets the tables full, so the fragment is decided against the "
             "cleared table and passes. Three BUDGET_SHAPE0 writes follow, 10, 17.6 and 26 us after the key, "
             "clearing the table again without a wait. Every unfragmented frame must leave within 16 us.",
             seed=508, latency=16_000)
    c.registers = [[0x0010, 64], [BUDGET_SHAPE, shape(168, 4, 12)], [BUDGET_CONTROL, 1]]
    sources = distinct_networks(20, BUDGET_DEFAULT_KEY, first=0x600, avoid=(0x88,))
    numbers = counter()
    port = c.port("net0")

    # Rated traffic, then the source's drain and its long fragment on a quiet line
    rated_budget_port(c, 0, sources, 12_500, 12_500, numbers)
    port.wait(2_000)
    for _ in range(5):
        port.send(middle_piece(0, 0x88, next(numbers)))
    port.wait(2_500)
    long = source_datagram(0, 0x88, next(numbers), size=1600).piece(0, 1416)
    assert len(long) == 1482
    stamp = port.send(long)
    middle_ns = (stamp + len(long) / 2) * 8.0
    effects = [middle_ns, middle_ns + 10_000, middle_ns + 17_600, middle_ns + 26_000]
    c.events = [write_event(effects[0] - WRITE_EFFECT_NS, BUDGET_KEY, BUDGET_DEFAULT_KEY)]
    c.events += [write_event(at - WRITE_EFFECT_NS, BUDGET_SHAPE, shape(168, 4, 12)) for at in effects[1:]]

    def near_write(end_ns, frame):
        return not clear_of_writes(end_ns, effects)

    rated_budget_port(c, 0, sources, 40_000, 12_500, numbers, skip=near_write)
    return c


@case
def budget_flush_and_storage_reset():
    c = Case("budget_flush_and_storage_reset",
             "The budget on network ports 0 and 1 (20,027 per second, burst 4) across a port flush and a "
             "storage reset. On port 0 a source empties its bucket with eight quick fragments (four refused); "
             "a port reset of net0 then sets the table full, and six more fragments lose only two. An sram "
             "reset then sets both tables full, so six more on each port lose two again, where port 1, which "
             "was not flushed, lost five of its six before the reset.", seed=509)
    c.registers = [[BUDGET_SHAPE, shape(168, 4, 12)], [BUDGET_SHAPE + 4, shape(168, 4, 12)],
                   [BUDGET_CONTROL, 0x3]]
    numbers = counter()
    for p, network in ((0, 0xA0), (1, 0xA1)):
        port = c.port(f"net{p}")
        for start, count in ((100, 8), (12_500, 6), (37_500, 6)):
            send_schedule(port, [(start + 150 * n, middle_piece(p, network, next(numbers))) for n in range(count)])
    # net0 is held in reset from 47 to 55 us, the storage from 200 to 202 us
    c.events = [{"at_ns": 40_000, "kind": "reset", "domain": "net0"},
                {"at_ns": 200_000, "kind": "reset", "domain": "sram"}]
    c.tail_ns = 300_000
    return c


@case
def budget_host_reads():
    c = Case("budget_host_reads",
             "The host reads the budget while traffic runs on network port 0: one source sends 60,000 "
             "fragments per second against a budget of 20,027 per second, and another 5,000. BUDGET_SELECT is "
             "written in mid-traffic to the flooding source's bucket, BUDGET_COUNT is read every 200 us and "
             "grows, LAST_REFUSED_HI0 and LO0 are read in one transfer and show the flooding /64, and "
             "LAST_REFUSED_HI1 reads 0. Each read falls between two refusals.", seed=510)
    flooder, light = distinct_networks(2, BUDGET_DEFAULT_KEY, first=0xB0)
    c.registers = [[BUDGET_SHAPE, shape(168, 4, 12)], [BUDGET_CONTROL, 1]]
    numbers = counter()
    period = 2_083
    items = [(100 + period * n, middle_piece(0, flooder, next(numbers))) for n in range(120)]
    items += datagram_stream(0, light, 1_100, 12_500, 10, numbers)
    send_schedule(c.port("net0"), items)

    # Place each fetch 6 us after the end of a flood fragment
    def quiet(ns):
        n = int((ns / 8 - 100) // period)
        return (100 + period * n + 82) * 8.0 + 6_000 - FETCH_NS

    c.events = [write_event(quiet(150_000) - 20_000, BUDGET_SELECT, budget_bucket(flooder, BUDGET_DEFAULT_KEY))]
    c.events += [read_event(quiet(t), BUDGET_COUNT) for t in range(200_000, 1_900_000, 200_000)]
    c.events += [read_event(quiet(1_100_000), LAST_REFUSED, 2), read_event(quiet(1_300_000), LAST_REFUSED + 8)]
    c.events.sort(key=lambda e: e["at_ns"])
    return c


@case
def budget_disabled_refill():
    c = Case("budget_disabled_refill",
             "Slice 4, R 1 and a burst of 2 on network port 0. A source sends six quick fragments and loses "
             "four; the budget is then disabled and twenty quick fragments of the same source pass, all of which "
             "it would refuse; it is enabled again 2,064 ticks after the source's last update, just over one "
             "wrap, and the next four lose two, because the bucket refilled from its stored time while the "
             "budget was off.", seed=511)
    c.registers = [[BUDGET_SHAPE, shape(1, 2, 4)], [BUDGET_CONTROL, 1]]
    numbers = counter()
    port = c.port("net0")
    first = send_schedule(port, [(100 + 150 * n, middle_piece(0, 0xC0, next(numbers))) for n in range(6)])
    last_update = first[-1]
    send_schedule(port, [(12_500 + 420 * n, middle_piece(0, 0xC0, next(numbers))) for n in range(20)])
    again = last_update + 2064 * 16
    send_schedule(port, [(again + 150 * n, middle_piece(0, 0xC0, next(numbers))) for n in range(4)])
    c.events = [write_event(port.ns(10_000) - WRITE_EFFECT_NS, BUDGET_CONTROL, 0),
                write_event(port.ns(again - 1_000) - WRITE_EFFECT_NS, BUDGET_CONTROL, 1)]
    return c


@case
def budget_origin_phase():
    c = Case("budget_origin_phase",
             "The same pair of fragments of one source, 1,100 byte times apart, at eight phases of the first SFD "
             "spaced 1,024 byte times apart modulo 8,192, on network port 0 with slice 13, R 256 and a burst of "
             "1. A BUDGET_SHAPE0 write before each pair clears the table, so the first fragment is the origin "
             "and the second falls in the same tick and is refused, eight times. Sliced from the byte counter "
             "alone, one pair at least would straddle a tick boundary for any start value, and pass.",
             seed=512)
    value = shape(256, 1, 13)
    c.registers = [[BUDGET_SHAPE, value], [BUDGET_CONTROL, 1]]
    numbers = counter()
    port = c.port("net0")
    start = 100
    for k in range(8):
        pair = source_datagram(0, 0xD0, next(numbers)).cut([256])
        if k:
            c.events.append(write_event(port.ns(start - 5_000) - WRITE_EFFECT_NS, BUDGET_SHAPE, value))
        for offset, frame in zip((0, 1_100), pair):
            assert send_at(port, start + offset, frame) == start + offset
        start += 3 * 8_192 + 1_024
    return c


# Four clears of one table within a refresh pass

# One token for each source and no refill within a case
CLEAR_SHAPE = shape(1, 1, 21)
CLEAR_KEY_AT_NS = 100_000
STOP_NS = 1_200
# A stopped receive clock leaves its domain in reset until 2.3 us after the
# stop. The model takes the port's frames as optional until 3.2 us after it,
# and a fragment that ends less than 32 us before a stop as possibly still
# waiting for its tracker at the flush.
STOP_RECOVERED_NS = 2_600
STOP_QUIET_NS = 3_300
STOP_QUEUE_NS = 32_000
# The walker hands on a held fragment, and the frame behind it reaches the
# transmitter, 23.2 us after the first of four clears takes effect. The
# gateway port starts the first record of a release 19.5 us after the first
# byte of the completing fragment, and sends one 1,514-byte record every
# 12.3 us after it. Both are measured on the RTL; the cases time the fourth
# record to start a few microseconds before the frame is ready.
CLEAR_READY_NS = 23_200
RELEASE_FIRST_NS = 19_500
RECORD_NS = (1514 + 8 + 8 + 12) * 8


def stream_position(ns, stops):
    """Byte position of a time after T0, where each clock stop pauses the byte stream."""
    return int((ns - sum(STOP_NS for at in stops if at < ns)) / 8)


def send_from(port, ns, stops, frame):
    """Sends a frame whose preamble starts at `ns`, or as soon after as the line allows, and gives its end in ns."""
    port.until(stream_position(ns, stops))
    stamp = port.send(frame)
    return (stamp + len(frame)) * 8 + sum(STOP_NS for at in stops if at < (stamp + len(frame)) * 8)


def frame_ns(frame):
    return (8 + len(frame)) * 8


def short_first(network, number):
    """A 122-byte first fragment that completes its walk and passes at once (MIN_FIRST 64)."""
    return source_datagram(0, network, number, size=200).cut([56])[0]


def clear_stop(at_ns):
    return {"at_ns": int(round(at_ns)), "kind": "rx_clock_stop", "port": "net0", "duration_ns": STOP_NS}


def clear_case(c, order, record_lead_ns=None):
    """Four clears of port 0's table, then a short fragment of a source that
    used its token before the last clear, with a 1,518-byte frame behind it.

    `order` places the clears: "writes" is BUDGET_KEY, BUDGET_SHAPE0 at the
    SPI's pace and two clock stops; "between" is BUDGET_KEY, two stops and
    BUDGET_SHAPE0, with a fragment of its own source after each of the first
    three; "host" is four writes at the SPI's pace. With `record_lead_ns` a
    datagram of four held 1,514-byte records is released on gw0 before the
    clears, timed so that its fourth record starts that long before the frame
    is ready, and the budget is enabled only after it."""
    backlog = record_lead_ns is not None
    c.registers = [[0x0010, 64], [BUDGET_SHAPE, CLEAR_SHAPE], [BUDGET_CONTROL, 0 if backlog else 1]]
    numbers = counter()
    port = c.port("net0")
    key_at = CLEAR_KEY_AT_NS
    first = key_at + WRITE_EFFECT_NS
    writes, stops, between = [(key_at, BUDGET_KEY, BUDGET_DEFAULT_KEY)], [], []
    middle_ns = frame_ns(middle_piece(0, 0, 0))
    short_ns = frame_ns(short_first(0, 0))

    # Place the clears, and the short fragment a little after the last
    if order == "writes":
        writes.append((key_at + 7_600, BUDGET_SHAPE, CLEAR_SHAPE))
        last = key_at + 7_600 + WRITE_EFFECT_NS
        stops = [last + 300, last + 3_300]
        short_at = stops[1] + STOP_QUIET_NS
    elif order == "between":
        stops = [first + 1_500]
        between.append((first + 1_300 - middle_ns, 0xE1))
        between.append((stops[0] + STOP_RECOVERED_NS, 0xE2))
        stops.append(between[1][0] + middle_ns + 200)
        between.append((stops[1] + STOP_RECOVERED_NS, 0xE3))
        last = between[2][0] + middle_ns + 4_200
        writes.append((last - WRITE_EFFECT_NS, BUDGET_SHAPE, CLEAR_SHAPE))
        short_at = last + 1_300 - short_ns
    else:
        for n in (1, 2, 3):
            writes.append((key_at + 7_600 * n, BUDGET_SHAPE if n % 2 else BUDGET_KEY,
                           CLEAR_SHAPE if n % 2 else BUDGET_DEFAULT_KEY))
        last = key_at + 3 * 7_600 + WRITE_EFFECT_NS
        short_at = last + 1_300 - short_ns
    source = between[-1][1] if between else 0xE0

    # Held records, then their completing fragment; the budget is enabled after them
    if backlog:
        ready = max(first + CLEAR_READY_NS, short_at + short_ns + 1_000)
        completing = ready - record_lead_ns - RELEASE_FIRST_NS - 3 * RECORD_NS - 8 * 8
        if stops:
            assert completing + short_ns <= stops[0] - STOP_QUEUE_NS
        dgram = source_datagram(0, 0xE8, next(numbers), size=56 + 4 * 1448 - 8)
        pieces = dgram.cut([56, 1448, 1448, 1448])
        held_at = completing - sum(frame_ns(p) + 12 * 8 for p in pieces[1:]) - 1_000
        for piece in pieces[1:]:
            held_at = send_from(port, held_at, stops, piece) + 12 * 8
        enable = send_from(port, completing, stops, pieces[0]) + 3_200
        writes.insert(0, (enable - WRITE_EFFECT_NS, BUDGET_CONTROL, 1))
        emptied_at = enable + 1_100
    else:
        emptied_at = first - 80_000

    # The short fragment's source uses its token: one of two admitted
    if not between:
        for n in range(2):
            end = send_from(port, emptied_at + 3_400 * n, stops, middle_piece(0, source, next(numbers)))
        assert end + 3_000 < first and (not stops or end <= stops[0] - STOP_QUEUE_NS)

    # A fragment of a source of its own after each of the first three clears
    for at, network in between:
        send_from(port, at, stops, middle_piece(0, network, next(numbers)))

    send_from(port, short_at, stops, short_first(source, next(numbers)))
    port.send(sized_ipv4(0, next(numbers), 1518))
    c.events = [write_event(at, address, value) for at, address, value in writes]
    c.events += [clear_stop(at) for at in stops]
    c.events.sort(key=lambda e: e["at_ns"])
    return c


@case
def budget_clear_latency():
    c = Case("budget_clear_latency",
             "Four clears of network port 0's budget table (R 1, B 1, slice 21) within 12 us: BUDGET_KEY, "
             "BUDGET_SHAPE0 7.6 us later, and two stops of the port's receive clock for 1.2 us, 3 us apart. A source "
             "has used its one token before them, and one of its two fragments is refused. Once the port has "
             "recovered, a 122-byte first fragment of that source reaches the walker's close step with a "
             "1,518-byte unfragmented frame right behind it. The fourth clear waits for the refresh pass, and the "
             "fragment with it; it then passes against the cleared table, and the frame must leave within 16 us.",
             seed=513, latency=16_000)
    return clear_case(c, "writes")


@case
def budget_clear_latency_release():
    c = Case("budget_clear_latency_release",
             "As budget_clear_latency, with the four 1,514-byte held records of a datagram being released on "
             "gateway port 0 while the fragment waits: the fourth record starts 2.2 us before the walker hands the "
             "1,518-byte frame on, so the frame waits for the pass and then for the record, and must still leave "
             "within 16 us. The datagram arrives before the budget is enabled.",
             seed=514, latency=16_000)
    return clear_case(c, "writes", record_lead_ns=2_200)


@case
def budget_clear_latency_between():
    c = Case("budget_clear_latency_between",
             "Four clears of network port 0's budget table (R 1, B 1, slice 21) with a bucket write between each "
             "two, so that none can be merged: BUDGET_KEY, two 1.2 us stops of the port's receive clock and "
             "BUDGET_SHAPE0, with an 82-byte fragment of a source of its own after each of the first three. A "
             "122-byte first fragment of the third source, with a 1,518-byte frame behind it, follows the shape "
             "write, waits for the refresh pass and passes, because the fourth clear set the bucket full again. "
             "Held records are released on gateway port 0 meanwhile, the fourth starting 2.8 us before the walker "
             "hands the frame on, and the frame must leave within 16 us.",
             seed=515, latency=16_000)
    return clear_case(c, "between", record_lead_ns=2_800)


@case
def budget_clear_latency_host():
    c = Case("budget_clear_latency_host",
             "Four host writes that clear network port 0's budget table (R 1, B 1, slice 21) at the SPI's pace, "
             "7.6 us apart: BUDGET_KEY, BUDGET_SHAPE0, BUDGET_KEY, BUDGET_SHAPE0. A 122-byte first fragment of a "
             "source that used its token before them passes 1.3 us after the last, with a 1,518-byte frame behind "
             "it, while gateway port 0 releases held records, the fourth starting 1 us before the frame is "
             "ready. The fourth clear comes a whole pass after the first, so the frame waits only for the record "
             "and must leave within 16 us.",
             seed=516, latency=16_000)
    return clear_case(c, "host", record_lead_ns=1_000)


# Port flushes close together

def port_reset_event(at_ns, name):
    return {"at_ns": int(round(at_ns)), "kind": "reset", "domain": name}


def after_port_reset(at_ns):
    """Time at which a frame can start 2 us after a port reset requested at `at_ns` has ended."""
    return reset_timing(NET_NAMES[0], at_ns)[1] + 2_000


@case
def flush_repeated_epochs():
    c = Case("flush_repeated_epochs",
             "Port resets by the CONTROL bits, 44 or 45 us apart, well within one sweep pass, with the budget off "
             "and both policers admitting every fragment. Network port 1 is reset five times, and 2 us after each "
             "of the first four resets the first fragment of a new datagram (offset 0, M = 1, 264 data bytes, walk "
             "done in it) passes. After the fifth the last fragment (offset 33, M = 0, 264 data bytes) of each of "
             "the four arrives. Network port 3 is reset eight times. After each of the first seven resets the first "
             "fragment of a new datagram (122 bytes, MIN_FIRST 64) passes, and after the next reset the "
             "datagram's 74-byte last fragment arrives. Every flush moves its port to a new epoch, so each last "
             "fragment starts a new datagram and is held, nothing completes, and every old datagram counts "
             "dgram_flushed once the sweep has passed.",
             seed=601)
    c.registers = [[0x0010, 64]]
    numbers = counter()

    # Each first fragment ends more than 30 us before the next reset, so that
    # the tracker takes it before that reset
    port = c.port("net1")
    resets = [10_000 + 45_000 * k for k in range(5)]
    datagrams = [new_datagram(1, next(numbers), 2 * 264 - 20) for _ in range(4)]
    for at_ns, dgram in zip(resets, datagrams):
        c.events.append(port_reset_event(at_ns, "net1"))
        port.until(position_at(port, after_port_reset(at_ns)))
        port.send(dgram.cut([264])[0])
    c.events.append(port_reset_event(resets[-1], "net1"))
    port.until(position_at(port, after_port_reset(resets[-1])))
    port.last_fragment = None
    for dgram in datagrams:
        port.fragment(dgram.cut([264])[1])

    # Two-fragment datagrams of 122 and 74 bytes, each split by one reset
    port = c.port("net3")
    previous = None
    for k in range(8):
        at_ns = 300_000 + 44_000 * k
        c.events.append(port_reset_event(at_ns, "net3"))
        port.until(position_at(port, after_port_reset(at_ns) - 800))
        if previous is not None:
            port.send(previous.cut([56])[1])
        if k < 7:
            previous = new_datagram(3, next(numbers), 64 - 20)
            port.send(previous.cut([56])[0])

    # Leave the sweep time to count the flushed entries
    c.tail_ns = 2_250_000
    return c


@case
def budget_flush_rounds():
    c = Case("budget_flush_rounds",
             "Five rounds, 140 us apart, each a reset of network port 2 by its CONTROL bit and then five fragments "
             "of one source /64, 20 us apart, against a budget of one token and no refill within the case (R 1, "
             "B 1, s 21). Every flush sets the port's table full, so every round admits its first fragment and "
             "refuses the other four as drop_source_budget. BUDGET_COUNT of the source's bucket, read at the end "
             "of each round, shows the four refusals since the last flush.", seed=602)
    network = 0xF2
    bucket = budget_bucket(network, BUDGET_DEFAULT_KEY)
    c.registers = [[BUDGET_SHAPE + 8, shape(1, 1, 21)], [BUDGET_SELECT, (2 << 10) | bucket],
                   [BUDGET_CONTROL, 1 << 2]]
    numbers = counter()
    port = c.port("net2")
    for k in range(5):
        at_ns = 10_000 + 140_000 * k
        c.events.append(port_reset_event(at_ns, "net2"))
        start = after_port_reset(at_ns)
        for n in range(5):
            port.until(position_at(port, start + 20_000 * n))
            port.send(middle_piece(2, network, next(numbers)))
        c.events.append(read_event(at_ns + 115_000, BUDGET_COUNT))
    return c


@case
def budget_last_refused_split_reads():
    c = Case("budget_last_refused_split_reads",
             "The budget is on for every network port with one token and no refill (R 1, B 1, s 21), and each port "
             "refuses the second of two fragments from its own source /64. LAST_REFUSED_HIp and LAST_REFUSED_LOp "
             "are then read in separate one-word transfers, and between the two of a port other one-word reads of "
             "0x0118 to 0x0134 (the shapes of ports 2 and 3 and the low words of other ports) are made. Only a "
             "read of a LAST_REFUSED_HI register moves the captured low word, so every LAST_REFUSED_LOp read "
             "returns the low word of port p's refused prefix.", seed=603)
    networks = [0x45B0C9F0 + p for p in range(4)]
    c.registers = [[BUDGET_SHAPE + 4 * p, shape(1, 1, 21)] for p in range(4)] + [[BUDGET_CONTROL, 0xF]]
    numbers = counter()
    for p, network in enumerate(networks):
        port = c.port(f"net{p}")
        port.wait(100 + 40 * p)
        for _ in range(2):
            port.fragment(middle_piece(p, network, next(numbers)))

    # High word, the reads between, low word
    high = [LAST_REFUSED + 8 * p for p in range(4)]
    groups = [(0, ()), (3, (0x0118,)), (3, (0x011C,)), (3, (0x0124,)), (3, (0x012C,)), (1, (0x0134,)),
              (2, (0x0118, 0x0124))]
    at_ns = 30_000
    for p, between in groups:
        for address in (high[p],) + between + (high[p] + 4,):
            c.events.append(read_event(at_ns, address))
            at_ns += 10_000
    return c


# Egress caps written during traffic

CREDIT_CAP = 0x0028
FAST_CAP = 0x002C


def first_fragment(port, number, data_bytes):
    """A first fragment whose walk is done in it, of data_bytes + 66 bytes (cost data_bytes + 94)."""
    return new_datagram(port, number, 2 * data_bytes - 20).cut([data_bytes])[0]


@case
def egress_cap_lowered():
    c = Case("egress_cap_lowered",
             "A 64-byte cut-through frame on network ports 1 and 2, then 36 us idle, so that both credits sit at "
             "their caps. FAST_CAP is then written to 1,000, and a 1,466-byte first fragment (cost 1,494) whose "
             "walk is done in it arrives on port 1. The refill caps C2 at the new value, so the fragment counts "
             "drop_egress. FAST_CAP is written back to 4,096 and CREDIT_CAP to 1,000, and the same fragment on "
             "port 2 counts drop_egress against C1.", seed=604)
    numbers = counter()
    events = [(30_000, FAST_CAP, 1_000), (80_000, FAST_CAP, 4_096), (90_000, CREDIT_CAP, 1_000)]
    c.events = [write_event(at_ns, address, value) for at_ns, address, value in events]
    for p, start_ns in ((1, 40_000), (2, 100_000)):
        port = c.port(f"net{p}")
        port.send(sized_ipv4(p, next(numbers), 64))
        port.until(position_at(port, start_ns))
        frame = first_fragment(p, next(numbers), 1_400)
        assert len(frame) + 28 == 1_494
        port.send(frame)
    return c


@case
def egress_cap_width():
    c = Case("egress_cap_width",
             "CREDIT_CAP and FAST_CAP keep bits 23:0 of a write, read back what they keep and act on it. Each of "
             "the two is written in turn to 0x01000000, which reads back 0 and acts as 0, and to 0x80000400, "
             "which reads back 0x400 and acts as 1,024, while the other holds its default. Both registers are "
             "read back after each write, and network port 0 is then reset by its CONTROL bit, so that its "
             "credits start fresh at their caps. A cap of 0 refuses a 1,466-byte first fragment (cost 1,494) "
             "whose walk is done in it. A cap of 1,024 refuses a first fragment of cost 1,030 and then passes "
             "one of cost 1,022.", seed=605)
    numbers = counter()
    port = c.port("net0")
    steps = [
        ([(CREDIT_CAP, 0x01000000)], (1_400,)),
        ([(CREDIT_CAP, 0x80000400)], (936, 928)),
        ([(CREDIT_CAP, 73_728), (FAST_CAP, 0x01000000)], (1_400,)),
        ([(FAST_CAP, 0x80000400)], (936, 928)),
    ]
    at_ns = 10_000
    for writes, sizes in steps:
        for address, value in writes:
            c.events.append(write_event(at_ns, address, value))
            at_ns += 10_000
        c.events.append(read_event(at_ns, CREDIT_CAP, 2))
        c.events.append(port_reset_event(at_ns + 15_000, "net0"))
        port.until(position_at(port, after_port_reset(at_ns + 15_000)))
        port.last_fragment = None
        for data_bytes in sizes:
            port.fragment(first_fragment(0, next(numbers), data_bytes))
        # Leave the tracker its 30 us before the next write
        at_ns = -(-round(port.ns() + 32_000) // 1_000) * 1_000
    return c


# Long cases, outside CI

@case
def long_fragment_flood():
    c = Case("long_fragment_flood",
             "The fragment flood of fragment_flood for 20 ms, then 13.5 ms quiet so that every datagram "
             "it left incomplete times out before the counters are read.",
             seed=401, long=True, latency=16_000)
    flood_traffic(c, 20_000_000, c.random, counter())
    c.tail_ns = 13_500_000
    return c


@case
def long_index_exhaustion():
    c = Case("long_index_exhaustion",
             "Held fragments of new datagrams at 297,600 per second on all four network ports, "
             "interleaved 0.84 us apart, for 15.9 ms with a 15 ms time-out: nothing is freed before "
             "16 ms, the index fills and refuses inserts along the model's exhaustion curve. Once every "
             "entry has timed out, new datagrams on every port complete again.",
             seed=402, long=True)
    c.registers = [[0x0014, 15]]
    numbers = counter()
    for p in range(4):
        port = c.port(f"net{p}")
        port.wait(p * 105)
        while port.ns() < 15_900_000:
            d = new_datagram(p, next(numbers), 600)
            port.fragment(d.piece(256, 264, more=1), spacing=FRAG_SPACING)
        port.until(34_500_000 // 8 + p * 105)
        port.last_fragment = None
        for _ in range(50):
            d = new_datagram(p, next(numbers), 300 - 20)
            for frame in d.cut([256]):
                port.fragment(frame, spacing=FRAG_SPACING)
    return c


def timeout_case(name, timeout_ms, seed, span_ms, tail_us):
    """Two-fragment datagrams on every network port, one started every 40 us for `span_ms`, in
    five kinds: last fragment only; completed 150 us before the time-out; first fragment 150 us
    after it; last fragment twice (poisoned); last fragment again 200 us after thr + 32."""
    units = -(-timeout_ms * 125 // 4)
    threshold_us = units * 32
    free_us = (units + 32) * 32
    c = Case(name,
             f"Time-outs with TIMEOUT = {timeout_ms} (thr {units} units, {threshold_us / 1000:.3f} ms): "
             f"datagrams left with their last fragment only, completed 150 us before the time-out, "
             f"sent their first fragment 150 us after it (a new datagram), poisoned, or sent their last "
             f"fragment again after thr + 32; every incomplete datagram is dropped and counted once, "
             f"none early.",
             seed=seed, long=True)
    c.registers = [[0x0014, timeout_ms]]
    numbers = counter()
    for p in range(4):
        port = c.port(f"net{p}", (-40, -10, 20, 60)[p])
        events = []
        for index in range(span_ms * 25):
            start = 20 + index * 40 + p * 9
            d = new_datagram(p, next(numbers), 560, upper_kind(index))
            first, last = d.cut([256])
            kind = index % 5
            events.append((start, last))
            if kind == 1:
                events.append((start + threshold_us - 150, first))
            elif kind == 2:
                events.append((start + threshold_us + 150, first))
            elif kind == 3:
                events.append((start + 200, last))
            elif kind == 4:
                events.append((start + free_us + 200, last))
        for at_us, frame in sorted(events, key=lambda e: e[0]):
            port.until(int(at_us * 125))
            port.send(frame)
    c.tail_ns = tail_us * 1000
    return c


@case
def long_timeouts_1ms():
    return timeout_case("long_timeouts_1ms", 1, 403, 6, 7000)


@case
def long_timeouts_10ms():
    return timeout_case("long_timeouts_10ms", 10, 408, 4, 3000)


@case
def long_timeouts_25ms():
    return timeout_case("long_timeouts_25ms", 25, 409, 4, 2500)


# A fragment follows 22 idle byte times instead of 12, which leaves room for its
# 8-byte shim on the gateway side so that the egress credit never runs dry.
RATED_GAP = 22


def rated_cycle(port, keys, rng, large):
    """Fragments of one or two datagrams with their hold flags, four to thirteen fragment times long.

    Small: twelve 90-byte trailing fragments, held, then the 314-byte first fragment, so that 12 x 90
    bytes are held in 13 fragment times, just under 200 Mb/s. Large: a held 330-byte last fragment
    before its first fragment, then a datagram in offset order, so that 330 bytes are held in four.
    """
    if not large:
        number = next(keys)
        kind = upper_kind(number)
        d = new_datagram(port, number, 248 + 12 * 24 - (20 if kind == TCP else 8), kind)
        frames = d.cut([248] + [24] * 11)
        trailing = frames[1:] if rng.random() < 0.5 else frames[:0:-1]
        return [(frame, True) for frame in trailing] + [(frames[0], False)]
    cycle = []
    for size, reverse in ((264, True), (24, False)):
        number = next(keys)
        kind = upper_kind(number)
        first, last = new_datagram(port, number, 248 + size - (20 if kind == TCP else 8), kind).cut([248])
        cycle += [(last, True), (first, False)] if reverse else [(first, False), (last, False)]
    return cycle


@case
def long_rated_load():
    c = Case("long_rated_load",
             "Rated load for 60 ms: every network port carries fragments as fast as the fragment-rate "
             "policer admits them (299,985 per second) and just under 200 Mb/s of held data, in 90-byte "
             "fragments on ports 0 and 1 (the worst size for the ring) and 330-byte fragments on ports 2 "
             "and 3, so that every ring wraps at least once. Unfragmented frames, a 1,518-byte one about "
             "every 90 us, fill each network port to line rate less 10 byte times per fragment for the "
             "shim, and the gateway ports return traffic at line rate. Nothing admitted is lost.",
             seed=404, long=True, latency=16_000)
    rng = c.random
    numbers = counter()
    for p in range(4):
        port = c.port(f"net{p}", (-90, -30, 30, 90)[p])
        keys = counter()
        rate, held = Bucket(FRAG_DEPTH), Bucket(HELD_DEPTH)
        pending = []
        next_big = 90_000 // 8
        while pending or port.ns() < 60_000_000:
            if not pending:
                pending = rated_cycle(p, keys, rng, p >= 2)
            if port.now() >= next_big:
                port.send(sized_ipv4(p, next(numbers) & 0xFFFF, 1518))
                next_big += 90_000 // 8
                continue
            frame, is_held = pending[0]
            ready = port.now() + RATED_GAP + 8

            # Fill the time before the fragment is admitted. A short overrun only
            # delays it, and the next fragment is due that much sooner.
            due = rate.earliest(ready, FRAG_COST)
            if is_held:
                due = held.earliest(due, HELD_COST * len(frame))
            room = due - ready
            if room >= 30:
                longest = max(64, min(room - 20, 1518))
                port.send(fill_frame(p, next(numbers), rng.randrange(64, longest + 1), rng))
                continue
            port.wait(max(0, room))
            stamp = port.send(frame, RATED_GAP)
            rate.take(stamp, FRAG_COST)
            if is_held:
                held.take(stamp, HELD_COST * len(frame))
            pending.pop(0)
    background(c, GW_NAMES, 60_000_000, rng, numbers)
    return c


@case
def long_split_chains_rated():
    c = Case("long_split_chains_rated",
             "Chains split over two and three fragments in every arrival order at the rated fragment "
             "rate on all network ports (MIN_FIRST lowered to 64 so that the chains split at 128 bytes), "
             "with 64-byte unfragmented fill at alternating 8- and 16-byte gaps.",
             seed=405, long=True, latency=16_000)
    c.registers = [[0x0010, 64]]
    numbers = counter()
    orders = list(itertools.permutations(range(3)))
    for p in range(4):
        port = c.port(f"net{p}")
        index = 0
        while port.ns() < 2_000_000:
            headers = ((DEST_OPTIONS, 136),) if index % 2 else ((DEST_OPTIONS, 136), (ROUTING, 128))
            d = new_datagram(p, next(numbers), 200, upper_kind(index), headers=headers)
            frames = d.cut([128, 128])
            for i in orders[index % 6]:
                target = (port.last_fragment or 0) + FRAG_SPACING - 8 - 12
                gap = 8
                while port.now() + gap + 8 + 64 <= target:
                    port.send(sized_ipv4(p, next(numbers), 64), gap)
                    gap = 24 - gap
                port.fragment(frames[i])
            index += 1
    return c


@case
def long_ring_flood():
    c = Case("long_ring_flood",
             "Held last fragments of new datagrams at the worst ring size (89-byte frames) and "
             "exactly 200 Mb/s on one port for 30 ms with a 25 ms time-out: the ring never refuses "
             "a write, and every datagram times out.", seed=406, long=True)
    c.registers = [[0x0014, 25]]
    numbers = counter()
    port = c.port("net0")
    while port.ns() < 30_000_000:
        d = new_datagram(0, next(numbers), 600)
        port.fragment(d.piece(512, 535, more=0), spacing=445)
    c.tail_ns = 30_000_000
    return c


@case
def long_ring_refusal():
    c = Case("long_ring_refusal",
             "Held data at line rate with the held-data policer opened up (HELD_COST 1) and a 25 ms "
             "time-out: the ring wraps after about 6 ms onto blocks younger than the time-out and "
             "refuses the writes, counting them.", seed=407, long=True)
    c.registers = [[0x0014, 25], [0x0020, 1]]
    numbers = counter()
    port = c.port("net1")
    while port.ns() < 7_500_000:
        d = new_datagram(1, next(numbers), 3000)
        port.fragment(d.piece(1448, 2896, more=1), spacing=FRAG_SPACING)
    return c


# Index in a steady state and the ring after a quiet spell

GTIME_NS = 32_000
# The model refuses within 50 us of thr and thr + 32 and within 0.5 us of
# another port's change to a slot; the generator keeps a little more away.
UNDECIDED_AGE_NS = 60_000
UNDECIDED_NEAR_NS = 1_000


def timeout_units(timeout_ms):
    return -(-timeout_ms * 125 // 4)


class IndexReplica:
    """The datagram index as the model keeps it, so that a case can steer its keys clear of
    inserts whose outcome the model cannot decide."""

    def __init__(self, timeout_ms):
        sys.path.insert(0, os.path.join(ROOT, "model"))
        import screen_model
        self.screen = screen_model
        self.bank_keys = [screen_model.REGISTER_DEFAULTS[0x30 + 4 * b] for b in range(4)]
        self.thr_ns = timeout_units(timeout_ms) * GTIME_NS
        self.free_ns = (timeout_units(timeout_ms) + 32) * GTIME_NS
        self.entries = {}
        self.changes = {}
        self.times = []
        self.oldest = 0

    def slots(self, port, d):
        words = self.screen.key_words(d.source, d.destination, d.ident, port)
        return self.screen.candidate_slots([self.screen.bank_hash(words, key)[0] for key in self.bank_keys])

    def busy(self, t):
        while self.oldest < len(self.times) and t - self.times[self.oldest] >= self.free_ns:
            self.oldest += 1
        return len(self.times) - self.oldest

    def undecided(self, slots, port, t, op_ns):
        for slot in slots:
            created = self.entries.get(slot)
            if created is not None and min(abs(t - created - self.thr_ns),
                                           abs(t - created - self.free_ns)) < UNDECIDED_AGE_NS:
                return True
            change = self.changes.get(slot)
            if change is not None and change[1] != port and abs(change[0] - op_ns) < UNDECIDED_NEAR_NS:
                return True
        return False

    def insert(self, slots, port, t, op_ns):
        for slot in slots:
            created = self.entries.get(slot)
            if created is None or t - created >= self.free_ns:
                self.entries[slot] = t
                self.changes[slot] = (op_ns, port)
                self.times.append(t)
                return True
        return False


def steady_index_traffic(c, timeout_ms, target, load_ns, steady_ns, band):
    """First fragments of new datagrams, each a 122-byte frame that passes and leaves its datagram
    open, offered on the four network ports in turn every 105 byte times. A slot is used only while
    fewer than `target` entries are younger than thr + 32; the target rises linearly over the first
    thr + 32 and then stays, so that after the ramp new datagrams arrive as fast as time-outs free
    entries. Returns the replica's occupancy every 100 us."""
    replica = IndexReplica(timeout_ms)
    ramp_ns = replica.free_ns
    ports = [c.port(f"net{p}") for p in range(4)]
    numbers = [counter() for _ in range(4)]
    skipped = 0
    samples = []
    slot = 0
    while True:
        p = slot % 4
        position = 20 + p * 105 + (slot // 4) * 420
        slot += 1
        t = (position + 8) * 8.0
        if t > load_ns:
            break
        busy = replica.busy(t)
        if not samples or t - samples[-1][0] >= 100_000:
            samples.append((t, busy))
        if busy >= target * min(1.0, t / ramp_ns):
            continue

        # Take the next key whose insert the model can decide
        while True:
            d = new_datagram(p, next(numbers[p]), 56 - 8, UDP)
            frame = d.piece(0, 56, more=1)
            slots = replica.slots(p, d)
            if not replica.undecided(slots, p, t, t + len(frame) * 8):
                break
            skipped += 1
        ports[p].until(position)
        stamp = ports[p].send(frame)
        assert stamp == position + 8
        replica.insert(slots, p, t, t + len(frame) * 8)

    # Check that the occupancy is held in the band for the steady time
    held_from = None
    longest = 0.0
    for t, busy in samples:
        if target - band <= busy <= target:
            held_from = t if held_from is None else held_from
            longest = max(longest, t - held_from)
        else:
            held_from = None
    if longest < steady_ns:
        raise ValueError(f"{c.name}: the index occupancy stays within {target - band} to {target} entries for "
                         f"{longest / 1e6:.1f} ms, not {steady_ns / 1e6:.1f} ms")
    tried = sum(len(p.frames) for p in ports)
    print(f"gen_cases: {c.name}: occupancy held at {target - band} to {target} entries for {longest / 1e6:.1f} ms, "
          f"{tried} datagrams, {skipped} keys skipped as undecidable", flush=True)
    return samples


@case
def long_index_steady_state():
    c = Case("long_index_steady_state",
             "First fragments of new datagrams (MIN_FIRST lowered to 64) on all four network ports with a "
             "17 ms time-out, each leaving its datagram open: the occupancy ramps to 13,400 entries (81.8%, "
             "the knee of the exhaustion curve) over thr + 32, then new datagrams arrive as fast as "
             "time-outs free entries for 22 ms, and the refusals follow the model. A key is skipped where "
             "one of its candidates holds an entry within 60 us of thr or thr + 32, so that the model "
             "can decide every insert.",
             seed=410, long=True)
    timeout_ms = 17
    c.registers = [[0x0014, timeout_ms], [0x0010, 64]]
    free_ns = (timeout_units(timeout_ms) + 32) * GTIME_NS
    steady_index_traffic(c, timeout_ms, 13_400, free_ns + 22_000_000, 20_000_000, 330)
    c.tail_ns = free_ns + 2_400_000
    return c


def ring_pass_length(frame_length):
    """Records of one size that fill a ring without its head returning to 0."""
    words = 1 + (frame_length + 2 + 7) // 8
    return 98_304 // words, words


def held_pair(port, number, held_length):
    """A datagram cut after 256 bytes whose last fragment is a frame of `held_length` bytes."""
    kind = upper_kind(number)
    d = new_datagram(port, number, 256 + held_length - 66 - (20 if kind == TCP else 8), kind)
    first, last = d.cut([256])
    assert len(last) == held_length
    return first, last


def send_admitted(port, frame, rate, held, held_cost, spacing=0):
    """Sends a fragment at the first stamp at which both policers admit it."""
    ready = port.now() + LINE_GAP + 8 + spacing
    due = rate.earliest(ready, FRAG_COST)
    if held is not None:
        due = held.earliest(due, held_cost * len(frame))
    port.wait(due - port.now() - LINE_GAP - 8)
    stamp = port.send(frame)
    rate.take(stamp, FRAG_COST)
    if held is not None:
        held.take(stamp, held_cost * len(frame))
    return stamp


def wrapped_young_blocks(writes, thr_units):
    """Blocks entered by a record whose last write is more than 1,024 units old and whose age
    modulo 1,024 units is below thr + 21, by the ring's entry rule."""
    block_time = {}
    head = 0
    head_block = None
    found = []
    for t, words in writes:
        start = 0 if head + words > 98_304 else head
        blocks = range(start // 512, (start + words - 1) // 512 + 1)
        for block in blocks:
            if block == head_block and start == head:
                continue
            written = block_time.get(block)
            if written is None:
                continue
            units = (t - written) / GTIME_NS
            if units >= 1024 and units % 1024 < thr_units + 21 - 4:
                found.append((block, units))
        for block in blocks:
            block_time[block] = t
        head = start + words
        head_block = blocks[-1]
    return found


@case
def long_ring_quiet_spell():
    c = Case("long_ring_quiet_spell",
             "Held last fragments fill every network port's ring once, up to the point where the next "
             "record returns to 0 (HELD_COST 32, 25 ms time-out, one datagram in four completed), then "
             "every port stays quiet for 40 ms, longer than the 32.8 ms wrap of a ring block's 10-bit "
             "age, and sends held datagrams, each completed at once, through 30 blocks written before the "
             "spell, whose wrapped ages are below thr + 21. No record is refused.",
             seed=411, long=True)
    timeout_ms, held_cost, spell_ns, second_blocks = 25, 32, 40_000_000, 30
    c.registers = [[0x0014, timeout_ms], [0x0020, held_cost]]
    sizes = (1514, 1130, 746, 362)
    numbers = counter()
    plans = []
    for p in range(4):
        port = c.port(f"net{p}", (-60, -20, 20, 60)[p])
        rate, held = Bucket(FRAG_DEPTH), Bucket(HELD_DEPTH)
        count, words = ring_pass_length(sizes[p])
        writes = []
        for index in range(count):
            first, last = held_pair(p, next(numbers), sizes[p])
            stamp = send_admitted(port, last, rate, held, held_cost)
            writes.append((port.ns(stamp), words))
            if index % 4 == 3:
                send_admitted(port, first, rate, None, held_cost)
        plans.append((port, rate, held, writes, words))

    # Leave every port quiet, then enter the old blocks at half the held rate
    restart_ns = max(port.ns() for port, *_ in plans) + spell_ns
    thr_units = timeout_units(timeout_ms)
    for p, (port, rate, held, writes, words) in enumerate(plans):
        port.until(int(restart_ns * (1 + port.ppm * 1e-6) / 8))
        for _ in range(-(-second_blocks * 512 // words)):
            first, last = held_pair(p, next(numbers), sizes[p])
            stamp = send_admitted(port, last, rate, held, held_cost, spacing=held_cost * sizes[p] // 16)
            writes.append((port.ns(stamp), words))
            send_admitted(port, first, rate, None, held_cost)
        young = wrapped_young_blocks(writes, thr_units)
        if len(young) < second_blocks - 2:
            raise ValueError(f"{c.name}: net{p} enters only {len(young)} blocks that look young after the "
                             f"wrap, not {second_blocks - 2}")
        ages = [units for _, units in young]
        print(f"gen_cases: {c.name}: net{p} enters {len(young)} blocks aged {min(ages):.0f} to {max(ages):.0f} "
              f"units, {min(a % 1024 for a in ages):.0f} to {max(a % 1024 for a in ages):.0f} after the wrap",
              flush=True)
    c.tail_ns = 1_000_000
    return c


def large_datagram(port, number):
    """Four fragments of the largest size behind one VLAN tag: three of 1,534 bytes and a last one of
    1,536, in order, so that each passes."""
    kind = upper_kind(number)
    d = new_datagram(port, number, 3 * 1464 + 1466 - (20 if kind == TCP else 8), kind,
                     tags=((TAG_C, 100 + port),))
    frames = d.cut([1464] * 3)
    assert [len(f) for f in frames] == [1534, 1534, 1534, 1536]
    return frames


def small_datagram(port, number):
    """A 314-byte first fragment and twenty 74-byte fragments, in order."""
    kind = upper_kind(number)
    d = new_datagram(port, number, 248 + 20 * 8 - (20 if kind == TCP else 8), kind)
    return d.cut([248] + [8] * 19)


def worst_order(count):
    """Arrival order of a datagram of `count` fragments, `count` even, in which every fragment after the
    first is held and arrives before it, fragments 2 and 3 last among them. The order of the others keeps
    one to three holes moving, so that most held updates write back four descriptor words."""
    order = [count - 4, count - 1, count - 2, count - 3]
    for second in range(count - 6, 1, -2):
        order += [second, second + 1]
    return order + [count, 1]


def worst_mix_cycle(port, keys, companions):
    """One 16-fragment datagram with its chain split over three fragments, and four passing fragments.

    A 248-byte header fills the first fragment (314 bytes). The next two fragments (250 bytes each) hold
    45 headers of 8 bytes and the first 8 bytes of the upper-layer header, so the completing first
    fragment resumes the walk through two held records in 48 reads. Twelve 90-byte fragments and a last
    one of 87 bytes follow. The held fragments carry 1,667 bytes in 20 fragment times, so both policers
    are just saturated; the other four fragment times carry passing fragments of other datagrams.
    """
    number = next(keys)
    kind = upper_kind(number)
    headers = ((DEST_OPTIONS, 248),) + ((DEST_OPTIONS, 8),) * 45
    upper = 248 + 2 * 184 + 12 * 24 + 21 - (248 + 45 * 8)
    d = new_datagram(port, number, upper - (20 if kind == TCP else 8), kind, headers=headers)
    frames = d.cut([248, 184, 184] + [24] * 12)
    assert len(frames) == 16 and [len(f) for f in frames[:3]] == [314, 250, 250] and len(frames[-1]) == 87
    cycle = []
    for position, index in enumerate(worst_order(16)):
        cycle.append((frames[index - 1], index != 1))
        if position % 4 == 3:
            if not companions:
                companions.extend(small_datagram(port, next(keys)))
            cycle.append((companions.pop(0), False))
    return cycle


def policed_stream(port, p, cycle, until_ns, rng, numbers, big_period_ns, gap=RATED_GAP, buckets=None,
                   excess=None, excess_share=0.0):
    """Fragments from `cycle` sent as soon as both policers admit them, unfragmented frames between.

    A 1,518-byte frame goes out every `big_period_ns` and smaller fill frames use every other gap of 30
    byte times or more. With `excess`, a gap in which the fragment-rate policer has no token first takes
    one of its fragments, which the policer refuses, until they make up `excess_share` of the fragments
    admitted. Whole cycles are sent, so the last one may end after `until_ns`.
    """
    rate, held = buckets or (Bucket(FRAG_DEPTH), Bucket(HELD_DEPTH))
    pending = []
    admitted = refused = 0
    next_big = port.now() + big_period_ns // 8
    while pending or port.ns() < until_ns:
        if not pending:
            pending = cycle()
        if port.now() >= next_big:
            port.send(sized_ipv4(p, next(numbers) & 0xFFFF, 1518))
            next_big += big_period_ns // 8
            continue
        frame, is_held = pending[0]
        ready = port.now() + gap + 8

        # Fill the time before the fragment is admitted
        due = rate.earliest(ready, FRAG_COST)
        if is_held:
            due = held.earliest(due, HELD_COST * len(frame))
        room = due - ready
        if excess and room >= 74 + 20 and refused < excess_share * admitted and \
                rate.level_at(ready) < FRAG_COST:
            port.send(excess(), gap)
            refused += 1
            continue
        if room >= 30:
            longest = max(64, min(room - 20, 1518))
            port.send(fill_frame(p, next(numbers), rng.randrange(64, longest + 1), rng))
            continue
        port.wait(max(0, room))
        stamp = port.send(frame, gap)
        rate.take(stamp, FRAG_COST)
        if is_held:
            held.take(stamp, HELD_COST * len(frame))
        admitted += 1
        pending.pop(0)


@case
def long_sram_worst_mix():
    c = Case("long_sram_worst_mix",
             "The highest SRAM demand that keeps both policers at their rated figures, for 21 ms on all four "
             "network ports at once: 300,000 fragments per second and 200 Mb/s of held data. Each "
             "16-fragment datagram has its header chain split over three fragments and its first fragment "
             "arriving last, so that it resumes the walk through 45 headers in two held records and releases "
             "fifteen; passing fragments of other datagrams fill every fifth fragment time. "
             "Unfragmented frames, a 1,518-byte one every 90 us, fill each network port to line rate less "
             "10 byte times per fragment, and the gateway ports return traffic at line rate. Nothing "
             "admitted is lost.",
             seed=410, long=True, latency=16_000)
    rng = c.random
    numbers = counter()
    for p in range(4):
        port = c.port(f"net{p}", (-90, -30, 30, 90)[p])
        keys = counter()
        companions = []
        policed_stream(port, p, lambda: worst_mix_cycle(p, keys, companions), 21_000_000, rng, numbers, 90_000)
    background(c, GW_NAMES, 21_000_000, rng, numbers)
    return c


@case
def long_large_fragment_flood():
    c = Case("long_large_fragment_flood",
             "Passing fragments of the largest size (1,534 and 1,536 bytes) keep every gateway transmitter "
             "busy, one in every six fragments, between 74-byte fragments and 1,518-byte unfragmented frames "
             "on all four network ports at full line rate, for 21 ms. Every fragment of a datagram comes "
             "as soon as the fragment-rate policer admits it. For the second 10.5 ms, extra 74-byte "
             "fragments of other datagrams, 12% on top of the rated rate, arrive while the policer has no "
             "token, and it drops and counts each of them. The shims push the gateway ports past line rate, "
             "so the egress credit drops a few fragments too. Every 1,518-byte frame must leave within 16 us.",
             seed=411, long=True, latency=16_000)
    rng = c.random
    numbers = counter()
    for p in range(4):
        port = c.port(f"net{p}", (-70, -20, 20, 70)[p])
        keys = counter()
        large, small = [], []

        def group():
            nonlocal large, small
            large = large or large_datagram(p, next(keys))
            frames = [(large.pop(0), False)]
            for _ in range(5):
                small = small or small_datagram(p, next(keys))
                frames.append((small.pop(0), False))
            return frames

        def excess():
            d = new_datagram(p, 0x8000 + next(keys), 600)
            return d.piece(256, 264, more=1)

        buckets = (Bucket(FRAG_DEPTH), Bucket(HELD_DEPTH))
        policed_stream(port, p, group, 10_500_000, rng, numbers, 80_000, gap=LINE_GAP, buckets=buckets)
        policed_stream(port, p, group, 21_000_000, rng, numbers, 100_000, gap=LINE_GAP, buckets=buckets,
                       excess=excess, excess_share=0.12)
    return c


@case
def long_source_flood():
    c = Case("long_source_flood",
             "One source /64 floods network port 0 with 82-byte fragments at 625,000 per second, twice the "
             "port's rated fragment rate, for 31 ms, while 60 other sources on the port each send a two-fragment "
             "datagram every millisecond (120,000 fragments per second in all). The budget is on for every port "
             "at its default shape (2,980 per second, burst 16), and no two of the 61 sources share a bucket. "
             "The others start 100 us after the flood, once its first burst of 16 has passed the budget and "
             "met the fragment-rate policer. Every datagram of the other sources completes, the flood beyond "
             "its budget counts drop_source_budget, and 64-byte fill with a 1,518-byte "
             "frame every 100 us takes port 0 to line rate while the other network ports carry unfragmented "
             "traffic at line rate. Every unfragmented frame must leave within 16 us.",
             seed=420, long=True, latency=16_000)
    c.registers = [[BUDGET_CONTROL, 0xF]]
    until_ns = 31_000_000
    others = distinct_networks(60, BUDGET_DEFAULT_KEY, first=0x700)
    flooder = distinct_networks(1, BUDGET_DEFAULT_KEY, first=0xF00, avoid=others)[0]
    numbers, floods, fills = counter(), counter(), counter()

    # Fragments by their planned stamps
    schedule = []
    for k, network in enumerate(others):
        stamp = 12_500 + k * 2_083
        while stamp * 8 < until_ns:
            first, second = source_datagram(0, network, next(numbers)).cut([256])
            schedule += [(stamp, first), (stamp + 2_000, second)]
            stamp += 125_000
    stamp = 50
    while stamp * 8 < until_ns:
        schedule.append((stamp, middle_piece(0, flooder, next(floods))))
        stamp += 200
    schedule.sort(key=lambda item: item[0])

    # Fill every gap that takes a 64-byte frame, and a large frame every 100 us
    port = c.port("net0")
    next_big = 12_500
    for stamp, frame in schedule:
        if port.now() >= next_big:
            port.send(sized_ipv4(0, next(fills) & 0xFFFF, 1518))
            next_big += 12_500
        while stamp - 8 - (port.now() + LINE_GAP + 8 + 64) >= LINE_GAP:
            port.send(sized_ipv4(0, next(fills) & 0xFFFF, 64))
        send_at(port, stamp, frame)
    background(c, ["net1", "net2", "net3"], until_ns, c.random, fills)
    return c


# The long cases again with the budget on. The traffic of every long case comes from
# one source /64 per port, so the budget is set above what a port offers.
VARIANT_SHAPE = shape(255, 63, 8)


def budget_variant(item):
    variant = copy.copy(item)
    variant.name = f"{item.name}_budget"
    variant.description = (f"{item.name} with the per-source budget on every network port at 486,000 fragments "
                           f"per second and a burst of 63 (R 255, slice 8), above what the port's one source /64 "
                           f"offers: every output matches {item.name}, and drop_source_budget stays 0.")
    variant.registers = list(item.registers) + [[BUDGET_SHAPE + 4 * p, VARIANT_SHAPE] for p in range(4)]
    variant.registers.append([BUDGET_CONTROL, 0xF])
    return variant


# Output

def case_text(data):
    """JSON with one frame per line, so that a changed frame shows as one changed line."""
    lines = ["{"]
    keys = [k for k in data if k != "ports"]
    for key in keys[:keys.index("registers") + 1]:
        lines.append(f" {json.dumps(key)}: {json.dumps(data[key])},")
    lines.append(' "ports": {')
    names = list(data["ports"])
    for n, name in enumerate(names):
        port = data["ports"][name]
        lines.append(f'  {json.dumps(name)}: {{"ppm": {json.dumps(port["ppm"])}, "frames": [')
        for i, frame in enumerate(port["frames"]):
            lines.append("   " + json.dumps(frame) + ("," if i + 1 < len(port["frames"]) else ""))
        lines.append("  ]}" + ("," if n + 1 < len(names) else ""))
    lines.append(" },")
    rest = keys[keys.index("registers") + 1:]
    for i, key in enumerate(rest):
        lines.append(f" {json.dumps(key)}: {json.dumps(data[key])}" + ("," if i + 1 < len(rest) else ""))
    lines.append("}")
    text = "\n".join(lines) + "\n"
    assert json.loads(text) == data
    return text


def case_list_rst(cases):
    """The case table of the verification guide, made from the case descriptions."""
    lines = [
        ".. Generated by tools/gen_cases.py from the case descriptions; do not edit.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 28 8 64",
        "",
        "   * - Case",
        "     - Run",
        "     - What it checks",
    ]
    for item in cases:
        lines.append(f"   * - ``{item.name}``")
        lines.append(f"     - {'long' if item.long else 'CI'}")
        lines.append(f"     - {item.description}")
    return "\n".join(lines) + "\n"


def traffic_ns(item):
    return max((port.ns(port.position) for port in item.ports.values()), default=0)


def build(include_long):
    cases = []
    for maker in CASES:
        item = maker()
        variants = [item]
        if item.long and not any(address == BUDGET_CONTROL for address, _ in item.registers):
            variants.append(budget_variant(item))
        for item in variants:
            if item.long and not include_long:
                cases.append(item)
                continue
            frames = sum(len(p.frames) for p in item.ports.values())
            print(f"gen_cases: {item.name}: seed {item.seed}, {frames} frames on {len(item.ports)} ports, "
                  f"{traffic_ns(item) / 1000:.0f} us of traffic", flush=True)
            cases.append(item)
    return cases


def run_model(path):
    with tempfile.TemporaryDirectory() as scratch:
        out = os.path.join(scratch, "expect.json")
        started = time.perf_counter()
        result = subprocess.run([sys.executable, os.path.join(ROOT, "model", "run_model.py"), path, out],
                                capture_output=True, text=True)
        elapsed = time.perf_counter() - started
        summary = None
        if result.returncode == 0:
            with open(out) as handle:
                summary = json.load(handle)
        return result, elapsed, summary


def main():
    parser = argparse.ArgumentParser(description="Write the test cases and the case list.")
    parser.add_argument("--long", action="store_true", help="also write the long cases")
    parser.add_argument("--long-dir", default=LONG_DIR, help="folder for the long cases")
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed files instead of writing them")
    parser.add_argument("--model", action="store_true", help="run the reference model on every case written")
    args = parser.parse_args()

    cases = build(args.long)
    outputs = []
    for item in cases:
        if item.long and not args.long:
            continue
        folder = args.long_dir if item.long else CASE_DIR
        outputs.append((os.path.join(folder, f"{item.name}.json"), case_text(item.as_json()), item))
    outputs.append((DOC_LIST, case_list_rst(cases), None))

    if args.check:
        stale = []
        for path, text, item in outputs:
            if item is not None and item.long:
                continue
            try:
                with open(path) as handle:
                    same = handle.read() == text
            except OSError:
                same = False
            print(f"gen_cases: check {os.path.relpath(path, ROOT)}: {'up to date' if same else 'STALE'}")
            if not same:
                stale.append(path)
        committed = {f for f in os.listdir(CASE_DIR) if f.endswith(".json")} if os.path.isdir(CASE_DIR) else set()
        expected = {f"{item.name}.json" for item in cases if not item.long}
        for extra in sorted(committed - expected):
            print(f"gen_cases: check tests/cases/{extra}: not made by the generator")
            stale.append(extra)
        if stale:
            print(f"gen_cases: FAIL: {len(stale)} files differ from the generator's output")
            return 1
        print("gen_cases: PASS: cases and case list match the generator")
        return 0

    for path, text, _ in outputs:
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
        print(f"gen_cases: wrote {os.path.relpath(path, ROOT)} ({len(text) // 1024} KiB)")

    if args.model:
        failures = 0
        for path, _, item in outputs:
            if item is None:
                continue
            result, elapsed, summary = run_model(path)
            if result.returncode != 0:
                failures += 1
                print(f"gen_cases: model FAILED on {item.name} ({elapsed:.2f} s): {result.stderr.strip()}")
                continue
            print(f"gen_cases: model accepts {item.name} in {elapsed:.2f} s")
        if failures:
            print(f"gen_cases: FAIL: the model refused or failed {failures} cases")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
