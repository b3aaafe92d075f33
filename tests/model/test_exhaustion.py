# Index exhaustion curve

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import exhaustion  # noqa: E402
import screen_model as model  # noqa: E402


def test_first_free_in_candidate_order():
    slots = [10, 11, 4106, 4107, 8200, 8201, 12300, 12301]
    assert exhaustion.first_free(slots, set()) == 10
    assert exhaustion.first_free(slots, {10, 11, 4106}) == 4107
    assert exhaustion.first_free(slots, set(slots[:7])) == 12301
    assert exhaustion.first_free(slots, set(slots)) is None


def test_curve_levels():
    inserts = [(0, False), (163, True), (164, False), (16383, True), (8192, True), (8192, False)]
    assert exhaustion.curve(inserts) == [[0, 2, 1], [1, 1, 0], [50, 2, 1], [99, 1, 1]]


def test_nine_keys_on_one_set_of_slots():
    # Keys that share all eight candidates: the ninth is refused and takes nothing
    slots = [1, 2, 3, 4, 5, 6, 7, 8]
    taken = set()
    chosen = []
    for _ in range(9):
        slot = exhaustion.first_free(slots, taken)
        chosen.append(slot)
        if slot is not None:
            taken.add(slot)
    assert chosen == slots + [None]


def test_fill_matches_the_screen_model_insert():
    # Same keys through the model's own insert, all at one time so that no entry ages
    keys = list(exhaustion.random_keys(17500, seed=7))
    screen = model.ScreenModel({"name": "t", "ports": {}})
    refused = []
    for number, (port, source, destination, ident) in enumerate(keys):
        datagram = model.Datagram(port, (source, destination, ident))
        entry = screen.insert(port, (source, destination, ident), 0.0, 1000.0 * number, datagram, False)
        refused.append(entry is None)
    inserts = exhaustion.fill(keys)
    assert [r for _, r in inserts] == refused
    assert screen.index_log == inserts
    assert sum(refused) > 1000


def test_random_curve_shape():
    bands = exhaustion.band_fractions(exhaustion.random_curve(count=30000, seed=3), width=10, start=50)
    fraction = {band: refused / tried for band, (tried, refused) in bands.items()}
    assert fraction[50] < 0.01
    assert 0.05 < fraction[70] < fraction[80] < fraction[90]
    assert 0.3 < fraction[90] < 0.9


def test_approximation_values():
    # The figures the specification quotes for u to the eighth power
    quoted = {0.5: 0.004, 0.6: 0.017, 0.7: 0.058, 0.8: 0.17, 0.9: 0.43}
    for occupancy, value in quoted.items():
        assert abs(exhaustion.approximate_refusal(occupancy) - value) < 0.003
