#!/usr/bin/env python3
"""Planted-fault runner for the design, constraints and flow."""
import argparse
import concurrent.futures
import json
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutants", "table.tsv")
COLUMNS = ["id", "seed", "file", "line", "operator", "original", "mutated", "check", "status"]
PIN_DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"
CHECK_TIMEOUT = int(os.environ.get("MUTATE_TIMEOUT", "1800"))

# Check that must catch a fault in each file
CHECKS = {
    "constraints/screen.lpf": "make pins",
    "rtl/sram/secded72.v": "make -C tests/unit/sram secded",
    "rtl/common/crc32.v": "bash tests/unit/io/run.sh",
    "rtl/common/xfifo.v": "bash tests/unit/io/run.sh",
    "rtl/walk/token_bucket.v": "make -C tests/unit/walk test",
}

VERILOG_OPERATORS = ["swap_eq_ne", "swap_lt_ge", "swap_and_or", "swap_add_sub",
                     "invert_condition", "step_constant"]
LPF_OPERATORS = ["move_site", "swap_io_type", "change_frequency"]
FLOW_OPERATORS = ["change_argument"]

DECLARATION = re.compile(r"\s*(input|output|inout|wire|reg|integer|genvar|parameter|localparam|function)\b")


def file_kind(path):
    if path.endswith((".v", ".vh")):
        return "verilog"
    if path.endswith(".lpf"):
        return "lpf"
    return "flow"


# Table file
def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t")


def unescape(text):
    return re.sub(r"\\(.)", lambda m: "\t" if m.group(1) == "t" else m.group(1), text)


def read_table(path):
    if not os.path.isfile(path):
        return []
    rows = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise SystemExit("mutate: %s does not start with the header %s" % (path, "\t".join(COLUMNS)))
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise SystemExit("mutate: %s line %d has %d fields, expected %d"
                             % (path, number, len(fields), len(COLUMNS)))
        row = dict(zip(COLUMNS, (unescape(f) for f in fields)))
        row["line"] = int(row["line"])
        rows.append(row)
    return rows


def append_row(path, row):
    new_file = not os.path.isfile(path)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "a") as handle:
        if new_file:
            handle.write("\t".join(COLUMNS) + "\n")
        handle.write("\t".join(escape(str(row[c])) for c in COLUMNS) + "\n")


# Verilog code mask
def verilog_masks(lines):
    """Per line, one flag per character that is code."""
    masks = []
    in_block = False
    for text in lines:
        mask = [False] * len(text)
        stripped = text.lstrip()
        # skip preprocessor lines and system tasks
        if stripped.startswith("`") or "$" in text:
            masks.append(mask)
            in_block = in_block and "*/" not in text
            continue
        i = 0
        in_string = False
        while i < len(text):
            if in_block:
                if text.startswith("*/", i):
                    in_block = False
                    i += 2
                    continue
                i += 1
                continue
            if in_string:
                if text[i] == "\\":
                    i += 2
                    continue
                if text[i] == '"':
                    in_string = False
                i += 1
                continue
            if text.startswith("//", i):
                break
            if text.startswith("/*", i):
                in_block = True
                i += 2
                continue
            if text[i] == '"':
                in_string = True
                i += 1
                continue
            mask[i] = True
            i += 1
        # leave declared ranges alone
        if DECLARATION.match(text):
            for match in re.finditer(r"\[[^\]]*\]", text):
                for j in range(match.start(), match.end()):
                    mask[j] = False
        masks.append(mask)
    return masks


def sites_for(pattern, text, mask, replacement):
    found = []
    for match in re.finditer(pattern, text):
        if all(mask[j] for j in range(match.start(), match.end())):
            found.append((match.start(), match.end(), replacement(match)))
    return found


