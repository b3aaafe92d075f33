#!/usr/bin/env python3
"""Write the walker unit-test cases: stimulus, testbench options and expected results."""

import json
import os
import random
import sys

from walk_model import (TAG_EOF, TAG_SOF, Walker, ethernet, extension, fragment_header,
                        ipv6, pad60, receive, status_word, stream_words, tcp, with_fcs)

MASK32 = 0xFFFFFFFF
OP_WORD, OP_FLUSH, OP_FRESH, OP_IDLE, OP_TX_RESET = 0, 1, 2, 3, 4


def ipv4(size=64, fcs_ok=True, rx_er=False, overflow_at=None):
    body = bytes([0x45, 0]) + bytes((i * 13) & 0xFF for i in range(size - 14 - 4 - 2))
    return receive(with_fcs(ethernet(body, 0x0800), fcs_ok), fcs_ok, rx_er, overflow_at)


def v6(next_header, chain, tags=(), payload_length=None, total=None, fcs_ok=True, rx_er=False,
       overflow_at=None, fill=0x00):
    """IPv6 frame; total pads the frame (with FCS) to that many bytes past the packet."""
    frame = ethernet(ipv6(next_header, chain, payload_length), 0x86DD, tags)
    if total is not None and len(frame) + 4 < total:
        frame += bytes([fill]) * (total - 4 - len(frame))
    frame = pad60(frame)
    return receive(with_fcs(frame, fcs_ok), fcs_ok, rx_er, overflow_at)


def fragment(offset, more, data, next_header=17, before=(), ident=0x1234567, tags=(),
             fcs_ok=True, rx_er=False, payload_length=None, trailer=b"", overflow_at=None):
    """Fragment with optional extension headers (first NH, bytes) in front of it, and
    optional bytes after the packet."""
    if before:
        first, head = before
    else:
        first, head = 44, b""
    chain = head + fragment_header(next_header, offset, more, ident) + data
    frame = pad60(ethernet(ipv6(first, chain, payload_length), 0x86DD, tags) + trailer)
    return receive(with_fcs(frame, fcs_ok), fcs_ok, rx_er, overflow_at)


def body(size, seed=1):
    return bytes((seed * 31 + i * 7) & 0xFF for i in range(size))


def udp(size=8):
    return bytes([0x12, 0x34, 0x00, 0x35]) + body(size - 4, 3)


class Case:
    def __init__(self, name, description, walker=None, fast=False, tracker_held=False,
                 tx_hold=0, ct_bits=12, job_delay=0):
        self.name = name
        self.description = description
        self.walker = walker or Walker()
        self.walker.tracker_held = tracker_held
        self.options = {"fast": fast, "tracker_held": tracker_held, "tx_hold": tx_hold,
                        "ct_bits": ct_bits, "job_delay": job_delay,
                        "min_first": self.walker.min_first, "frag_cost": self.walker.frag_cost,
                        "frag_depth": self.walker.frag_depth}
        self.lines = []
        self.frames = []
        self.time = 0
        self.checks = {}

    def stamp_for(self, gap):
        self.time += gap + 8
        return self.time & MASK32

    def add(self, frame, gap=12, flush_after=None, tx_reset_after=None, note=""):
        """Queue one frame; flush_after cuts it after that many data words, and
        tx_reset_after resets the CT FIFO's read side there instead."""
        stamp = self.stamp_for(gap)
        words = stream_words(frame["data"])
        self.lines.append((OP_WORD, gap + 7, (TAG_SOF << 32) | stamp))
        for index, (tag, value) in enumerate(words):
            if flush_after is not None and index == flush_after:
                self.lines.append((OP_FLUSH, 20, 0))
                self.lines.append((OP_IDLE, 40, 0))
                self.frames.append({"verdict": "flushed", "note": note,
                                    "ct_prefix": stream_words(frame["data"])[:-1]})
                self.time += 4 * index + 60
                return
            if index == tx_reset_after:
                self.lines.append((OP_TX_RESET, 20, 0))
            size = 2 if index == 0 else (4 if tag == 0x2 else (tag & 3) + 1)
            self.lines.append((OP_WORD, size, (tag << 32) | value))
        self.lines.append((OP_WORD, 1, (TAG_EOF << 32) | status_word(frame)))
        self.time += len(frame["data"])
        outcome = self.walker.frame(frame, stamp)
        outcome["note"] = note
        if tx_reset_after is not None:
            outcome["ct"] = None
        self.frames.append(outcome)

    def idle(self, byte_times):
        self.lines.append((OP_IDLE, byte_times, 0))
        self.time += byte_times

    def fresh(self):
        self.lines.append((OP_FRESH, 0, 0))
        self.walker.policer.fresh = True

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "stim.txt"), "w") as stim:
            for op, delay, word in self.lines:
                stim.write(f"{op:x} {delay:x} {word:09x}\n")
        expect = {"name": self.name, "description": self.description, "options": self.options,
                  "frames": self.frames, "checks": self.checks}
        with open(os.path.join(folder, "expect.json"), "w") as out:
            json.dump(expect, out, indent=1)


