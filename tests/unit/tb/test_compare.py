"""Comparator checks on small hand-made outputs."""

import copy
import json
import pathlib
import subprocess
import sys
import zlib

ROOT = pathlib.Path(__file__).resolve().parents[3]
COMPARE = ROOT / "tools" / "compare.py"


def frame(payload, ethertype="0800"):
    body = bytes.fromhex("020000000001" + "020000000002" + ethertype) + payload
    body += bytes(max(0, 60 - len(body)))
    return (body + zlib.crc32(body).to_bytes(4, "little")).hex()


def shim_frame(flags, payload):
    body = bytes.fromhex("020000000001" + "020000000002" + "88b5") + bytes([flags]) + payload
    body += bytes(max(0, 60 - len(body)))
    return (body + zlib.crc32(body).to_bytes(4, "little")).hex()


A = frame(b"a")
B = frame(b"b")
C = frame(b"c")
PASSED = shim_frame(0x1C, b"p")
RELEASED = shim_frame(0x12, b"r")


def seen(data, start_ns=1000.0, **extra):
    entry = {"hex": data, "start_ns": start_ns, "first_byte_ns": start_ns + 64, "preamble_ok": True,
             "tx_er": False, "error_at": -1, "idle_before": 12, "incomplete": False}
    entry.update(extra)
    return entry


def outputs():
    observed = {
        "case": "unit", "ports": {p: {"frames": []} for p in
                                  ["net0", "net1", "net2", "net3", "gw0", "gw1", "gw2", "gw3"]},
        "sent": {"net0": [{"started": True, "first_byte_ns": 100.0, "sfd_byte": 20, "cut": False},
                          {"started": True, "first_byte_ns": 900.0, "sfd_byte": 120, "cut": False},
                          {"started": True, "first_byte_ns": 1900.0, "sfd_byte": 220, "cut": False}]},
        "counters": {"net0": {"rx_frames": 3, "ct_frames": 3}, "gw0": {"rx_frames": 0}},
        "errors": [], "sim": {"completed": True},
        "host_release_check": True, "reset_release_limit_ns": 1000.0,
        "host_releases": [{"host_ns": 1000.0, "after_ns": dict.fromkeys(
            ["core", "sram", "tx", "net0", "net1", "net2", "net3", "gw0", "gw1", "gw2", "gw3"], 640.0)}],
    }
    observed["ports"]["gw0"]["frames"] = [seen(A, 500.0), seen(PASSED, 800.0), seen(B, 1500.0),
                                          seen(RELEASED, 1700.0), seen(C, 2500.0)]
    expect = {
        "ports": {"gw0": {"ct": [{"hex": A, "optional": False}, {"hex": B, "optional": False},
                                 {"hex": C, "optional": False}],
                          "pass": [{"hex": PASSED, "optional": False}],
                          "released": [{"hex": RELEASED, "optional": False}]}},
        "counters": {"net0": {"rx_frames": 3, "ct_frames": None}, "gw0": {"rx_frames": 0}},
    }
    case = {"name": "unit", "latency_limit_ns": 1000,
            "ports": {"net0": {"frames": [{"gap": 12, "hex": A}, {"gap": 12, "hex": B}, {"gap": 12, "hex": C}]}}}
    return observed, expect, case


def run(tmp_path, observed, expect, case=None, *extra):
    paths = {}
    for name, content in (("observed", observed), ("expect", expect), ("case", case)):
        if content is None:
            continue
        paths[name] = tmp_path / f"{name}.json"
        paths[name].write_text(json.dumps(content))
    command = [sys.executable, str(COMPARE), "--observed", str(paths["observed"]), "--expect", str(paths["expect"])]
    if "case" in paths:
        command += ["--case", str(paths["case"])]
    result = subprocess.run(command + list(extra), capture_output=True, text=True)
    return result.returncode, result.stdout


def test_identical_output_passes(tmp_path):
    code, text = run(tmp_path, *outputs())
    assert code == 0, text
    assert "verdict PASS" in text


def test_changed_byte_fails(tmp_path):
    observed, expect, case = outputs()
    data = observed["ports"]["gw0"]["frames"][2]["hex"]
    observed["ports"]["gw0"]["frames"][2]["hex"] = data[:40] + ("00" if data[40:42] != "00" else "01") + data[42:]
    code, text = run(tmp_path, observed, expect, case)
    assert code == 1
    assert "frame differs" in text and "first difference at byte 20" in text


def test_missing_frame_fails(tmp_path):
    observed, expect, case = outputs()
    del observed["ports"]["gw0"]["frames"][2]
    code, text = run(tmp_path, observed, expect, case)
    assert code == 1
    assert "missing frame" in text


def test_extra_frame_fails(tmp_path):
    observed, expect, case = outputs()
    observed["ports"]["gw0"]["frames"].append(seen(A, 3000.0))
    code, text = run(tmp_path, observed, expect, case)
    assert code == 1
    assert "extra frame" in text


def test_frame_on_a_quiet_port_fails(tmp_path):
    observed, expect, case = outputs()
    observed["ports"]["net2"]["frames"].append(seen(A))
    code, text = run(tmp_path, observed, expect, case)
    assert code == 1
    assert "net2 return" in text


