#!/usr/bin/env python3
"""Case to stimulus converter for the top-level testbench."""

import argparse
import json
import sys

PORTS = ["net0", "net1", "net2", "net3", "gw0", "gw1", "gw2", "gw3"]

NETWORK_COUNTERS = [
    "rx_frames", "rx_fcs_errors", "rx_errors", "rx_runts", "rx_giants",
    "ct_frames", "fragments", "drop_shim", "drop_malformed",
    "drop_bad_fragment", "drop_atomic", "drop_small_first", "drop_rate",
    "drop_buffer_full", "drop_index_full", "drop_overlap", "drop_holes",
    "drop_span", "drop_records", "drop_held_rate", "drop_poisoned",
    "drop_egress", "drop_ring", "frag_passed", "frag_held", "frag_released",
    "dgram_complete", "dgram_timeout", "dgram_flushed", "tx_frames",
    "tx_underruns", "rx_overflow", "frag_rewound", "drop_source_budget",
]
GATEWAY_COUNTERS = [
    "rx_frames", "rx_fcs_errors", "rx_errors", "rx_runts", "rx_giants",
    "return_forwarded", "drop_shim_return", "tx_frames", "tx_underruns",
    "rx_overflow",
]
GLOBAL_COUNTERS = ["sram_corrected", "sram_uncorrectable", "charge_overflow"]

ID_VALUE = 0x49505346
VERSION_VALUE = 0x00010000
CONTROL = 0x0008
STATUS = 0x000C
MDIO_CMD = 0x0040
MDIO_STATUS = 0x0044
WRITE_ONLY_EFFECT = (CONTROL, MDIO_CMD)

# STATUS: PLL locked, storage ready, all eight RX clocks running
STATUS_READY_MASK = 0x0000FF03
READY_TIMEOUT_NS = 2000000
MDIO_TIMEOUT_NS = 200000

# SRAM beat addresses: 64-bit word w sits at {w, 0} and {w, 1}
RING_BASE_WORD = 131072
RING_WORDS = 98304
DESCRIPTOR_WORDS = 131072
SINGLE_BIT_MASK = 1 << 5
DOUBLE_BIT_MASK = (1 << 5) | (1 << 17)

DOMAINS_BY_HOOK = ("core", "sram", "tx")
RESET_DOMAINS = DOMAINS_BY_HOOK + tuple(PORTS)


def active_pairs(case):
    """Pairs with traffic or events; a domain reset touches every pair."""
    pairs = set()
    for port, entry in case.get("ports", {}).items():
        if entry.get("frames"):
            pairs.add(int(port[-1]))
    for event in case.get("events", []):
        target = event.get("port") or event.get("domain")
        if target in PORTS:
            pairs.add(int(target[-1]))
        elif target in DOMAINS_BY_HOOK or target == "host":
            pairs.update(range(4))
    return pairs


def counter_lines(pairs):
    lines = []
    for port in sorted(pairs):
        for index, name in enumerate(NETWORK_COUNTERS):
            lines.append(f"counter net{port} {name} 0x{0x1000 + 0x100 * port + 4 * index:04X}")
    for port in sorted(pairs):
        for index, name in enumerate(GATEWAY_COUNTERS):
            lines.append(f"counter gw{port} {name} 0x{0x1400 + 0x100 * port + 4 * index:04X}")
    for index, name in enumerate(GLOBAL_COUNTERS):
        lines.append(f"counter global {name} 0x{0x1800 + 4 * index:04X}")
    skipped = [f"{side}{port}" for side in ("net", "gw") for port in range(4) if port not in pairs]
    if skipped:
        lines.append("skip_counters " + " ".join(skipped))
    return lines


