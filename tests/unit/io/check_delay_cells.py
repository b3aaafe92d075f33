#!/usr/bin/env python3
"""Receive delay and capture cells in a routed RGMII test design."""
import argparse
import json
import os
import re
import sys

DEFAULT_DB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"


def fail(errors, message):
    errors.append(message)
    print("  FAIL " + message)


def read_sites(path):
    sites = {}
    for line in open(path):
        match = re.match(r'\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;', line)
        if match:
            sites[match.group(1)] = match.group(2)
    return sites


def read_delay_words(path):
    # DEL_VALUE words per (tile row, tile column, IOLOGIC letter)
    words = {}
    row = col = None
    for line in open(path):
        match = re.match(r"\.tile (?:\w+_)?R(\d+)C(\d+):", line)
        if line.startswith(".tile"):
            row, col = (int(match.group(1)), int(match.group(2))) if match else (None, None)
            continue
        match = re.match(r"word: IOLOGIC([A-D])\.DELAY\.DEL_VALUE ([01]+)", line)
        if match and row is not None:
            words[(row, col, match.group(1))] = int(match.group(2), 2)
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True, help="routed design from nextpnr --write")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--config", help="nextpnr --textcfg output")
    parser.add_argument("--taps", type=int, required=True, help="expected DEL_VALUE of every delay")
    parser.add_argument("--port", action="append", required=True, metavar="CLOCK:INPUT,INPUT",
                        help="a receive clock port and the inputs it captures")
    parser.add_argument("--db", default=DEFAULT_DB)
    args = parser.parse_args()

    for path in [args.json, args.lpf, args.db] + ([args.config] if args.config else []):
        if not os.path.isfile(path):
            raise SystemExit("check_delay_cells: missing input %s" % path)
    database = json.load(open(args.db))
    functions = {(m["row"], m["col"], m["pio"]): m.get("function", "") for m in database["pio_metadata"]}
    package = database["packages"][PACKAGE]
    sites = read_sites(args.lpf)
    modules = json.load(open(args.json))["modules"]
    if len(modules) != 1:
        raise SystemExit("check_delay_cells: expected one module in %s" % args.json)
    module = list(modules.values())[0]
    cells = module["cells"]

    # Index cells by location and nets by bit
    def bel_of(cell):
        bel = cell["attributes"].get("NEXTPNR_BEL") or cell["attributes"].get("BEL")
        match = re.match(r"X(\d+)/Y(\d+)/(\w+)$", bel or "")
        if not match:
            return None
        return int(match.group(1)), int(match.group(2)), match.group(3)

    net_names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if not (name.startswith("$") and bit in net_names):
                net_names[bit] = name

    def net_of(cell, port):
        bits = cell["connections"].get(port) or [None]
        return bits[0]

    io_cells = {}
    iologic = {}
    for name, cell in cells.items():
        location = bel_of(cell)
        if cell["type"] == "TRELLIS_IO" and name.endswith("$tr_io"):
            io_cells[name[:-len("$tr_io")]] = (cell, location)
        elif cell["type"] in ("IOLOGIC", "SIOLOGIC") and location:
            iologic[(location[0], location[1], location[2][-1])] = (name, cell)
    delay_words = read_delay_words(args.config) if args.config else None
    errors = []
    checked = 0

    def pio_at_site(port):
        if port not in sites:
            fail(errors, "%s has no LOCATE in %s" % (port, args.lpf))
            return None, None
        site = sites[port]
        if site not in package:
            fail(errors, "%s on %s, which is not a %s pin" % (port, site, PACKAGE))
            return None, None
        if port not in io_cells or not io_cells[port][1]:
            fail(errors, "%s has no placed I/O cell" % port)
            return None, None
        cell, (x, y, bel) = io_cells[port]
        pin = package[site]
        if (x, y, bel) != (pin["col"], pin["row"], "PIO" + pin["pio"]):
            fail(errors, "%s placed at X%d/Y%d/%s, but %s is X%d/Y%d/PIO%s"
                 % (port, x, y, bel, site, pin["col"], pin["row"], pin["pio"]))
            return None, None
        return cell, (x, y, pin["pio"])

    for group in args.port:
        clock, _, inputs = group.partition(":")
        inputs = [name for name in inputs.split(",") if name]
        print("checking %s and its %d inputs" % (clock, len(inputs)))

        # check the clock pin and its path onto a global
        clock_cell, clock_location = pio_at_site(clock)
        global_net = None
        if clock_cell:
            function = functions.get((clock_location[1], clock_location[0], clock_location[2]), "")
            print("  %s on %s (%s)" % (clock, sites[clock], function or "no function"))
            if not function.startswith("PCLKT"):
                fail(errors, "%s on %s (%s) is not a PCLKT pin" % (clock, sites[clock], function or "no function"))
            pad_net = net_of(clock_cell, "O")
            buffers = [cell for cell in cells.values()
                       if cell["type"] == "DCCA" and net_of(cell, "CLKI") == pad_net]
            if len(buffers) != 1:
                fail(errors, "%s drives %d global buffers, expected 1" % (clock, len(buffers)))
            else:
                global_net = net_of(buffers[0], "CLKO")
                print("  %s reaches global net %s through DCCA %s"
                      % (clock, net_names.get(global_net, global_net), bel_of(buffers[0])[2]))

        # check the delay and capture cell behind every input pin
        for port in inputs:
            pio, location = pio_at_site(port)
            if not pio:
                continue
            found = iologic.get(location)
            if not found:
                fail(errors, "%s on %s has no I/O logic cell" % (port, sites[port]))
                continue
            name, cell = found
            params = cell["parameters"]
            mode = params.get("MODE", "")
            taps = int(params.get("DELAY.DEL_VALUE", "0"), 2)
            clock_net = net_of(cell, "CLK")
            print("  %-12s %-4s %-26s %s, %d taps, clock %s"
                  % (port, sites[port], name, mode, taps, net_names.get(clock_net, clock_net)))
            if mode != "IDDRX1_ODDRX1":
                fail(errors, "%s I/O logic is in mode %s, not IDDRX1_ODDRX1" % (port, mode or "none"))
            if taps != args.taps:
                fail(errors, "%s delay is %d taps, expected %d" % (port, taps, args.taps))
            if params.get("DELAY.OUTDEL", "DISABLED") != "DISABLED":
                fail(errors, "%s delay is on the output path" % port)
            if net_of(cell, "PADDI") != net_of(pio, "O"):
                fail(errors, "%s capture does not take the pad of its own pin" % port)
            if global_net is None or clock_net != global_net:
                fail(errors, "%s capture clock is not the global net of %s" % (port, clock))
            if delay_words is not None:
                x, y, letter = location
                row = y if letter in "AB" else y + 2
                word = delay_words.get((row, x, letter))
                if word != args.taps:
                    fail(errors, "%s bitstream DEL_VALUE is %s, expected %d" % (port, word, args.taps))
            checked += 1

    if delay_words is not None:
        print("checking the bitstream for other delays")
        expected = {}
        for group in args.port:
            for port in group.partition(":")[2].split(","):
                if port in io_cells and io_cells[port][1]:
                    x, y, bel = io_cells[port][1]
                    letter = bel[-1]
                    expected[(y if letter in "AB" else y + 2, x, letter)] = port
        for key, value in sorted(delay_words.items()):
            if value and key not in expected:
                fail(errors, "DEL_VALUE %d at R%dC%d IOLOGIC%s, where no receive input is" % ((value,) + key))
        print("  %d delay words set" % len([v for v in delay_words.values() if v]))

    if checked == 0:
        fail(errors, "no receive input was checked")
    if errors:
        print("check_delay_cells: FAILED, %d errors" % len(errors))
        sys.exit(1)
    print("check_delay_cells: passed, %d inputs" % checked)


if __name__ == "__main__":
    main()
