#!/usr/bin/env python3
# Reference model command line

import json
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from screen_model import CaseError, Refused, ScreenModel  # noqa: E402


def expect_text(expect):
    """The expectation as JSON with one frame per line."""
    lines = ["{", f' "name": {json.dumps(expect["name"])},', ' "ports": {']
    names = list(expect["ports"])
    for n, name in enumerate(names):
        block = expect["ports"][name]
        lines.append(f"  {json.dumps(name)}: {{")
        for path in [key for key in block if key != "counters"]:
            lines.append(f"   {json.dumps(path)}: [")
            items = block[path]
            for i, item in enumerate(items):
                lines.append("    " + json.dumps(item) + ("," if i + 1 < len(items) else ""))
            lines.append("   ],")
        lines.append(f'   "counters": {json.dumps(block["counters"])}')
        lines.append("  }" + ("," if n + 1 < len(names) else ""))
    lines.append(" },")
    lines.append(f' "global": {json.dumps(expect["global"])},')
    lines.append(f' "index_curve": {json.dumps(expect["index_curve"])},')
    lines.append(f' "reset_reads": {json.dumps(expect["reset_reads"])},')
    lines.append(f' "counter_reads": {json.dumps(expect["counter_reads"])},')
    lines.append(f' "register_reads": {json.dumps(expect["register_reads"])},')
    lines.append(f' "int_samples": {json.dumps(expect["int_samples"])},')
    lines.append(f' "delete_flushes": {json.dumps(expect["delete_flushes"])},')
    lines.append(f' "notes": {json.dumps(expect["notes"], indent=2)}')
    lines.append("}")
    text = "\n".join(lines) + "\n"
    assert json.loads(text) == expect
    return text


def main(argv):
    if len(argv) != 3:
        print("usage: run_model.py CASE.json OUT.json", file=sys.stderr)
        return 1
    case_path, out_path = argv[1], argv[2]
    try:
        with open(case_path) as handle:
            case = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"model: cannot read {case_path}: {error}", file=sys.stderr)
        return 1

    name = case.get("name", os.path.basename(case_path))
    frames = sum(len(p.get("frames", [])) for p in case.get("ports", {}).values())
    print(f"model: {name}: {frames} input frames, {len(case.get('events', []))} events", flush=True)

    started = time.perf_counter()
    try:
        expect = ScreenModel(case).run()
    except Refused as reason:
        print(f"model: {name}: refused: {reason}", file=sys.stderr)
        return 2
    except CaseError as error:
        print(f"model: {name}: bad case: {error}", file=sys.stderr)
        return 1
    elapsed = time.perf_counter() - started

    with open(out_path, "w") as handle:
        handle.write(expect_text(expect))

    for port in ("gw0", "gw1", "gw2", "gw3"):
        paths = expect["ports"][port]
        sizes = ", ".join(f"{path} {len(paths[path])}" for path in ("ct", "pass", "released"))
        print(f"model: {name}: {port}: {sizes}")
    returned = sum(len(expect["ports"][f"net{p}"]["return"]) for p in range(4))
    optional = sum(1 for block in expect["ports"].values()
                   for path, items in block.items() if path != "counters"
                   for item in items if item["optional"])
    nulls = sum(1 for block in list(expect["ports"].values()) + [expect["global"]]
                for value in block["counters"].values() if value is None)
    print(f"model: {name}: return frames {returned}, optional frames {optional}, "
          f"counters not compared {nulls}")
    for text in expect["notes"]:
        print(f"model: {name}: note: {text}")
    print(f"model: {name}: wrote {out_path} in {elapsed:.2f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
