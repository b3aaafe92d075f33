#!/usr/bin/env python3
"""Planted-fault runner for the design, constraints and flow."""
import argparse
import concurrent.futures
import fnmatch
import json
import os
import random
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutants", "table.tsv")
COLUMNS = ["id", "seed", "pool", "base", "redraws", "file", "occurrence", "operator",
           "original", "mutated", "check", "status"]
STATUSES = ["live", "gone", "no-build", "equivalent"]
PIN_DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"
CHECK_TIMEOUT = int(os.environ.get("MUTATE_TIMEOUT", "1800"))

# Pools
# A draw adds one row from each pool, in this order.
POOL_ORDER = ["top", "flow", "design"]
FLOW_SETTINGS = ["flow/rtl.f", "flow/synth.sh", "flow/pack.sh", "flow/pnr.sh", "flow/clocks.txt"]

# RTL that no unit testbench instantiates, so that only the top-level testbench runs it
TOP_ONLY = ["rtl/screen_top.v", "rtl/screen_core.v", "rtl/common/event_merge.v",
            "rtl/common/gtime_counter.v", "rtl/common/sync_fifo.v"]

# Smallest CI check for each file, first match wins
TOP_CHECK = "tb/run_case.sh tests/cases/in_order_datagrams.json"
FLOW_CHECK = "bash flow/selftest.sh"
CHECKS = [
    ("constraints/*", "make pins"),
    ("flow/rtl.f", "make lint"),
    ("flow/synth.sh", FLOW_CHECK),
    ("flow/pack.sh", FLOW_CHECK),
    ("flow/pnr.sh", FLOW_CHECK),
    ("flow/clocks.txt", "python3 tools/check_clocks.py"),
    ("rtl/sram/secded72.v", "make -C tests/unit/sram secded"),
    ("rtl/sram/*", "make -C tests/unit/sram subsystem"),
    ("rtl/egress/egress_merge.v", "make -C tests/unit/egress merge"),
    ("rtl/egress/*", "make -C tests/unit/egress release flush"),
    ("rtl/host/stats.v", "make -C tests/unit/host stats"),
    ("rtl/host/*", "make -C tests/unit/host host"),
    ("rtl/index/*", "make -C tests/unit/index sim"),
    ("rtl/walk/*", "make -C tests/unit/walk test"),
    ("rtl/track/source_budget.v", "make -C tests/unit/budget test"),
    ("rtl/track/*", "make -C tests/unit/track test"),
    ("rtl/common/*", "bash tests/unit/io/run.sh"),
    ("rtl/io/*", "bash tests/unit/io/run.sh"),
    ("rtl/mac/*", "bash tests/unit/io/run.sh"),
]

# Operators by file kind
VERILOG_OPERATORS = ["swap_eq_ne", "swap_lt_ge", "swap_and_or", "swap_add_sub",
                     "invert_condition", "step_constant"]
LPF_OPERATORS = ["move_site", "swap_io_type", "change_frequency"]
SCRIPT_OPERATORS = ["change_argument", "change_device", "drop_flag"]
CLOCK_TABLE_OPERATORS = ["change_target", "drop_entry"]

# Every entry of the source list is needed, so dropping one only stops the build
OPERATORS = {"verilog": VERILOG_OPERATORS, "lpf": LPF_OPERATORS, "script": SCRIPT_OPERATORS,
             "clock_table": CLOCK_TABLE_OPERATORS, "list": []}

# Tool flags that change what the flow checks or writes; verbosity flags are left out
DROP_FLAGS = ["--pack-only", "--detailed-timing-report", "-assert"]
DEVICE_SWAPS = {"--85k": "--45k", "CABGA381": "CABGA554"}

DECLARATION = re.compile(r"\s*(input|output|inout|wire|reg|integer|genvar|parameter|localparam|function)\b")


def file_kind(path):
    if path.endswith((".v", ".vh")):
        return "verilog"
    if path.endswith(".lpf"):
        return "lpf"
    if path.endswith(".sh"):
        return "script"
    if path == "flow/clocks.txt":
        return "clock_table"
    return "list"


def check_for(path):
    if path in TOP_ONLY:
        return TOP_CHECK
    for pattern, command in CHECKS:
        if fnmatch.fnmatch(path, pattern):
            return command
    return None


# Table file
def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t")


