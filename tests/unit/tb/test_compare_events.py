"""Comparator checks of register reads, host_int_n samples, DELETE-timed resets and reset releases."""

from test_compare import outputs, run


def register_events(observed, expect, words, int_n=0, sample=1):
    observed["events"] = [
        {"kind": "register_read", "target": "0x004C", "at_ns": 10000, "address": 0x4C, "read_ns": 10000.0,
         "words": words, "int_n": int_n},
        {"kind": "int_sample", "target": "host_int_n", "at_ns": 30000, "read_ns": 30000.0, "int_n": sample},
    ]
    expect["register_reads"] = [{"at_ns": 10000.0, "address": 0x4C, "words": [1, None], "int_n": 0}]
    expect["int_samples"] = [{"at_ns": 30000.0, "int_n": 1}]


def test_register_read_and_sample(tmp_path):
    observed, expect, case = outputs()
    register_events(observed, expect, [1, 7])
    code, text = run(tmp_path, observed, expect, case)
    assert code == 0, text
    register_events(observed, expect, [3, 7])
    code, text = run(tmp_path, observed, expect, case)
    assert code == 1 and "word 0 reads 0x00000003, expected 0x00000001" in text
    register_events(observed, expect, [1, 7], int_n=1)
    code, text = run(tmp_path, observed, expect, case)
    assert code == 1 and "host_int_n is 1 as CS_n falls, expected 0" in text
    register_events(observed, expect, [1, 7], sample=0)
    code, text = run(tmp_path, observed, expect, case)
    assert code == 1 and "host_int_n sample at 30.000 us: 0, expected 1" in text
    observed["events"] = []
    code, text = run(tmp_path, observed, expect, case)
    assert code == 1 and "not made" in text


def delete_event(observed, expect, on_delete, aborts, aborted=True):
    observed["events"] = [{"kind": "delete_reset", "target": "net0", "at_ns": 5000, "fired": True,
                           "fire_ns": 9000.0, "flushes": 2, "flushes_on_delete": on_delete,
                           "aborts_on_delete": aborts}]
    expect["delete_flushes"] = [{"port": "net0", "aborted": aborted}]


def test_delete_timed_reset(tmp_path):
    observed, expect, case = outputs()
    delete_event(observed, expect, 1, 1)
    code, text = run(tmp_path, observed, expect, case)
    assert code == 0, text
    delete_event(observed, expect, 0, 0)
    code, text = run(tmp_path, observed, expect, case)
    assert code == 1 and "no DELETE in the index link" in text
    delete_event(observed, expect, 1, 0)
    code, text = run(tmp_path, observed, expect, case)
    assert code == 1 and "did not abort the job" in text
    delete_event(observed, expect, 1, 1, aborted=False)
    code, text = run(tmp_path, observed, expect, case)
    assert code == 1 and "aborted the job, expected no abort" in text


def test_reset_release_report(tmp_path):
    observed, expect, case = outputs()
    code, text = run(tmp_path, observed, expect, case)
    assert code == 0 and "every domain within 640 ns" in text
    observed["host_releases"][0]["after_ns"].pop("gw3")
    code, text = run(tmp_path, observed, expect, case)
    assert code == 1 and "10 of 11 domains measured" in text
    observed["host_releases"] = []
    code, text = run(tmp_path, observed, expect, case)
    assert code == 1 and "no release of host_rst_n" in text
    del observed["host_release_check"]
    code, text = run(tmp_path, observed, expect, case)
    assert code == 1 and "did not report the check" in text