def counter_address(block, name):
    """Register address of one counter, or None."""
    if not isinstance(block, str) or not isinstance(name, str):
        return None
    if block in PORTS[:4] and name in NETWORK_COUNTERS:
        return 0x1000 + 0x100 * int(block[-1]) + 4 * NETWORK_COUNTERS.index(name)
    if block in PORTS[4:] and name in GATEWAY_COUNTERS:
        return 0x1400 + 0x100 * int(block[-1]) + 4 * GATEWAY_COUNTERS.index(name)
    if block == "global" and name in GLOBAL_COUNTERS:
        return 0x1800 + 4 * GLOBAL_COUNTERS.index(name)
    return None


def fail(message):
    print(f"case_to_stim: error: {message}", file=sys.stderr)
    sys.exit(1)


def number(value, what):
    if isinstance(value, bool) or not isinstance(value, (int, str)):
        fail(f"{what} must be an integer, got {value!r}")
    try:
        return int(value, 0) if isinstance(value, str) else value
    except ValueError:
        fail(f"{what} must be an integer, got {value!r}")


def setup_lines(registers):
    # Wait for ID first: a released MISO reads all ones, which would pass the STATUS mask
    lines = [
        f"setup poll 0x0000 0xFFFFFFFF 0x{ID_VALUE:08X} {READY_TIMEOUT_NS}",
        f"setup expect 0x0004 0x{VERSION_VALUE:08X} 0xFFFFFFFF",
        f"setup poll 0x{STATUS:04X} 0x{STATUS_READY_MASK:08X} 0x{STATUS_READY_MASK:08X} {READY_TIMEOUT_NS}",
    ]
    written = []
    for entry in registers:
        if not isinstance(entry, (list, tuple)) or len(entry) != 2:
            fail(f"register entry {entry!r} is not [addr, value]")
        address = number(entry[0], "register address")
        value = number(entry[1], "register value")
        if address % 4 or not 0 <= address <= 0xFFFF or not 0 <= value <= 0xFFFFFFFF:
            fail(f"register write 0x{address:X} = 0x{value:X} is out of range")
        lines.append(f"setup write 0x{address:04X} 0x{value:08X}")
        # Wait for each MDIO frame, because a bus takes one frame at a time
        if address == MDIO_CMD:
            lines.append(f"setup poll 0x{MDIO_STATUS:04X} 0x80000000 0x00000000 {MDIO_TIMEOUT_NS}")
            lines.append(f"setup read 0x{MDIO_STATUS:04X}")
        # A storage reset (which also applies new hash keys) must end before traffic
        if address == CONTROL and value & 1:
            lines.append(f"setup poll 0x{STATUS:04X} 0x00000002 0x00000002 {READY_TIMEOUT_NS}")
        if address not in WRITE_ONLY_EFFECT and address not in written:
            written.append(address)

    for address in written:
        lines.append(f"setup read 0x{address:04X}")
    return lines


