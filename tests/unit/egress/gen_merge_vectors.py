#!/usr/bin/env python3
"""Egress merge test vectors: input streams and expected shimmed frames."""
import os
import random
import sys
import zlib


def words_of(data):
    """Split padded frame bytes into (tag, 32-bit word) pairs."""
    out = []
    for i in range(0, len(data), 4):
        chunk = data[i:i + 4]
        value = int.from_bytes(chunk.ljust(4, b"\0"), "big")
        if i + 4 >= len(data):
            out.append((0x4 + len(chunk) - 1, value))
        else:
            out.append((0x2, value))
    return out


def make_frame(rng, length):
    body = bytes(rng.randrange(256) for _ in range(length - 4))
    return body + zlib.crc32(body).to_bytes(4, "little")


def shimmed(frame, flags, proto, ulp):
    shim = bytes([0x88, 0xB5, 0x10 | (flags << 1), proto]) + ulp.to_bytes(4, "big")
    body = frame[:12] + shim + frame[12:-4]
    return b"\0\0" + body + zlib.crc32(body).to_bytes(4, "little")


def main():
    out_dir = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 240
    rng = random.Random(int(sys.argv[3]) if len(sys.argv) > 3 else 1)
    os.makedirs(out_dir, exist_ok=True)

    # Cover every length remainder at both ends, then random lengths
    fixed = [64, 65, 66, 67, 68, 1533, 1534, 1535, 1536]
    streams = {"pass": [], "rel": []}
    expect = {"pass": [], "rel": []}
    for number in range(count):
        source = "rel" if number % 2 else "pass"
        if number < 2 * len(fixed):
            length = fixed[number // 2]
        else:
            length = rng.choice([rng.randrange(64, 200), rng.randrange(64, 1537)])
        frame = make_frame(rng, length)
        first = rng.randrange(2)
        last = rng.randrange(2)
        released = 1 if source == "rel" else 0
        flags = (first << 2) | (last << 1) | released
        proto = rng.randrange(256)
        ulp = rng.randrange(1 << 32)
        words = words_of(b"\0\0" + frame)
        for index, (tag, value) in enumerate(words):
            is_last = 1 if tag != 0x2 else 0
            nbytes = (tag & 3) if is_last else 3
            entry = (ulp << 96) | (proto << 88) | (flags << 84) | (length << 72)
            entry |= (nbytes << 68) | (is_last << 64) | (number << 32) | value
            streams[source].append(entry)
        for tag, value in words_of(shimmed(frame, flags, proto, ulp)):
            expect[source].append((tag << 32) | value)

    for source in ("pass", "rel"):
        with open(os.path.join(out_dir, source + "_in.hex"), "w") as handle:
            handle.writelines("%032x\n" % entry for entry in streams[source])
        with open(os.path.join(out_dir, source + "_expect.hex"), "w") as handle:
            handle.writelines("%09x\n" % entry for entry in expect[source])
    with open(os.path.join(out_dir, "plusargs"), "w") as handle:
        for source in ("pass", "rel"):
            frames = sum(1 for entry in expect[source] if (entry >> 32) != 0x2)
            handle.write("+%s_words=%d +%s_expect=%d +%s_frames=%d "
                         % (source, len(streams[source]), source, len(expect[source]),
                            source, frames))
        handle.write("\n")
    print("gen_merge_vectors: %d frames, %d pass words, %d rel words"
          % (count, len(streams["pass"]), len(streams["rel"])))


if __name__ == "__main__":
    main()