def verilog_sites(text, mask, rng_sign):
    sites = {}
    sites["swap_eq_ne"] = (sites_for(r"(?<![=!<>])==(?!=)", text, mask, lambda m: "!=")
                           + sites_for(r"!=(?!=)", text, mask, lambda m: "=="))
    sites["swap_lt_ge"] = (sites_for(r"(?<![<=])<(?![<=])", text, mask, lambda m: ">=")
                           + sites_for(r"(?<![<>=!])>=(?!=)", text, mask, lambda m: "<"))
    sites["swap_and_or"] = (sites_for(r"(?<!&)&(?!&)", text, mask, lambda m: "|")
                            + sites_for(r"(?<!\|)\|(?!\|)", text, mask, lambda m: "&"))
    sites["swap_add_sub"] = (sites_for(r"(?<!\+)\+(?!\+)", text, mask, lambda m: "-")
                             + sites_for(r"(?<!-)-(?![->])", text, mask, lambda m: "+"))

    # invert an if condition that closes on the same line
    inverted = []
    for match in re.finditer(r"\bif\s*\(", text):
        open_at = match.end() - 1
        if not mask[match.start()]:
            continue
        depth = 0
        for j in range(open_at, len(text)):
            if not mask[j]:
                break
            if text[j] == "(":
                depth += 1
            elif text[j] == ")":
                depth -= 1
                if depth == 0:
                    condition = text[open_at + 1:j]
                    inverted.append((open_at, j + 1, "(!(%s))" % condition))
                    break
    sites["invert_condition"] = inverted

    # step a decimal constant by one, never the width of a sized literal
    def stepped(match, group):
        value = int(match.group(group))
        delta = rng_sign() if value > 0 else 1
        return match.group(0)[:match.start(group) - match.start()] + str(value + delta)
    constants = sites_for(r"(?<![\w'.$])\d+(?![\w'.])", text, mask, lambda m: stepped(m, 0))
    constants += sites_for(r"'[sS]?[dD]\s*(\d+)(?![\w.])", text, mask, lambda m: stepped(m, 1))
    sites["step_constant"] = constants
    return sites


# LPF and flow sites
def bank_pins():
    database = json.load(open(PIN_DATABASE))
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for pin, location in database["packages"][PACKAGE].items():
        pins[pin] = metadata[(location["row"], location["col"], location["pio"])]["bank"]
    return pins


def lpf_sites(text, rng, pins):
    sites = {}
    code = text.split("#", 1)[0]
    match = re.search(r'\bSITE\s+"(\w+)"', code)
    if match and match.group(1) in pins:
        bank = pins[match.group(1)]
        others = sorted(p for p, b in pins.items() if b == bank and p != match.group(1))
        if others:
            target = rng.choice(others)
            sites["move_site"] = [(match.start(1), match.end(1), target)]
    match = re.search(r"\bIO_TYPE=(LVCMOS25|LVCMOS33)\b", code)
    if match:
        other = "LVCMOS33" if match.group(1) == "LVCMOS25" else "LVCMOS25"
        sites["swap_io_type"] = [(match.start(1), match.end(1), other)]
    match = re.search(r"\bFREQUENCY\s+PORT\s+\"[^\"]+\"\s+(\d+(?:\.\d+)?)", code)
    if match:
        value = float(match.group(1)) * rng.choice([0.9, 1.1])
        sites["change_frequency"] = [(match.start(1), match.end(1), "%.6f" % value)]
    return {k: v for k, v in sites.items() if v}


def flow_sites(text, rng):
    if text.lstrip().startswith("#"):
        return {}
    found = []
    # match long options, or single-dash tool options of two letters or more
    pattern = r"(?<![\w$])(--[A-Za-z][\w-]*|-[A-Za-z][\w-]+)(?:=|\s+)(\d+(?:\.\d+)?)(?![\w.])"
    for match in re.finditer(pattern, text):
        if match.group(1) in ("-lt", "-gt", "-le", "-ge", "-eq", "-ne"):
            continue
        number = match.group(2)
        if "." in number:
            value = "%g" % (float(number) * rng.choice([0.9, 1.1]))
        else:
            value = str(int(number) + (rng.choice([-1, 1]) if int(number) > 0 else 1))
        found.append((match.start(2), match.end(2), value))
    return {"change_argument": found} if found else {}


# Draw
def candidate_lines(path, rng):
    with open(os.path.join(ROOT, path)) as handle:
        lines = handle.read().splitlines()
    kind = file_kind(path)
    result = []
    if kind == "verilog":
        masks = verilog_masks(lines)
        for number, (text, mask) in enumerate(zip(lines, masks), 1):
            sites = verilog_sites(text, mask, lambda: rng.choice([-1, 1]))
            sites = {k: v for k, v in sites.items() if v}
            if sites:
                result.append((number, text, sites))
    elif kind == "lpf":
        pins = bank_pins()
        for number, text in enumerate(lines, 1):
            sites = lpf_sites(text, rng, pins)
            if sites:
                result.append((number, text, sites))
    else:
        for number, text in enumerate(lines, 1):
            sites = flow_sites(text, rng)
            if sites:
                result.append((number, text, sites))
    return result


