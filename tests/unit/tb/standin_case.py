#!/usr/bin/env python3
"""Loopback case and its expected output for the stand-in design."""

import argparse
import json
import pathlib
import random
import sys
import zlib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "tools"))
import case_to_stim  # noqa: E402

PORTS = ["net0", "net1", "net2", "net3", "gw0", "gw1", "gw2", "gw3"]
PPM = {"net0": -100, "net1": 100, "net2": 0, "net3": 37, "gw0": 55, "gw1": -80, "gw2": 100, "gw3": -100}
PEER = {"net0": "gw0", "net1": "gw1", "net2": "gw2", "net3": "gw3",
        "gw0": "net0", "gw1": "net1", "gw2": "net2", "gw3": "net3"}
STOP_PORT = "net2"
STOP_FRAME = 3
STOP_GAP = 2000
STOP_NS = 3000
RESET_PORT = "gw3"
ER_PORT = "net1"
ER_FRAME = 2


def frame_bytes(rng, length):
    """A frame of `length` bytes from DA to FCS with a good FCS."""
    ethertype = rng.choice([b"\x08\x00", b"\x86\xdd", b"\x81\x00"])
    body = bytes([0x02]) + rng.randbytes(5) + bytes([0x02]) + rng.randbytes(5) + ethertype
    body += rng.randbytes(length - 4 - len(body))
    return body + zlib.crc32(body).to_bytes(4, "little")


def make_case(seed):
    rng = random.Random(seed)
    ports = {}
    for port in PORTS:
        count = 6 if port.startswith("gw") else 8
        frames = []
        for index in range(count):
            length = rng.choice([64, 65, 127, 300, 1023, 1518, rng.randint(64, 1518)])
            gap = rng.randint(12, 40)
            if port == STOP_PORT and index == STOP_FRAME:
                gap = STOP_GAP
            frames.append({"gap": gap, "hex": frame_bytes(rng, length).hex(),
                           "rx_er": port == ER_PORT and index == ER_FRAME})
        ports[port] = {"ppm": PPM[port], "frames": frames}

    # Stop the clock inside the long gap, which the restart then repeats
    before = sum(f["gap"] + 8 + len(f["hex"]) // 2 for f in ports[STOP_PORT]["frames"][:STOP_FRAME])
    stop_at = (before + STOP_GAP // 2) * 8
    # Reset the port after its last frame has left
    reset_after = sum(f["gap"] + 8 + len(f["hex"]) // 2 for f in ports[RESET_PORT]["frames"]) * 8 + 5000

    return {
        "name": f"standin_loopback_{seed}",
        "description": "Stand-in loopback of every port with drifting clocks, a stopped clock, "
                       "an rx_er frame, a port reset, MDIO and register traffic",
        "registers": [[0x0010, 512], [0x0014, 30], [0x0030, 0x01234567], [0x0008, 1],
                      [0x0040, (0 << 30) | (0b10 << 28) | (1 << 21) | (2 << 16)],
                      [0x0040, (1 << 30) | (0b01 << 28) | (3 << 21) | (4 << 16) | 0x1234],
                      [0x0040, (1 << 30) | (0b10 << 28) | (3 << 21) | (4 << 16)],
                      [0x0048, 0x0F], [0x0050, 3]],
        "ports": ports,
        "events": [{"at_ns": stop_at, "kind": "rx_clock_stop", "port": STOP_PORT, "duration_ns": STOP_NS},
                   {"at_ns": reset_after, "kind": "reset", "domain": RESET_PORT}],
        "latency_limit_ns": 16000,
        "tail_ns": 20000,
    }


def make_expect(case):
    ports = {}
    for port in PORTS:
        path = "return" if port.startswith("net") else "ct"
        ports[port] = {path: [{"hex": f["hex"], "optional": f["rx_er"]} for f in case["ports"][PEER[port]]["frames"]]}

    counters = {"global": {name: 0 for name in case_to_stim.GLOBAL_COUNTERS}}
    for index in range(4):
        frames_in = len(case["ports"][f"net{index}"]["frames"])
        frames_back = len(case["ports"][f"gw{index}"]["frames"])
        counters[f"net{index}"] = {name: 0 for name in case_to_stim.NETWORK_COUNTERS}
        counters[f"net{index}"].update(rx_frames=frames_in, tx_frames=frames_in)
        counters[f"gw{index}"] = {name: 0 for name in case_to_stim.GATEWAY_COUNTERS}
        counters[f"gw{index}"].update(rx_frames=frames_back, tx_frames=frames_back)
    # The port reset clears that path's counters at a time the model cannot know
    counters[RESET_PORT]["rx_frames"] = None
    counters[RESET_PORT]["tx_frames"] = None
    return {"ports": ports, "counters": counters}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("case")
    parser.add_argument("expect")
    args = parser.parse_args()
    case = make_case(args.seed)
    with open(args.case, "w") as handle:
        json.dump(case, handle, indent=1)
    with open(args.expect, "w") as handle:
        json.dump(make_expect(case), handle, indent=1)
    print(f"standin_case: seed {args.seed}, "
          f"{sum(len(p['frames']) for p in case['ports'].values())} frames -> {args.case}, {args.expect}")


if __name__ == "__main__":
    main()