def case_basic():
    case = Case("basic", "unfragmented IPv4 and IPv6, tags, shim EtherType, runts, errors")
    case.add(ipv4(64), note="IPv4 minimum")
    case.add(ipv4(1518), note="IPv4 maximum")
    case.add(v6(6, tcp(40)), note="IPv6 TCP")
    chain = (extension(43, 8) + extension(60, 24) + extension(51, 16) + extension(135, 24, 51)
             + extension(139, 8) + extension(140, 16) + extension(17, 8) + udp(20))
    case.add(v6(0, chain), note="IPv6 seven extension headers")
    case.add(v6(0, extension(6, 8) + tcp(), tags=[(0x8100, 5)]), note="one tag")
    case.add(v6(60, extension(6, 16) + tcp(), tags=[(0x88A8, 7), (0x8100, 5)]), note="two tags")
    case.add(receive(with_fcs(pad60(ethernet(bytes(50), 0x8100, [(0x8100, 1), (0x8100, 2)])))),
             note="third tag read as EtherType")
    case.add(receive(with_fcs(pad60(ethernet(bytes(50), 0x88B5)))), note="shim outer")
    case.add(receive(with_fcs(pad60(ethernet(bytes(50), 0x88B5, [(0x8100, 1)])))), note="shim after tag")
    case.add(receive(with_fcs(pad60(ethernet(bytes(50), 0x88B5, [(0x88A8, 1), (0x8100, 2)])))),
             note="shim after two tags")
    case.add(receive(with_fcs(ethernet(bytes(45), 0x0800))), note="runt 63 bytes")
    case.add(receive(with_fcs(ethernet(bytes(20), 0x88B5))), note="runt with shim")
    case.add(ipv4(64, fcs_ok=False), note="bad FCS, still cut-through")
    case.add(ipv4(300, rx_er=True), note="rx_er ends with ABORT")
    case.add(ipv4(1600), note="giant truncated, ABORT")
    case.add(ipv4(600, overflow_at=300), note="RX FIFO overflow, ABORT")
    case.add(v6(59, b""), note="IPv6 no next header")
    case.add(v6(0, extension(59, 8)), note="hop-by-hop then no next header")
    case.add(receive(with_fcs(pad60(ethernet(bytes(46), 0x0806)))), note="ARP")
    short = ethernet(ipv6(6, b"")[:38], 0x86DD, [(0x8100, 1), (0x8100, 2)])
    case.add(receive(with_fcs(short)), note="64 bytes, two tags, IPv6 TCP")
    return case