def event_lines(events):
    lines = []
    for event in events:
        kind = event.get("kind")
        if kind == "sram_error":
            region = event.get("region")
            bits = event.get("bits")
            if region == "descriptors":
                first_word, words = 0, DESCRIPTOR_WORDS
            elif isinstance(region, str) and region in ("ring0", "ring1", "ring2", "ring3"):
                first_word = RING_BASE_WORD + int(region[4]) * RING_WORDS
                words = RING_WORDS
            else:
                fail(f"sram_error region {region!r} is unknown")
            if bits not in (1, 2):
                fail(f"sram_error bits must be 1 or 2, got {bits!r}")
            mask = SINGLE_BIT_MASK if bits == 1 else DOUBLE_BIT_MASK
            first = 2 * first_word
            last = 2 * (first_word + words) - 1
            lines.append(f"inject 0x{first:05X} 0x{last:05X} 0x{mask:09X}")
            continue

        at_ns = number(event.get("at_ns"), f"{kind} at_ns")
        if at_ns < 0:
            fail(f"{kind} at_ns is negative")
        if kind == "rx_clock_stop":
            port = event.get("port")
            if port not in PORTS:
                fail(f"rx_clock_stop port {port!r} is unknown")
            duration = number(event.get("duration_ns"), "rx_clock_stop duration_ns")
            if duration <= 0:
                fail("rx_clock_stop duration_ns must be positive")
            lines.append(f"event {at_ns} clock_stop {port} {duration}")
        elif kind == "reset":
            domain = event.get("domain")
            read = event.get("read")
            option = ""
            if read is not None:
                if domain not in ("core", "host") or not isinstance(read, dict):
                    fail("a read after a reset needs a core or host reset and an address and word count")
                address = number(read.get("address"), "reset read address")
                words = number(read.get("words"), "reset read words")
                if address % 4 or not 0 <= address <= 0xFFFF or not 1 <= words <= 64:
                    fail(f"reset read of {words} words at 0x{address:X} is out of range")
                option = f" read=0x{address:04X}:{words}"
            if domain in PORTS:
                lines.append(f"event {at_ns} port_reset {domain}")
            elif domain in DOMAINS_BY_HOOK:
                lines.append(f"event {at_ns} domain_reset {domain}{option}")
            elif domain == "host":
                lines.append(f"event {at_ns} host_reset host{option}")
            else:
                fail(f"reset domain {domain!r} is unknown")
        elif kind == "counter_read":
            block, name = event.get("block"), event.get("name")
            address = counter_address(block, name)
            if address is None:
                fail(f"counter_read of unknown counter {block!r} {name!r}")
            lines.append(f"event {at_ns} counter_read 0x{address:04X}")
        else:
            fail(f"event kind {kind!r} is unknown")
    return lines


def convert(case, active_only=False):
    name = case.get("name")
    if not isinstance(name, str) or not name or any(c.isspace() for c in name):
        fail("case name is missing or contains white space")
    lines = [f"# Generated by tools/case_to_stim.py from case {name}", f"case {name}"]

    lines += setup_lines(case.get("registers", []))

    ports = case.get("ports", {})
    for port in ports:
        if port not in PORTS:
            fail(f"port {port!r} is unknown")
    frame_count = 0
    for port in PORTS:
        entry = ports.get(port, {})
        ppm = entry.get("ppm", 0)
        if not isinstance(ppm, (int, float)) or abs(ppm) > 200:
            fail(f"{port} ppm {ppm!r} is out of range")
        lines.append(f"port {port} {ppm}")
        for index, frame in enumerate(entry.get("frames", [])):
            gap = number(frame.get("gap"), f"{port} frame {index} gap")
            data = frame.get("hex", "")
            if gap < 0:
                fail(f"{port} frame {index} has a negative gap")
            if not isinstance(data, str) or len(data) % 2 or not data:
                fail(f"{port} frame {index} hex is empty or odd")
            try:
                bytes.fromhex(data)
            except ValueError:
                fail(f"{port} frame {index} hex is not hexadecimal")
            rx_er = 1 if frame.get("rx_er", False) else 0
            after = frame.get("after_reset")
            option = ""
            if after is not None:
                if after not in RESET_DOMAINS:
                    fail(f"{port} frame {index} waits for the reset of unknown domain {after!r}")
                option = f" after={after}"
            lines.append(f"frame {port} {gap} {rx_er} {data.lower()}{option}")
            frame_count += 1

    lines += event_lines(case.get("events", []))

    tail = number(case.get("tail_ns", 200000), "tail_ns")
    if tail < 0:
        fail("tail_ns is negative")
    lines.append(f"tail {tail}")
    lines += counter_lines(active_pairs(case) if active_only else set(range(4)))
    return lines, frame_count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="case JSON")
    parser.add_argument("stimulus", help="stimulus file to write")
    parser.add_argument("--active-counters", action="store_true",
                        help="read the counters of pairs with traffic or events only (each pair costs 0.17 ms of SPI)")
    args = parser.parse_args()

    try:
        with open(args.case) as handle:
            case = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.case}: {error}")

    lines, frame_count = convert(case, args.active_counters)
    with open(args.stimulus, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"case_to_stim: {case['name']}: {frame_count} frames, "
          f"{len(case.get('events', []))} events -> {args.stimulus}")


if __name__ == "__main__":
    main()