def unescape(text):
    return re.sub(r"\\(.)", lambda m: "\t" if m.group(1) == "t" else m.group(1), text)


def read_rows(path, columns, program):
    """Numbered rows of a tab-separated table with the given header; fails on a malformed line."""
    if not os.path.isfile(path):
        raise SystemExit("%s: no table at %s" % (program, path))
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != columns:
        raise SystemExit("%s: %s does not start with the header %s" % (program, path, "\t".join(columns)))
    rows = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise SystemExit("%s: %s line %d has %d fields, expected %d"
                             % (program, path, number, len(fields), len(columns)))
        row = dict(zip(columns, (unescape(f) for f in fields)))
        if row["original"] == row["mutated"]:
            raise SystemExit("%s: %s line %d changes nothing" % (program, path, number))
        rows.append((number, row))
    return rows


def read_table(path):
    rows = []
    for number, row in read_rows(path, COLUMNS, "mutate"):
        if row["status"] not in STATUSES:
            raise SystemExit("mutate: %s line %d has status %r, expected one of %s"
                             % (path, number, row["status"], ", ".join(STATUSES)))
        if not re.fullmatch(r"\d+/\d+", row["occurrence"]):
            raise SystemExit("mutate: %s line %d has occurrence %r, expected K/N"
                             % (path, number, row["occurrence"]))
        if row["operator"] not in OPERATORS[file_kind(row["file"])]:
            raise SystemExit("mutate: %s line %d names operator %r, which is not in the %s list"
                             % (path, number, row["operator"], file_kind(row["file"])))
        rows.append(row)
    identifiers = [r["id"] for r in rows]
    if len(set(identifiers)) != len(identifiers):
        raise SystemExit("mutate: %s repeats a row id" % path)
    return rows


def write_table(path, rows):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path + ".new", "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(escape(str(row[c])) for c in COLUMNS) + "\n")
    os.replace(path + ".new", path)


def file_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def locate(row, root):
    """Index of the row's line in its file under root, or the reason it is gone."""
    path = os.path.join(root, row["file"])
    if not os.path.isfile(path):
        return None, "%s is not in the repository" % row["file"]
    lines = file_lines(path)
    matches = [i for i, text in enumerate(lines) if text == row["original"]]
    wanted, count = (int(n) for n in row["occurrence"].split("/"))
    if not matches:
        return None, "%s no longer contains %r" % (row["file"], row["original"].strip())
    if len(matches) != count:
        return None, ("%s contains %r on %d lines, not on %d as when the row was drawn, "
                      "so its occurrence is ambiguous" % (row["file"], row["original"].strip(),
                                                          len(matches), count))
    return matches[wanted - 1], None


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


# Sites
# A site is (start, end, make), where make(rng) gives the replacement text. The
# sites of a line are found without the generator, so a draw is reproducible.
def fixed(text):
    return lambda rng: text


def sites_for(pattern, text, mask, make):
    found = []
    for match in re.finditer(pattern, text):
        if all(mask[j] for j in range(match.start(), match.end())):
            found.append((match.start(), match.end(), make(match)))
    return found


def stepped(match, group):
    value = int(match.group(group))
    prefix = match.group(0)[:match.start(group) - match.start()]
    if value == 0:
        return fixed(prefix + "1")
    return lambda rng: prefix + str(value + rng.choice([-1, 1]))


def verilog_sites(text, mask):
    sites = {}
    sites["swap_eq_ne"] = (sites_for(r"(?<![=!<>])==(?!=)", text, mask, lambda m: fixed("!="))
                           + sites_for(r"!=(?!=)", text, mask, lambda m: fixed("==")))
    sites["swap_lt_ge"] = (sites_for(r"(?<![<=])<(?![<=])", text, mask, lambda m: fixed(">="))
                           + sites_for(r"(?<![<>=!])>=(?!=)", text, mask, lambda m: fixed("<")))
    sites["swap_and_or"] = (sites_for(r"(?<!&)&(?!&)", text, mask, lambda m: fixed("|"))
                            + sites_for(r"(?<!\|)\|(?!\|)", text, mask, lambda m: fixed("&")))
    # an indexed part-select (+: or -:) is not an addition
    sites["swap_add_sub"] = (sites_for(r"(?<!\+)\+(?![+:])", text, mask, lambda m: fixed("-"))
                             + sites_for(r"(?<!-)-(?![->:])", text, mask, lambda m: fixed("+")))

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
                    inverted.append((open_at, j + 1, fixed("(!(%s))" % condition)))
                    break
    sites["invert_condition"] = inverted

    # step a decimal constant by one, never the width of a sized literal
    constants = sites_for(r"(?<![\w'.$])\d+(?![\w'.])", text, mask, lambda m: stepped(m, 0))
    constants += sites_for(r"'[sS]?[dD]\s*(\d+)(?![\w.])", text, mask, lambda m: stepped(m, 1))
    sites["step_constant"] = constants
    return sites