def case_malformed():
    case = Case("malformed", "malformed extension-header chains")
    case.add(v6(0, extension(6, 24) + tcp(), payload_length=16), note="header past Payload Length")
    case.add(v6(0, extension(6, 48)[:40], payload_length=1000), note="header past frame end")
    bad_ah = bytes([6, 3]) + bytes(18)
    case.add(v6(51, bad_ah + tcp()), note="AH length not a multiple of 8")
    case.add(v6(44, bytes(4) + bytes(20), payload_length=4), note="fragment header past packet end")
    case.add(v6(0, extension(6, 8), payload_length=8), note="header ends at frame end")
    case.add(v6(0, extension(6, 16)[:8], payload_length=16), note="header runs into FCS")
    case.add(v6(0, extension(60, 8), payload_length=100), note="next header in FCS bytes")
    for next_header in (0, 44):
        short = ethernet(ipv6(next_header, b"")[:38], 0x86DD, [(0x8100, 1), (0x8100, 2)])
        case.add(receive(with_fcs(short)), note=f"64 bytes, two tags, next header {next_header}")
    long_chain = extension(60, 16) + extension(43, 32) + extension(6, 64)
    case.add(v6(0, long_chain, payload_length=100), note="third header past Payload Length")
    case.add(v6(0, extension(51, 8) + bytes([6, 5]) + bytes(26)), note="AH odd after hop-by-hop")
    case.add(ipv4(64), note="IPv4 after the malformed frames")
    return case


