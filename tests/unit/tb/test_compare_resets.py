"""Comparator checks of reset accesses, reads during traffic and counter ranges."""

from test_compare import outputs, run


def access_case(observed, case, offset_ns, period_ns=8.0):
    case["ports"]["net0"]["frames"][1]["after_reset"] = "net0"
    observed["sent"]["net0"][1].update(release_ns=800.0, edge_ns=800.0 + offset_ns, period_ns=period_ns)


def test_access_on_the_first_edge_passes(tmp_path):
    observed, expect, case = outputs()
    access_case(observed, case, 8.0)
    code, text = run(tmp_path, observed, expect, case)
    assert code == 0, text
    assert "reset access net0 #1 after the net0 reset: first preamble edge 8.0 ns" in text


def test_late_access_fails(tmp_path):
    observed, expect, case = outputs()
    access_case(observed, case, 16.0)
    code, text = run(tmp_path, observed, expect, case)
    assert code == 1
    assert "more than the first edge" in text


def test_access_never_started_fails(tmp_path):
    observed, expect, case = outputs()
    case["ports"]["net0"]["frames"][1]["after_reset"] = "core"
    code, text = run(tmp_path, observed, expect, case)
    assert code == 1
    assert "was not started at a release" in text


def reset_read(observed, expect, words, delay_ns=0.0):
    observed["events"] = [{"kind": "domain_reset", "target": "core", "address": 0, "release_ns": 5000.0,
                           "read_ns": 5000.0 + delay_ns, "words": words}]
    expect["reset_reads"] = [{"domain": "core", "address": 0, "words": [0x49505346, None, 0]}]


def test_reset_read_passes_and_fails(tmp_path):
    observed, expect, case = outputs()
    reset_read(observed, expect, [0x49505346, 123, 0])
    code, text = run(tmp_path, observed, expect, case)
    assert code == 0, text
    reset_read(observed, expect, [0x49505346, 123, 4])
    code, text = run(tmp_path, observed, expect, case)
    assert code == 1 and "word 2 reads 0x00000004" in text
    reset_read(observed, expect, [0x49505346, 123, 0], delay_ns=20.0)
    code, text = run(tmp_path, observed, expect, case)
    assert code == 1 and "not in the first core cycle" in text


def test_counter_read_during_traffic(tmp_path):
    observed, expect, case = outputs()
    observed["events"] = [{"kind": "counter_read", "target": "0x1070", "address": 0x1070, "read_ns": 9000.0,
                           "words": [40]}]
    expect["counter_reads"] = [{"block": "net0", "name": "dgram_flushed", "value": 40}]
    code, text = run(tmp_path, observed, expect, case)
    assert code == 0, text
    expect["counter_reads"][0]["value"] = 41
    code, text = run(tmp_path, observed, expect, case)
    assert code == 1 and "observed 40, expected 41" in text
    observed["events"] = []
    code, text = run(tmp_path, observed, expect, case)
    assert code == 1 and "not made" in text


def test_counter_range(tmp_path):
    observed, expect, case = outputs()
    expect["counters"]["net0"]["rx_frames"] = {"min": 2, "max": 4}
    code, text = run(tmp_path, observed, expect, case)
    assert code == 0, text
    expect["counters"]["net0"]["rx_frames"] = {"min": 4, "max": 6}
    code, text = run(tmp_path, observed, expect, case)
    assert code == 1 and "expected 4 to 6" in text
