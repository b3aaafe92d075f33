# Datagram index exhaustion curve

import random

from screen_model import REGISTER_DEFAULTS, bank_hash, candidate_slots, key_words

INDEX_ENTRIES = 16384
DEFAULT_HASH_KEYS = [REGISTER_DEFAULTS[0x30 + 4 * b] for b in range(4)]


def first_free(slots, taken):
    """Candidate order is the insert order: the first slot not taken, or None."""
    return next((slot for slot in slots if slot not in taken), None)


def key_slots(key, hash_keys):
    port, source, destination, ident = key
    words = key_words(source, destination, ident, port)
    return candidate_slots([bank_hash(words, hash_keys[b])[0] for b in range(4)])


def fill(keys, hash_keys=DEFAULT_HASH_KEYS):
    """Inserts every key into an empty index that never frees an entry.

    Returns one (occupancy before the insert, refused) pair per key. A key
    already present is a lookup, not an insert, and is left out.
    """
    taken = set()
    present = set()
    inserts = []
    for key in keys:
        if key in present:
            continue
        slot = first_free(key_slots(key, hash_keys), taken)
        inserts.append((len(taken), slot is None))
        if slot is not None:
            taken.add(slot)
            present.add(key)
    return inserts


def curve(inserts):
    """Inserts tried and refused at each whole percent of occupancy, as the model's index_curve."""
    levels = {}
    for occupancy, refused in inserts:
        level = min(99, occupancy * 100 // INDEX_ENTRIES)
        entry = levels.setdefault(level, [0, 0])
        entry[0] += 1
        entry[1] += int(refused)
    return [[level, tried, refused] for level, (tried, refused) in sorted(levels.items())]


def random_keys(count, seed):
    rng = random.Random(seed)
    for _ in range(count):
        yield (rng.randrange(4), rng.getrandbits(128).to_bytes(16, "big"),
               rng.getrandbits(128).to_bytes(16, "big"), rng.getrandbits(32))


def random_curve(count=40000, seed=1, hash_keys=DEFAULT_HASH_KEYS):
    """The curve for uniformly random keys under the real hash."""
    return curve(fill(random_keys(count, seed), hash_keys))


def approximate_refusal(occupancy):
    """A bucket is full with probability close to u squared, and an insert needs all four full."""
    return occupancy ** 8


def band_fractions(points, width=10, start=50):
    """Refused fraction in bands of `width` percent from `start`, as {band start: (tried, refused)}."""
    bands = {}
    for level, tried, refused in points:
        if level < start:
            continue
        band = start + (level - start) // width * width
        entry = bands.setdefault(band, [0, 0])
        entry[0] += tried
        entry[1] += refused
    return {band: tuple(values) for band, values in sorted(bands.items())}