def command_draw(args):
    rows = read_table(args.table)
    number = max([int(r["id"][1:]) for r in rows] + [0]) + 1
    seed = args.seed if args.seed is not None else number
    rng = random.Random(seed)
    print("draw: row M%d, seed %d, pool of %d files" % (number, seed, len(args.pool)))

    # collect every line with an applicable operator
    taken = {(r["file"], r["line"]) for r in rows}
    candidates = []
    for path in args.pool:
        if not os.path.isfile(os.path.join(ROOT, path)):
            raise SystemExit("mutate: pool file %s does not exist" % path)
        lines = [(path, n, t, s) for n, t, s in candidate_lines(path, rng) if (path, n) not in taken]
        print("  %s: %d lines with an operator" % (path, len(lines)))
        candidates += lines
    if not candidates:
        raise SystemExit("mutate: no line in the pool has an applicable operator")

    # pick the line, then its operator from the fixed list, then the site
    path, line, text, sites = rng.choice(candidates)
    operator = rng.choice(sorted(sites))
    start, end, replacement = rng.choice(sites[operator])
    mutated = text[:start] + replacement + text[end:]
    check = args.check or CHECKS.get(path)
    if not check:
        raise SystemExit("mutate: no check is known for %s; give one with --check" % path)
    row = {"id": "M%d" % number, "seed": seed, "file": path, "line": line, "operator": operator,
           "original": text, "mutated": mutated, "check": check, "status": "live"}
    append_row(args.table, row)
    print("  M%d %s:%d %s" % (number, path, line, operator))
    print("    - %s" % text.strip())
    print("    + %s" % mutated.strip())
    print("    check: %s" % check)