_bank_pins = None


def bank_pins():
    global _bank_pins
    if _bank_pins is None:
        if not os.path.isfile(PIN_DATABASE):
            raise SystemExit("mutate: no Trellis package database at %s" % PIN_DATABASE)
        database = json.load(open(PIN_DATABASE))
        metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
        _bank_pins = {}
        for pin, location in database["packages"][PACKAGE].items():
            _bank_pins[pin] = metadata[(location["row"], location["col"], location["pio"])]["bank"]
    return _bank_pins


def lpf_sites(text):
    sites = {}
    code = text.split("#", 1)[0]
    match = re.search(r'\bSITE\s+"(\w+)"', code)
    if match and match.group(1) in bank_pins():
        pins = bank_pins()
        bank = pins[match.group(1)]
        others = sorted(p for p, b in pins.items() if b == bank and p != match.group(1))
        if others:
            sites["move_site"] = [(match.start(1), match.end(1), lambda rng: rng.choice(others))]
    match = re.search(r"\bIO_TYPE=(LVCMOS25|LVCMOS33)\b", code)
    if match:
        other = "LVCMOS33" if match.group(1) == "LVCMOS25" else "LVCMOS25"
        sites["swap_io_type"] = [(match.start(1), match.end(1), fixed(other))]
    match = re.search(r"\bFREQUENCY\s+PORT\s+\"[^\"]+\"\s+(\d+(?:\.\d+)?)", code)
    if match:
        value = float(match.group(1))
        sites["change_frequency"] = [(match.start(1), match.end(1),
                                      lambda rng: "%.6f" % (value * rng.choice([0.9, 1.1])))]
    return sites


def script_sites(text):
    stripped = text.strip()
    # options inside messages are text, not tool settings
    if not stripped or stripped.startswith("#") or re.match(r"(echo|printf)\b", stripped):
        return {}
    sites = {}

    # numeric value of a long option, or of a single-dash option of two letters or more
    arguments = []
    pattern = r"(?<![\w$])(--[A-Za-z][\w-]*|-[A-Za-z][\w-]+)(?:=|\s+)(\d+(?:\.\d+)?)(?![\w.])"
    for match in re.finditer(pattern, text):
        if match.group(1) in ("-lt", "-gt", "-le", "-ge", "-eq", "-ne"):
            continue
        number = match.group(2)
        if "." in number:
            make = (lambda value: lambda rng: "%g" % (value * rng.choice([0.9, 1.1])))(float(number))
        elif int(number) > 0:
            make = (lambda value: lambda rng: str(value + rng.choice([-1, 1])))(int(number))
        else:
            make = fixed("1")
        arguments.append((match.start(2), match.end(2), make))
    sites["change_argument"] = arguments

    # device size and package
    sites["change_device"] = [(m.start(), m.end(), fixed(DEVICE_SWAPS[m.group(0)]))
                              for m in re.finditer(r"(?<![\w-])(--85k|CABGA381)(?![\w-])", text)]

    # a flag together with the blank before it
    flags = "|".join(re.escape(flag) for flag in DROP_FLAGS)
    sites["drop_flag"] = [(m.start(), m.end(), fixed(""))
                          for m in re.finditer(r"\s(%s)(?![\w-])" % flags, text)]
    return {k: v for k, v in sites.items() if v}


def clock_table_sites(text):
    match = re.match(r"(\s*\S+\s+\S+\s+)(\d+(?:\.\d+)?)\b", text)
    if not match or text.lstrip().startswith("#"):
        return {}
    value = float(match.group(2))
    return {
        "change_target": [(match.start(2), match.end(2),
                           lambda rng: "%g" % (value * rng.choice([0.9, 1.1])))],
        "drop_entry": [(0, 0, fixed("# "))],
    }