def case_long_chain():
    case = Case("long_chain", "1,518-byte frame with a 1,200-byte hop-by-hop header")
    chain = extension(60, 1200) + extension(6, 8) + tcp(252)
    case.add(v6(0, chain), note="hop-by-hop 1,200, destination options, TCP")
    case.add(ipv4(64))
    chain = extension(44, 1200) + fragment_header(6, 0, 1, 77) + tcp(200)
    case.add(v6(0, chain), note="long hop-by-hop before a first fragment")
    case.add(ipv4(64))
    # undecided_long rises after word 16 and falls after the word at 16 + 40 + 1,208
    case.checks["undecided"] = [[17, (16 + 40 + 1208) // 4 + 1], [17, None]]
    return case


def case_fragments():
    case = Case("fragments", "fragment checks and first-fragment walks",
                walker=Walker(frag_cost=0))
    data296 = body(296)
    case.add(fragment(0, 0, tcp(300)), note="atomic")
    case.add(fragment(0, 1, body(96)), note="small first, Payload Length 104")
    case.add(fragment(0, 1, udp(248)), note="first at MIN_FIRST exactly")
    case.add(fragment(3, 1, body(96), fcs_ok=False), note="bad FCS")
    case.add(fragment(3, 1, body(96), rx_er=True), note="rx_er")
    case.add(fragment(3, 1, body(1592)), note="truncated")
    case.add(fragment(3, 1, body(800), overflow_at=400), note="overflow")
    case.add(fragment(3, 1, body(96), payload_length=2000), note="Payload Length past frame")
    case.add(fragment(100, 1, b""), note="no data")
    case.add(fragment(100, 1, body(100)), note="M = 1, length not a multiple of 8")
    case.add(fragment(8190, 1, body(200)), note="offset * 8 + length above 65,535")
    case.add(fragment(8000, 1, body(8)), note="high offset, fits")
    case.add(fragment(40, 0, body(13)), note="last fragment, odd length")
    case.add(fragment(0, 1, udp(8) + body(288), next_header=17), note="walk done UDP")
    case.add(fragment(0, 1, tcp(296), next_header=6), note="walk done TCP")
    case.add(fragment(0, 1, bytes([128, 0, 0x12, 0x34]) + body(292), next_header=58), note="ICMPv6")
    case.add(fragment(0, 1, bytes([0xDE, 0xAD, 0xBE, 0xEF]) + body(292), next_header=50), note="ESP")
    case.add(fragment(0, 1, data296, next_header=59), note="no next header")
    case.add(fragment(0, 1, extension(6, 16) + tcp(280), next_header=60), note="done after options")
    case.add(fragment(0, 1, extension(43, 8) + extension(6, 512)[:288], next_header=60),
             note="paused inside a routing header")
    case.add(fragment(0, 1, extension(6, 296), next_header=60), note="paused at the upper layer")
    case.add(fragment(0, 1, extension(17, 256)[:248], next_header=0), note="paused at first step")
    case.add(fragment(0, 1, extension(44, 8) + body(288), next_header=60), note="fragment header in chain")
    case.add(fragment(0, 1, bytes([6, 3]) + body(294), next_header=51), note="AH odd in chain")
    case.add(fragment(100, 1, data296), note="later fragment, no walk")
    case.add(fragment(0, 1, tcp(296), next_header=6,
                      before=(0, extension(43, 8) + extension(44, 16))), note="headers before")
    case.add(fragment(0, 1, tcp(296), next_header=6, tags=[(0x8100, 3)]), note="fragment after a tag")
    case.add(fragment(0, 1, tcp(296), next_header=6, tags=[(0x88A8, 3), (0x8100, 4)]),
             note="fragment after two tags")
    case.add(ipv4(64), note="IPv4 between fragments")
    return case


def case_trailer():
    case = Case("trailer", "fragments followed by bytes past the packet end",
                walker=Walker(min_first=8, frag_cost=0))
    trailer = bytes([0xAA]) * 16
    case.add(fragment(0, 1, extension(6, 8), next_header=60, trailer=trailer),
             note="paused before the trailer")
    case.add(fragment(0, 1, bytes(8), next_header=0, trailer=trailer), note="hop-by-hop ends at packet end")
    case.add(fragment(9, 1, body(8), trailer=trailer), note="later fragment with a trailer")
    case.add(fragment(9, 0, body(3), trailer=trailer), note="last fragment, three bytes")
    return case


def case_policer():
    walker = Walker(frag_cost=6667, frag_depth=53336)
    case = Case("policer", "fragment-rate policer against the reference, stamp wrap, fresh",
                walker=walker)
    case.time = 0xFFFFC000
    rng = random.Random(7)
    for index in range(60):
        gap = rng.choice([12, 12, 12, 40, 200, 400, 1500])
        case.add(fragment(10 + index, 1, body(8 + 8 * rng.randrange(4))), gap=gap,
                 note=f"burst fragment {index}")
        if index % 9 == 4:
            case.add(ipv4(64), note="IPv4 does not touch the policer")
            case.add(fragment(3, 1, body(96), fcs_ok=False), note="bad fragment skips the policer")
    case.idle(30000)
    for index in range(12):
        case.add(fragment(200 + index, 1, body(16)), gap=12, note="after refill")
    case.idle(100)
    case.fresh()
    case.idle(100)
    case.add(fragment(300, 1, body(16)), gap=12, note="first after fresh")
    case.add(fragment(301, 1, body(16)), gap=12, note="second after fresh")
    return case


def case_policer_slow():
    walker = Walker(frag_cost=100000, frag_depth=150000)
    case = Case("policer_slow", "policer with a large cost and depth", walker=walker)
    rng = random.Random(11)
    for index in range(40):
        case.add(fragment(20 + index, 1, body(16)), gap=rng.choice([12, 3000, 6000, 9000]),
                 note=f"fragment {index}")
    return case


def case_buffer_jobs():
    case = Case("buffer_jobs", "job FIFO full while the tracker is stalled",
                walker=Walker(frag_cost=0), tracker_held=True)
    for index in range(70):
        case.add(fragment(1 + index, 1, body(8)), note=f"small fragment {index}")
        if index % 10 == 0:
            case.add(ipv4(64), note="charge while stalled")
    return case


def case_buffer_words():
    case = Case("buffer_words", "fragment buffer full while the tracker is stalled",
                walker=Walker(frag_cost=0), tracker_held=True)
    for index in range(12):
        case.add(fragment(1 + 200 * index, 1, body(1448, index)), note=f"large fragment {index}")
    case.add(fragment(5000, 1, body(8)), note="small fragment still fits")
    case.add(fragment(5001, 1, body(1096)), note="medium fragment does not fit")
    case.add(fragment(5002, 1, body(8)), note="small fragment fits again")
    return case


def case_ct_overrun():
    case = Case("ct_overrun", "CT FIFO of 64 words with its reader stalled", ct_bits=6,
                tx_hold=4000, walker=Walker(frag_cost=0))
    case.add(fragment(5, 1, body(992)), note="fragment overruns CT FIFO, still admitted")
    case.add(ipv4(1000), note="cut-through frame overruns, ends with ABORT")
    case.frames[-1]["ct"] = "overrun"
    case.frames[-1]["events"].append("rx_overflow")
    case.idle(6000)
    case.add(ipv4(100), note="normal after drain")
    case.add(ipv4(200, overflow_at=120), note="overflow flag from EOF")
    return case


def case_flush():
    case = Case("flush", "RX FIFO flush in mid-frame", walker=Walker(frag_cost=0))
    case.add(ipv4(1000), flush_after=100, note="flushed after publishing")
    case.add(ipv4(200), flush_after=10, note="flushed before 64 bytes")
    case.add(fragment(5, 1, body(992)), flush_after=100, note="fragment flushed")
    case.add(fragment(6, 1, body(96)), note="next fragment reuses the buffer space")
    case.add(ipv4(100), note="cut-through after flush")
    case.add(ipv4(1000), tx_reset_after=100, note="CT FIFO flushed by its reader")
    case.idle(100)
    case.add(ipv4(100), note="cut-through after the reader's reset")
    return case


def case_charge_full():
    case = Case("charge_full", "CT charge FIFO full while the tracker is stalled",
                tracker_held=True)
    for index in range(515):
        case.add(ipv4(64), gap=8, note=f"charge {index}")
    return case


def mixed_minimum(case, count, gap):
    kinds = ["ct", "job", "ct", "malformed", "job", "shim", "ct", "small"]
    for index in range(count):
        kind = kinds[index % len(kinds)]
        if kind == "ct":
            frame = ipv4(64)
        elif kind == "job":
            frame = fragment(1 + index % 8000, 1, body(8))
        elif kind == "malformed":
            frame = v6(0, extension(6, 8), payload_length=1)
        elif kind == "shim":
            frame = receive(with_fcs(pad60(ethernet(bytes(50), 0x88B5))))
        else:
            frame = fragment(0, 1, body(8))
        case.add(frame, gap=gap, note=kind)


def case_line_rate():
    case = Case("line_rate", "2,000 minimum frames with 8-byte gaps at wire timing",
                walker=Walker(frag_cost=0))
    mixed_minimum(case, 2000, 8)
    case.checks["rx_max"] = 8
    return case


def case_saturate():
    case = Case("saturate", "minimum frames with the RX FIFO never empty", fast=True,
                walker=Walker(frag_cost=0))
    for index in range(200):
        case.add(ipv4(64), gap=8, note="ct")
    for index in range(200):
        case.add(fragment(1 + index, 1, body(8)), gap=8, note="job")
    mixed_minimum(case, 400, 8)
    case.checks["period"] = 56
    return case


CASES = [case_basic, case_malformed, case_long_chain, case_fragments, case_trailer,
         case_policer, case_policer_slow, case_buffer_jobs, case_buffer_words, case_ct_overrun,
         case_flush, case_charge_full, case_line_rate, case_saturate]


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "build/walk/cases"
    names = []
    for make in CASES:
        case = make()
        case.write(os.path.join(folder, case.name))
        names.append(case.name)
        print(f"case {case.name}: {len(case.frames)} frames, {case.description}")
    with open(os.path.join(folder, "list.txt"), "w") as out:
        out.write("\n".join(names) + "\n")


if __name__ == "__main__":
    main()