# Apply
def repository_files(with_untracked):
    command = ["git", "-C", ROOT, "ls-files", "-z", "--cached"]
    if with_untracked:
        command += ["--others", "--exclude-standard"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit("mutate: git ls-files failed: %s" % result.stderr.strip())
    return sorted({p for p in result.stdout.split("\0") if p})


def copy_repository(target, with_untracked):
    target = os.path.abspath(target)
    if os.path.realpath(ROOT).startswith(os.path.realpath(target) + os.sep) or \
            os.path.realpath(target) == os.path.realpath(ROOT):
        raise SystemExit("mutate: %s would overwrite the repository" % target)
    if os.path.exists(target):
        if os.listdir(target) and not os.path.isfile(os.path.join(target, ".mutant")):
            raise SystemExit("mutate: %s is not empty and is not a mutant copy" % target)
        shutil.rmtree(target)
    os.makedirs(target)
    for path in repository_files(with_untracked):
        source = os.path.join(ROOT, path)
        if not os.path.lexists(source):
            continue
        destination = os.path.join(target, path)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        shutil.copy2(source, destination, follow_symlinks=False)
    return target


def find_row(rows, identifier):
    for row in rows:
        if row["id"] == identifier:
            return row
    raise SystemExit("mutate: no row %s in the table" % identifier)


def apply_row(row, target, with_untracked):
    target = copy_repository(target, with_untracked)
    with open(os.path.join(target, ".mutant"), "w") as handle:
        handle.write((row["id"] if row else "baseline") + "\n")
    if not row:
        return target
    path = os.path.join(target, row["file"])
    if not os.path.isfile(path):
        raise LineGone("%s: %s is not in the repository" % (row["id"], row["file"]))
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = row["line"] - 1
    if index >= len(lines) or lines[index] != row["original"]:
        raise LineGone("%s: line %d of %s no longer reads %r"
                       % (row["id"], row["line"], row["file"], row["original"].strip()))
    lines[index] = row["mutated"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return target


class LineGone(Exception):
    pass


def command_apply(args):
    row = find_row(read_table(args.table), args.id)
    try:
        target = apply_row(row, args.dir, args.with_untracked)
    except LineGone as error:
        raise SystemExit("mutate: " + str(error))
    print("apply: %s applied in %s (%s:%d, %s)" % (row["id"], target, row["file"], row["line"], row["operator"]))


# Run
def builds(row, target):
    path = os.path.join(target, row["file"])
    kind = file_kind(row["file"])
    if kind == "verilog":
        command = ["yosys", "-q", "-p", "read_verilog -I%s %s" % (os.path.dirname(path), path)]
    elif path.endswith(".sh"):
        command = ["bash", "-n", path]
    elif path.endswith(".py"):
        command = [sys.executable, "-m", "py_compile", path]
    else:
        return True, ""
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    except FileNotFoundError:
        return False, "%s is not installed" % command[0]
    return result.returncode == 0, (result.stdout + result.stderr).strip()


def run_check(command, target, log_path):
    start = time.time()
    with open(log_path, "w") as log:
        log.write("$ %s\n" % command)
        log.flush()
        process = subprocess.Popen(command, shell=True, cwd=target, stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=CHECK_TIMEOUT)
        except subprocess.TimeoutExpired:
            # stop the whole process group of this check, simulators included
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    return code, time.time() - start


def baseline(number, command, work, with_untracked):
    name = "baseline%d" % number
    target = apply_row(None, os.path.join(work, name), with_untracked)
    code, seconds = run_check(command, target, os.path.join(work, name + ".log"))
    return command, code, seconds, os.path.join(work, name + ".log")


def mutant(row, work, with_untracked):
    log_path = os.path.join(work, row["id"] + ".log")
    try:
        target = apply_row(row, os.path.join(work, row["id"]), with_untracked)
    except LineGone as error:
        return row, "gone", str(error), 0.0
    ok, message = builds(row, target)
    if not ok:
        return row, "no-build", message.splitlines()[-1] if message else "", 0.0
    code, seconds = run_check(row["check"], target, log_path)
    if code is None:
        return row, "timeout", log_path, seconds
    if code == 0:
        return row, "missed", log_path, seconds
    return row, "caught", "exit %d, %s" % (code, log_path), seconds


def command_run(args):
    rows = read_table(args.table)
    live = [r for r in rows if r["status"] == "live"]
    print("run: %d rows in %s, %d live" % (len(rows), os.path.relpath(args.table, ROOT), len(live)))
    problems = []
    if args.only:
        live = [r for r in live if r["id"] in args.only]
    else:
        if len(live) < 3:
            problems.append("fewer than three live rows")
        if not any(file_kind(r["file"]) != "verilog" for r in live):
            problems.append("no live row in constraints or flow settings")
    for row in rows:
        if row["status"] != "live":
            print("  %-4s %s:%d %s: %s, not run" % (row["id"], row["file"], row["line"],
                                                   row["operator"], row["status"]))
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # run every check on the unchanged copy first
    checks = sorted({r["check"] for r in live})
    print("run: %d checks on the unchanged copy" % len(checks), flush=True)
    broken = set()
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for command, code, seconds, log in pool.map(lambda n: baseline(n + 1, checks[n], work, args.with_untracked),
                                                         range(len(checks))):
            state = "passes" if code == 0 else "times out" if code is None else "fails (exit %d)" % code
            print("  baseline %s: %s in %.0f s" % (command, state, seconds), flush=True)
            if code != 0:
                broken.add(command)
                problems.append("check '%s' does not pass without a fault, see %s" % (command, log))

    # run each live row and expect its check to fail
    print("run: %d mutants" % len(live), flush=True)
    todo = [r for r in live if r["check"] not in broken]
    for row in live:
        if row["check"] in broken:
            print("  %-4s not run, its check is broken" % row["id"], flush=True)
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = [pool.submit(mutant, r, work, args.with_untracked) for r in todo]
        for future in concurrent.futures.as_completed(futures):
            row, result, detail, seconds = future.result()
            print("  %-4s %-8s %s:%d %s (%.0f s) %s" % (row["id"], result, row["file"], row["line"],
                                                       row["operator"], seconds, detail), flush=True)
            if result == "missed":
                problems.append("%s missed: '%s' passed with the fault in place" % (row["id"], row["check"]))
            elif result == "gone":
                problems.append("%s: its line is gone; remove the row and draw another" % row["id"])
            elif result == "no-build":
                problems.append("%s does not build; remove the row and draw another" % row["id"])
            elif result == "timeout":
                problems.append("%s: check timed out after %d s, not counted as caught"
                                % (row["id"], CHECK_TIMEOUT))

    if problems:
        for problem in problems:
            print("run: FAIL " + problem)
        print("run: FAILED")
        sys.exit(1)
    print("run: passed, every live mutant caught")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default=TABLE)
    commands = parser.add_subparsers(dest="command", required=True)

    draw = commands.add_parser("draw", help="draw one row and append it to the table")
    draw.add_argument("--pool", nargs="+", required=True, help="files, relative to the repository")
    draw.add_argument("--seed", type=int, help="default: the new row number")
    draw.add_argument("--check", help="check command, when the file has no known check")

    apply = commands.add_parser("apply", help="copy the repository into DIR with one fault")
    apply.add_argument("id")
    apply.add_argument("dir")
    apply.add_argument("--with-untracked", action="store_true",
                       help="also copy files that git does not ignore but does not track yet")

    run = commands.add_parser("run", help="apply and check every live row")
    run.add_argument("--work", default=os.path.join(ROOT, "build", "mutants"))
    run.add_argument("--jobs", type=int, default=1)
    run.add_argument("--only", nargs="+", help="run these rows alone")
    run.add_argument("--with-untracked", action="store_true",
                     help="also copy files that git does not ignore but does not track yet")

    args = parser.parse_args()
    args.table = os.path.abspath(args.table)
    {"draw": command_draw, "apply": command_apply, "run": command_run}[args.command](args)


if __name__ == "__main__":
    main()