def test_optional_frame_may_be_absent(tmp_path):
    observed, expect, case = outputs()
    expect["ports"]["gw0"]["ct"].insert(1, {"hex": C, "optional": True})
    code, text = run(tmp_path, observed, expect, case)
    assert code == 0, text


def test_optional_twin_of_a_required_frame(tmp_path):
    observed, expect, case = outputs()
    expect["ports"]["gw0"]["ct"].insert(1, {"hex": B, "optional": True})
    code, text = run(tmp_path, observed, expect, case)
    assert code == 0, text


def test_tx_er_frame_needs_an_optional_frame(tmp_path):
    observed, expect, case = outputs()
    cut = seen(B[:60] + "ff" * 10, 1500.0, tx_er=True, error_at=30)
    observed["ports"]["gw0"]["frames"][2] = cut
    code, text = run(tmp_path, observed, expect, case)
    assert code == 1
    assert "unexpected frame" in text
    expect["ports"]["gw0"]["ct"][1]["optional"] = True
    code, text = run(tmp_path, observed, expect, case)
    assert code == 0, text


def test_tx_er_frame_must_agree_before_the_error(tmp_path):
    observed, expect, case = outputs()
    expect["ports"]["gw0"]["ct"][1]["optional"] = True
    observed["ports"]["gw0"]["frames"][2] = seen("00" + B[2:60] + "ff" * 10, 1500.0, tx_er=True, error_at=30)
    code, text = run(tmp_path, observed, expect, case)
    assert code == 1


def test_shim_frames_sort_into_their_paths(tmp_path):
    observed, expect, case = outputs()
    expect["ports"]["gw0"]["pass"], expect["ports"]["gw0"]["released"] = (
        expect["ports"]["gw0"]["released"], expect["ports"]["gw0"]["pass"])
    code, text = run(tmp_path, observed, expect, case)
    assert code == 1
    assert "gw0 pass" in text and "gw0 released" in text


def test_counter_mismatch_fails_and_null_is_skipped(tmp_path):
    observed, expect, case = outputs()
    observed["counters"]["net0"]["ct_frames"] = 99
    code, text = run(tmp_path, observed, expect, case)
    assert code == 0, text
    observed["counters"]["net0"]["rx_frames"] = 2
    code, text = run(tmp_path, observed, expect, case)
    assert code == 1
    assert "counter net0.rx_frames: observed 2, expected 3" in text


def test_unread_counters_fail(tmp_path):
    observed, expect, case = outputs()
    observed["counters"] = {}
    code, text = run(tmp_path, observed, expect, case)
    assert code == 1


def test_latency_limit(tmp_path):
    observed, expect, case = outputs()
    code, text = run(tmp_path, observed, expect, case)
    assert "worst 664 ns" in text
    code, text = run(tmp_path, observed, expect, case, "--latency-limit-ns", "600")
    assert code == 1
    assert "latency gw0" in text


def test_short_idle_gap_fails(tmp_path):
    observed, expect, case = outputs()
    observed["ports"]["gw0"]["frames"][2]["idle_before"] = 10
    code, text = run(tmp_path, observed, expect, case)
    assert code == 1


def test_testbench_errors_and_incomplete_runs_fail(tmp_path):
    observed, expect, case = outputs()
    broken = copy.deepcopy(observed)
    broken["errors"] = ["1.000 us: gw0: TX_ER asserted without TX_EN"]
    assert run(tmp_path, broken, expect, case)[0] == 1
    broken = copy.deepcopy(observed)
    broken["sim"]["completed"] = False
    assert run(tmp_path, broken, expect, case)[0] == 1


def test_unusable_input_is_an_error(tmp_path):
    observed, expect, case = outputs()
    code, text = run(tmp_path, {"nothing": 1}, expect, case)
    assert code == 2
    assert "verdict ERROR" in text


def test_model_layout_with_counters_in_each_port(tmp_path):
    observed, expect, case = outputs()
    observed["counters"]["global"] = {"sram_corrected": 1}
    expect["ports"]["net0"] = {"return": [], "counters": expect["counters"].pop("net0")}
    expect["ports"]["gw0"]["counters"] = expect["counters"].pop("gw0")
    expect["global"] = {"counters": {"sram_corrected": 1}}
    expect["notes"] = ["layout written by model/run_model.py"]
    code, text = run(tmp_path, observed, expect, case)
    assert code == 0, text
    assert "counters: 3 compared, 1 not compared" in text
    expect["global"]["counters"]["sram_corrected"] = 0
    code, text = run(tmp_path, observed, expect, case)
    assert code == 1
    assert "counter global.sram_corrected" in text


def test_frame_expected_with_tx_er_must_show_it(tmp_path):
    observed, expect, case = outputs()
    expect["ports"]["gw0"]["ct"][1]["tx_er"] = True
    code, text = run(tmp_path, observed, expect, case)
    assert code == 1
    observed["ports"]["gw0"]["frames"][2] = seen(B[:60] + "ff" * 10, 1500.0, tx_er=True, error_at=30)
    code, text = run(tmp_path, observed, expect, case)
    assert code == 0, text