def line_sites(path, lines, index, cache):
    kind = file_kind(path)
    text = lines[index]
    if kind == "verilog":
        if path not in cache:
            cache[path] = verilog_masks(lines)
        sites = verilog_sites(text, cache[path][index])
    elif kind == "lpf":
        sites = lpf_sites(text)
    elif kind == "script":
        sites = script_sites(text)
    elif kind == "clock_table":
        sites = clock_table_sites(text)
    else:
        sites = {}
    unknown = set(sites) - set(OPERATORS[kind])
    if unknown:
        raise SystemExit("mutate: operators %s are not in the %s list" % (", ".join(sorted(unknown)), kind))
    return {k: v for k, v in sites.items() if v}


# Draw
def git(*arguments):
    result = subprocess.run(["git", "-C", ROOT] + list(arguments), capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit("mutate: git %s failed: %s" % (" ".join(arguments), result.stderr.strip()))
    return result.stdout


def repository_files(with_untracked=False):
    arguments = ["ls-files", "-z", "--cached"]
    if with_untracked:
        arguments += ["--others", "--exclude-standard"]
    return sorted({p for p in git(*arguments).split("\0") if p})


def pool_files(name, base):
    tracked = [p for p in git("ls-tree", "-r", "-z", "--name-only", base).split("\0") if p]
    design = [p for p in tracked if p.startswith("rtl/")]
    constraints = [p for p in tracked if p.startswith("constraints/")]
    for path in TOP_ONLY + FLOW_SETTINGS:
        if path not in tracked:
            raise SystemExit("mutate: pool file %s is not in the repository" % path)
    if name == "top":
        return list(TOP_ONLY)
    if name == "flow":
        return list(FLOW_SETTINGS)
    return design + constraints + FLOW_SETTINGS


def draw_row(number, pool, rows, base, check_override):
    seed = number
    rng = random.Random(seed)
    files = pool_files(pool, base)
    missing = [p for p in files if not check_for(p)]
    if missing:
        raise SystemExit("mutate: no check is known for %s" % ", ".join(missing))
    contents = {p: git("show", "%s:%s" % (base, p)).split("\n") for p in files}
    lines = [(p, i) for p in files for i in range(len(contents[p]))]
    taken = {(r["file"], r["original"]) for r in rows}
    print("draw: M%d from the %s pool, seed %d, %d files, %d lines"
          % (number, pool, seed, len(files), len(lines)), flush=True)

    # draw lines until one has an operator and is not in the table yet
    masks = {}
    redraws = 0
    while True:
        path, index = rng.choice(lines)
        text = contents[path][index]
        sites = line_sites(path, contents[path], index, masks)
        if sites and (path, text) not in taken:
            break
        redraws += 1
        if redraws > 100 * len(lines):
            raise SystemExit("mutate: no line of the %s pool takes an operator" % pool)

    # pick the operator from the fixed list, then the site
    operator = rng.choice(sorted(sites))
    start, end, make = rng.choice(sites[operator])
    mutated = text[:start] + make(rng) + text[end:]
    matches = [i for i, other in enumerate(contents[path]) if other == text]
    row = {"id": "M%d" % number, "seed": seed, "pool": pool, "base": base, "redraws": redraws,
           "file": path, "occurrence": "%d/%d" % (matches.index(index) + 1, len(matches)),
           "operator": operator, "original": text, "mutated": mutated,
           "check": check_override or check_for(path), "status": "live"}
    print("  M%d %s line %d (%s), %s, after %d redraws"
          % (number, path, index + 1, row["occurrence"], operator, redraws))
    print("    - %s" % text.strip())
    print("    + %s" % mutated.strip())
    print("    check: %s" % row["check"], flush=True)
    return row


def command_draw(args):
    rows = read_table(args.table)

    # draw from the committed files, so that the draw can be repeated from the base commit
    base = git("rev-parse", "--short", args.base).strip()
    changed = git("status", "--porcelain", "--", "rtl", "constraints", *FLOW_SETTINGS).strip()
    if changed:
        print("draw: uncommitted changes in the pool are ignored, the draw reads commit %s:\n%s"
              % (base, changed), flush=True)

    overrides = {}
    for entry in args.check or []:
        identifier, _, command = entry.partition("=")
        if not re.fullmatch(r"M\d+", identifier) or not command.strip():
            raise SystemExit("mutate: --check takes ID=COMMAND, not %r" % entry)
        overrides[identifier] = command.strip()

    number = max([int(r["id"][1:]) for r in rows] + [0]) + 1
    new_rows = []
    for pool in args.pools:
        identifier = "M%d" % number
        row = draw_row(number, pool, rows + new_rows, base, overrides.pop(identifier, None))
        new_rows.append(row)
        number += 1
    if overrides:
        raise SystemExit("mutate: --check names rows that this draw does not add: %s" % ", ".join(overrides))
    if args.preview:
        print("draw: preview only, %s not written" % os.path.relpath(args.table, ROOT))
        return
    write_table(args.table, rows + new_rows)
    print("draw: %d rows added to %s" % (len(new_rows), os.path.relpath(args.table, ROOT)))


# Apply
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


class LineGone(Exception):
    pass


def apply_row(row, target, with_untracked):
    target = copy_repository(target, with_untracked)
    with open(os.path.join(target, ".mutant"), "w") as handle:
        handle.write((row["id"] if row else "baseline") + "\n")
    if not row:
        return target, None
    index, reason = locate(row, target)
    if index is None:
        raise LineGone(reason)
    path = os.path.join(target, row["file"])
    lines = file_lines(path)
    lines[index] = row["mutated"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return target, index


def command_apply(args):
    row = find_row(read_table(args.table), args.id)
    try:
        target, index = apply_row(row, args.dir, args.with_untracked)
    except LineGone as error:
        raise SystemExit("mutate: %s is gone: %s" % (row["id"], error))
    print("apply: %s applied in %s (%s line %d, %s)"
          % (row["id"], target, row["file"], index + 1, row["operator"]))


# Run
def design_lint(target):
    """Verilator lint of the whole design with its default warnings, which the
    top-level and unit testbench builds treat as errors."""
    sources = []
    includes = []
    for line in file_lines(os.path.join(target, "flow", "rtl.f")):
        line = line.split("#", 1)[0].strip()
        if line.startswith("+incdir+"):
            includes.append("-I" + line[len("+incdir+"):])
        elif line:
            sources.append(line)
    return ["verilator", "--lint-only", "--timing", "--timescale", "1ps/1ps", "-Wno-MULTIDRIVEN",
            "--top-module", "screen_top"] + includes + sources + ["tb/sim/ecp5_prims.v"]


def builds(row, target):
    path = os.path.join(target, row["file"])
    kind = file_kind(row["file"])
    if kind == "verilog":
        # a fault that Verilator refuses to compile is not counted as caught
        # include the design's own include folders, which a file may rely on
        includes = ["-I%s" % os.path.dirname(path)] + [
            "-I%s" % os.path.join(target, line.strip()[len("+incdir+"):])
            for line in file_lines(os.path.join(target, "flow", "rtl.f"))
            if line.strip().startswith("+incdir+")]
        commands = [["yosys", "-q", "-p", "read_verilog %s %s" % (" ".join(includes), path)],
                    design_lint(target)]
    elif kind == "script":
        commands = [["bash", "-n", path]]
    else:
        return True, ""
    for command in commands:
        try:
            result = subprocess.run(command, cwd=target, capture_output=True, text=True, timeout=300)
        except FileNotFoundError:
            return False, "%s is not installed" % command[0]
        if result.returncode != 0:
            return False, (result.stdout + result.stderr).strip()
    return True, ""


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
    target, _ = apply_row(None, os.path.join(work, name), with_untracked)
    code, seconds = run_check(command, target, os.path.join(work, name + ".log"))
    return command, code, seconds, os.path.join(work, name + ".log")


def mutant(row, work, with_untracked):
    log_path = os.path.join(work, row["id"] + ".log")
    try:
        target, index = apply_row(row, os.path.join(work, row["id"]), with_untracked)
    except LineGone as error:
        return row, "gone", str(error), 0.0, None
    ok, message = builds(row, target)
    if not ok:
        with open(log_path, "w") as log:
            log.write(message + "\n")
        first = [line for line in message.splitlines() if line.startswith(("%", "ERROR"))]
        return row, "no-build", "%s, %s" % ((first or message.splitlines() or [""])[0], log_path), 0.0, index
    code, seconds = run_check(row["check"], target, log_path)
    if code is None:
        return row, "timeout", log_path, seconds, index
    if code == 0:
        return row, "missed", log_path, seconds, index
    return row, "caught", "exit %d, %s" % (code, log_path), seconds, index


def command_run(args):
    rows = read_table(args.table)
    table_name = os.path.relpath(args.table, ROOT)
    live = [r for r in rows if r["status"] == "live"]
    print("run: %d rows in %s, %d live" % (len(rows), table_name, len(live)), flush=True)
    if args.only:
        unknown = sorted(set(args.only) - {r["id"] for r in rows})
        if unknown:
            raise SystemExit("mutate: no row %s in the table" % ", ".join(unknown))
        live = [r for r in live if r["id"] in args.only]
    for row in rows:
        if row["status"] != "live":
            print("  %-4s %s, %s: %s, not run" % (row["id"], row["file"], row["operator"], row["status"]))
    problems = []
    left = []

    # find each live row's line by its text; a row whose line is gone leaves the active set
    for row in live:
        index, reason = locate(row, ROOT)
        if index is None:
            print("  %-4s GONE     %s" % (row["id"], reason), flush=True)
            row["status"] = "gone"
            left.append(row)
            problems.append("%s is gone: %s" % (row["id"], reason))
    live = [r for r in live if r["status"] == "live"]
    if not args.only:
        if len(live) < 3:
            problems.append("fewer than three live rows")
        if not any(file_kind(r["file"]) != "verilog" for r in live):
            problems.append("no live row in constraints or flow settings")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # run every check on the unchanged copy first, and the lint that decides whether a Verilog fault builds
    checks = sorted({r["check"] for r in live})
    lint = shlex.join(design_lint(ROOT))
    if any(file_kind(r["file"]) == "verilog" for r in live):
        checks.append(lint)
    print("run: %d checks on the unchanged copy" % len(checks), flush=True)
    broken = set()
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for command, code, seconds, log in pool.map(lambda n: baseline(n + 1, checks[n], work, args.with_untracked),
                                                         range(len(checks))):
            state = "passes" if code == 0 else "times out" if code is None else "fails (exit %d)" % code
            name = "Verilator lint of the design" if command == lint else command
            print("  baseline %s: %s in %.0f s" % (name, state, seconds), flush=True)
            if code != 0:
                broken.add(command)
                problems.append("check '%s' does not pass without a fault, see %s" % (name, log))

    # run each live row and expect its check to fail
    print("run: %d mutants" % len(live), flush=True)
    def runnable(row):
        return row["check"] not in broken and (lint not in broken or file_kind(row["file"]) != "verilog")
    todo = [r for r in live if runnable(r)]
    for row in live:
        if not runnable(row):
            print("  %-4s not run, its check or the design lint is broken" % row["id"], flush=True)
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = [pool.submit(mutant, r, work, args.with_untracked) for r in todo]
        for future in concurrent.futures.as_completed(futures):
            row, result, detail, seconds, index = future.result()
            where = "%s:%d" % (row["file"], index + 1) if index is not None else row["file"]
            print("  %-4s %-8s %s %s (%.0f s) %s" % (row["id"], result, where, row["operator"],
                                                    seconds, detail), flush=True)
            if result == "missed":
                problems.append("%s missed: '%s' passed with the fault in place" % (row["id"], row["check"]))
            elif result in ("gone", "no-build"):
                row["status"] = result
                left.append(row)
                problems.append("%s is %s: %s" % (row["id"], result, detail))
            elif result == "timeout":
                problems.append("%s: check timed out after %d s, not counted as caught"
                                % (row["id"], CHECK_TIMEOUT))

    # record the rows that left the active set
    if left:
        write_table(args.table, rows)
        print("run: %s now marks %s; commit the table, and draw again if a pool has lost its row"
              % (table_name, ", ".join("%s %s" % (r["id"], r["status"]) for r in left)))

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

    draw = commands.add_parser("draw", help="draw one row from each pool and add them to the table")
    draw.add_argument("--pools", nargs="+", choices=POOL_ORDER, default=POOL_ORDER,
                      help="pools to draw from, in order (default: %s)" % " ".join(POOL_ORDER))
    draw.add_argument("--check", action="append", metavar="ID=COMMAND",
                      help="check of one new row, where the file's own check cannot reach its line")
    draw.add_argument("--base", default="HEAD", help="commit whose files form the pools (default HEAD)")
    draw.add_argument("--preview", action="store_true", help="print the rows without writing the table")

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
