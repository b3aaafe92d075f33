#!/usr/bin/env python3
"""Release engine test vectors: ring contents, commands, credit answers, expected streams."""
import os
import random
import sys

RING_WORDS = 98304
RING_BASE = 131072
PORTS = 4


def record_words(length):
    return 1 + (length + 2 + 7) // 8


def main():
    out_dir = sys.argv[1]
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    os.makedirs(out_dir, exist_ok=True)

    sram = {}
    bad = set()
    plus = []
    totals = []
    for port in range(PORTS):
        base = RING_BASE + port * RING_WORDS
        head = rng.randrange(0, 2048)
        commands, credits, stream = [], [], []
        released = denied = poisoned = 0

        # Build datagrams, their records interleaved in the ring
        datagrams = []
        open_datagrams = []
        if port == 3:
            sizes = [64, 1, 1] + [rng.randrange(2, 12) for _ in range(25)]
        else:
            sizes = [64] * 3 + [1] * 2 + [rng.randrange(2, 20) for _ in range(40)]
        for size in sizes:
            open_datagrams.append({"size": size, "records": []})
        while open_datagrams:
            datagram = rng.choice(open_datagrams)
            index = len(datagram["records"])
            # Port 3 carries large records so that its stalled buffer fills
            if port == 3 and rng.random() < 0.9:
                length = rng.randrange(1400, 1537)
            else:
                length = rng.choice([64, 65, 66, 67, 70, 71, 72, 73, 1536, 1535]
                                    + [rng.randrange(64, 300)] * 6 + [rng.randrange(64, 1537)])
            words = record_words(length)
            if head + words > RING_WORDS:
                sys.exit("gen_release_vectors: port %d ring would wrap onto live records" % port)
            address = head
            head += words
            prev = datagram["records"][-1]["address"] if datagram["records"] else rng.randrange(RING_WORDS)
            offset = 0 if index == 0 else 8 * index + rng.randrange(4)
            more = 0 if index == datagram["size"] - 1 else 1
            header = (prev << 47) | (length << 36) | (56 << 25) | (offset << 12) | (rng.randrange(2048) << 1) | more
            sram[base + address] = header
            frame = b"\0\0" + bytes(rng.randrange(256) for _ in range(length))
            frame_words = [int.from_bytes(frame[i:i + 4].ljust(4, b"\0"), "big") for i in range(0, len(frame), 4)]
            padded = frame_words + [0] * (len(frame_words) % 2)
            for k in range(0, len(padded), 2):
                sram[base + address + 1 + k // 2] = (padded[k] << 32) | padded[k + 1]
            datagram["records"].append({"address": address, "length": length, "offset": offset,
                                        "more": more, "words": frame_words, "data_words": len(padded) // 2})
            if len(datagram["records"]) == datagram["size"]:
                open_datagrams.remove(datagram)
                datagrams.append(datagram)

        # Commands in completion order, with planted errors
        for number, datagram in enumerate(datagrams):
            records = datagram["records"]
            proto = rng.randrange(256)
            ulp = rng.randrange(1 << 32)
            count = len(records)
            commands.append((records[-1]["address"] << 47) | (count << 40) | (proto << 32) | ulp)
            reachable = 0
            if number % 7 == 3 and count > 2:
                broken = rng.randrange(1, count - 1)
                bad.add(base + records[broken]["address"])
                reachable = broken + 1
            for index, record in enumerate(records):
                if index < reachable:
                    poisoned += 1
                    continue
                grant = rng.random() < 0.8
                credits.append(((record["length"] + 28) << 1) | int(grant))
                if not grant:
                    denied += 1
                    continue
                if number % 5 == 1 and rng.random() < 0.3:
                    bad.add(base + record["address"] + 1 + rng.randrange(record["data_words"]))
                    poisoned += 1
                    continue
                released += 1
                first = 1 if record["offset"] == 0 else 0
                last = 1 - record["more"]
                flags = (first << 2) | (last << 1) | 1
                total = len(record["words"])
                for k, word in enumerate(record["words"]):
                    is_last = 1 if k == total - 1 else 0
                    entry = (is_last << 88) | (((record["length"] + 1) & 3) << 86) | (record["length"] << 75)
                    entry |= (flags << 72) | (proto << 64) | (ulp << 32) | word
                    stream.append(entry)

        for name, rows, width in (("commands", commands, 16), ("credits", credits, 4), ("stream", stream, 24)):
            with open(os.path.join(out_dir, "%s%d.hex" % (name, port)), "w") as handle:
                handle.writelines("%0*x\n" % (width, row) for row in rows)
        plus.append("+commands%d=%d +credits%d=%d +stream%d=%d +released%d=%d +denied%d=%d +poisoned%d=%d"
                    % (port, len(commands), port, len(credits), port, len(stream),
                       port, released, port, denied, port, poisoned))
        totals.append((len(commands), sum(d["size"] for d in datagrams), released, denied, poisoned))

    with open(os.path.join(out_dir, "sram.hex"), "w") as handle:
        for address in sorted(sram):
            handle.write("@%x %016x\n" % (address, sram[address]))
    with open(os.path.join(out_dir, "bad.hex"), "w") as handle:
        for address in sorted(bad):
            handle.write("@%x 2\n" % address)
    with open(os.path.join(out_dir, "plusargs"), "w") as handle:
        handle.write(" ".join(plus) + "\n")
    for port, (commands, records, released, denied, poisoned) in enumerate(totals):
        print("gen_release_vectors: port %d, %d commands, %d records, %d released, %d denied, %d poisoned"
              % (port, commands, records, released, denied, poisoned))


if __name__ == "__main__":
    main()
