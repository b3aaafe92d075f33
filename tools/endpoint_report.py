#!/usr/bin/env python3
"""Worst setup endpoints of a routed nextpnr-ecp5 run."""
import argparse
import collections
import importlib.util
import json
import os
import re
import sys
import time
import types

from timing_report import DEFAULT_CLOCKS, ReportError, read_clock_table, read_report

DEFAULT_TRELLIS = "/usr/local/share/trellis"
TOLERANCE = 0.01

# nextpnr-ecp5 fixes these delays in its own source instead of reading them
# from the Trellis database, in ns
FIXED_DELAYS = {
    ("IOLOGIC", "clock to output"): 0.5,
    ("IOLOGIC", "setup"): 0.1,
    ("DCCA", "CLKI to CLKO"): 0.0,
}

# A pip class missing from the database costs 50 ps in nextpnr
DEFAULT_PIP = (50, 0)

IOLOGIC_TYPES = {"IOLOGIC", "SIOLOGIC"}
IOLOGIC_IGNORED = {"IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90", "DQSW", "DQSW270"}
PDP_READ_PORTS = {"OCEB", "CEB"} | {"ADB%d" % bit for bit in range(5, 14)}
IGNORED_TYPES = {"TRELLIS_IO", "EHXPLLL"}
FLOP_INPUTS = {"DI": "DI0", "M": "M0", "CE": "CE", "LSR": "LSR"}
DPRAM_INPUTS = {"WD": "WD0", "WAD0": "WAD0", "WAD1": "WAD1", "WAD2": "WAD2", "WAD3": "WAD3", "WRE": "WRE"}
DEDICATED_INPUTS = {"FCI", "F1", "FXA", "FXB"}

PIP_NAME = re.compile(r"^X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_(.+)->(-?\d+)_(-?\d+)_(.+)$")
BEL_NAME = re.compile(r"^X(\d+)/Y(\d+)/(.+)$")
SLICE_SITE = re.compile(r"^SLICE([A-D])\.(K0|K1|FF0|FF1|RAMW)$")
BLOCK_SITE = re.compile(r"^(?:(EBR)\d*|(MULT18)_\d+|(S?IOLOGIC)([A-D]))$")
HIERARCHY = re.compile(r"(?:[^.\[]|\[[^\]]*\])+")


class EndpointError(Exception):
    pass


def say(message):
    print("endpoint_report: " + message, flush=True)


def read_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise EndpointError("cannot read the %s %s (%s)" % (what, path, error))


def parameter(cell, name, default):
    value = cell.get("parameters", {}).get(name, default)
    if isinstance(value, str):
        value = value.strip()
        if value and set(value) <= {"0", "1"} and len(value) > 1:
            return int(value, 2)
    return value


class Database:
    """Cell and pip delays of one ECP5 speed grade from the Trellis database, in ps."""

    def __init__(self, root, speed):
        timing = os.path.join(root, "database", "ECP5", "timing")
        if not os.path.isdir(timing):
            raise EndpointError("the Trellis timing database %s is missing" % timing)

        # Read the cell paths and setup times
        # nextpnr keeps the slow-corner figure, and the first entry where the
        # database lists a pin twice.
        self.paths, self.setups = {}, {}
        cells = read_json(os.path.join(timing, "speed_%s" % speed, "cells.json"), "Trellis cell timing")
        try:
            for cell, entries in cells.items():
                for entry in entries:
                    if entry["type"] == "IOPath":
                        source = entry["from_pin"][1] if isinstance(entry["from_pin"], list) else entry["from_pin"]
                        delay = min(entry["rising"][2], entry["falling"][2])
                        self.paths.setdefault((cell, source, entry["to_pin"]), delay)
                    elif entry["type"] == "SetupHold" and not isinstance(entry["pin"], list):
                        self.setups.setdefault((cell, entry["clock"][1], entry["pin"]), entry["setup"][2])
        except (KeyError, TypeError, IndexError, AttributeError) as error:
            raise EndpointError("the Trellis cell timing of speed %s is not understood (%s)" % (speed, error))
        self.comb = self.split_slice()
        self.ram_write = {source: (target, delay) for (cell, source, target), delay in self.paths.items()
                          if cell == "SRAMWB"}

        # Read the pip classes
        # nextpnr numbers its pip classes from the speed-6 table and takes the
        # other grades' figures only for those classes. It stores 1.1 times
        # the slow corner, truncated to whole picoseconds.
        known = read_json(os.path.join(timing, "speed_6", "interconnect.json"), "Trellis pip timing")
        grade = read_json(os.path.join(timing, "speed_%s" % speed, "interconnect.json"), "Trellis pip timing")
        try:
            self.pips = {name: (int(entry["delay"][2] * 1.1), int(entry["fanout"][2]))
                         for name, entry in grade.items() if name in known}
        except (KeyError, TypeError, IndexError) as error:
            raise EndpointError("the Trellis pip timing of speed %s is not understood (%s)" % (speed, error))
        self.classify = load_pip_classifier(root)

    def split_slice(self):
        # Split the slice figures per LUT as nextpnr does
        # The upper LUT of a carry pair takes its carry-in delay less the
        # lower LUT's carry step, so a chain counts each step once.
        try:
            logic = {(source, target): delay for (cell, source, target), delay in self.paths.items()
                     if cell == "SLOGICB"}
            carry = {(source, target): delay for (cell, source, target), delay in self.paths.items()
                     if cell == "SCCU2C"}
            comb = {}
            for pin in "ABCD":
                comb[("LOGIC", pin, "F")] = logic[(pin + "0", "F0")]
                comb[("LOGIC", pin, "OFX")] = logic[(pin + "0", "OFX0")]
                for half in "01":
                    comb[("CARRY" + half, pin, "F")] = carry[(pin + half, "F" + half)]
                    comb[("CARRY" + half, pin, "FCO")] = carry[(pin + half, "FCO")]
            comb[("LOGIC", "M", "OFX")] = logic[("M0", "OFX0")]
            comb[("LOGIC", "F1", "OFX")] = logic[("A1", "OFX0")] - logic[("A1", "F1")]
            comb[("LOGIC", "FXA", "OFX")] = logic[("FXA", "OFX1")]
            comb[("LOGIC", "FXB", "OFX")] = logic[("FXB", "OFX1")]
            comb[("CARRY0", "FCI", "F")] = carry[("FCI", "F0")]
            comb[("CARRY0", "FCI", "FCO")] = carry[("FCI", "FCO")]
            comb[("CARRY1", "FCI", "F")] = carry[("FCI", "F1")] - carry[("FCI", "FCO")]
            comb[("CARRY1", "FCI", "FCO")] = 0
        except KeyError as error:
            raise EndpointError("the Trellis cell timing has no slice path %s" % (error,))
        return comb


def load_pip_classifier(root):
    path = os.path.join(root, "timing", "util", "pip_classes.py")
    if not os.path.isfile(path):
        raise EndpointError("the Trellis pip classifier %s is missing" % path)

    # Register a stand-in for the Trellis tiles module
    # The classifier imports it only for its tile name parser, and the real
    # module needs the compiled pytrellis library.
    def position(name, *unused):
        found = re.match(r"R(\d+)C(\d+)", name)
        return int(found.group(1)), int(found.group(2))

    stand_in = types.ModuleType("tiles")
    stand_in.pos_from_name = position
    saved = sys.modules.get("tiles")
    sys.modules["tiles"] = stand_in
    try:
        spec = importlib.util.spec_from_file_location("trellis_pip_classes", path)
        module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(module)
    except Exception as error:
        raise EndpointError("cannot load the Trellis pip classifier %s (%s)" % (path, error))
    finally:
        if saved is None:
            sys.modules.pop("tiles", None)
        else:
            sys.modules["tiles"] = saved
    return module.get_pip_class


class Netlist:
    """Placed and routed cells and nets of one run."""

    def __init__(self, path, design=None):
        if design is None:
            design = read_json(path, "routed netlist")
        modules = design.get("modules") if isinstance(design, dict) else None
        if not isinstance(modules, dict) or len(modules) != 1:
            raise EndpointError("%s should hold exactly one flattened module" % path)
        top = next(iter(modules.values()))
        self.settings = top.get("settings", {})

        # Index the cells and their single-bit pins
        self.names, self.types, self.cells, self.bels, self.pins, self.directions = [], [], [], [], [], []
        self.index = {}
        try:
            for name, cell in top.get("cells", {}).items():
                self.index[name] = len(self.names)
                self.names.append(name)
                self.types.append(cell["type"])
                self.cells.append(cell)
                self.bels.append(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
                pins = {port: bits[0] for port, bits in cell["connections"].items()
                        if len(bits) == 1 and isinstance(bits[0], int)}
                self.pins.append(pins)
                self.directions.append({port: cell["port_directions"][port] for port in pins})
        except (KeyError, TypeError, AttributeError) as error:
            raise EndpointError("the cells of %s are not understood (%s)" % (path, error))
        if not self.names:
            raise EndpointError("%s holds no cells" % path)

        # Refuse a netlist that nextpnr has not placed and routed
        unplaced = [name for name, bel in zip(self.names, self.bels) if not bel]
        if unplaced:
            raise EndpointError("%s is not placed: %d cells have no NEXTPNR_BEL, %s among them"
                                % (path, len(unplaced), unplaced[0]))
        netnames = top.get("netnames", {})
        unrouted = [name for name, net in netnames.items() if "ROUTING" not in net.get("attributes", {})]
        if unrouted:
            raise EndpointError("%s is not routed: %d nets have no ROUTING, %s among them"
                                % (path, len(unrouted), unrouted[0]))

        # Name the nets and keep their routing
        self.net_names, self.routing = {}, {}
        for name, net in netnames.items():
            bits = [bit for bit in net.get("bits", []) if isinstance(bit, int)]
            for bit in bits:
                if bit not in self.net_names or not net.get("hide_name"):
                    self.net_names[bit] = name
            text = net["attributes"]["ROUTING"].strip()
            if len(bits) == 1 and text:
                self.routing[bits[0]] = text

        # Connect drivers and sinks
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for cell, pins in enumerate(self.pins):
            for port, bit in pins.items():
                if self.directions[cell][port] == "output":
                    self.driver[bit] = (cell, port)
                else:
                    self.sinks[bit].append((cell, port))

    def location(self, cell):
        found = BEL_NAME.match(self.bels[cell])
        return (int(found.group(1)), int(found.group(2))) if found else None

    def pin_name(self, node):
        return "%s.%s" % (self.names[node[0]], node[1])


class Routes:
    """Routed delay from a net's driver to each of its sinks."""

    def __init__(self, netlist, database):
        self.netlist = netlist
        self.database = database
        self.class_cache = {}
        self.trees = {}
        self.default_pips = collections.Counter()
        self.default_examples = {}

    def pip_cost(self, source, sink, across, down):
        """Return the delay and fanout adder of a pip in ps, and the class name when it took the default."""
        key = (source, sink, across, down)
        found = self.class_cache.get(key)
        if found is not None:
            return found

        # Price carry and wide-mux links at zero, as the nextpnr chip database does
        default = None
        if ("FCO" in source or "FCI" in sink or "F5" in source or "FX" in source
                or "FXA" in sink or "FXB" in sink):
            cost = (0, 0)
        else:
            try:
                name = self.database.classify("R100C100_" + source, "R%dC%d_%s" % (100 + down, 100 + across, sink))
            except Exception as error:
                raise EndpointError("the Trellis classifier rejects the pip %s -> %s (%s)" % (source, sink, error))
            cost = self.database.pips.get(name) if name else None
            if cost is None:
                cost = DEFAULT_PIP
                default = name or "unclassified"
                self.default_examples.setdefault(default, "%s -> %s" % (source, sink))
        self.class_cache[key] = (cost, default)
        return cost, default

    def tree(self, bit):
        found = self.trees.get(bit)
        if found is not None:
            return found

        # Collect the uphill pip of every wire and the fanout of every wire
        fields = self.netlist.routing.get(bit, "").split(";")
        uphill = {}
        fanout = collections.Counter()
        for start in range(0, len(fields) - 2, 3):
            wire, pip = fields[start], fields[start + 1]
            if not pip:
                continue
            parts = PIP_NAME.match(pip)
            if not parts:
                raise EndpointError("the pip %s of net %s is not understood" % (pip, self.netlist.net_names.get(bit)))
            x, y = int(parts.group(1)), int(parts.group(2))
            source_x, source_y = x + int(parts.group(3)), y + int(parts.group(4))
            sink_x, sink_y = x + int(parts.group(6)), y + int(parts.group(7))
            source = "X%d/Y%d/%s" % (source_x, source_y, parts.group(5))
            cost, default = self.pip_cost(parts.group(5), parts.group(8), sink_x - source_x, sink_y - source_y)
            if default is not None:
                self.default_pips[default] += 1
            uphill[wire] = (source, cost)
            fanout[source] += 1

        # Sum the pip delays from the source wire to every wire, in ps
        arrival = {}
        for start in range(0, len(fields) - 2, 3):
            wire = fields[start]
            chain = []
            while wire not in arrival and wire in uphill:
                chain.append(wire)
                wire = uphill[wire][0]
            total = arrival.setdefault(wire, 0)
            for step in reversed(chain):
                source, (base, adder) = uphill[step]
                total += base + fanout[source] * adder
                arrival[step] = total
        self.trees[bit] = arrival
        return arrival

    def sink_wires(self, cell, port):
        """Return the names that the wire of a sink pin can have."""
        found = BEL_NAME.match(self.netlist.bels[cell])
        if not found:
            return []
        prefix = "X%s/Y%s/" % (found.group(1), found.group(2))
        site = SLICE_SITE.match(found.group(3))
        if site:
            letter, slot = site.group(1), site.group(2)
            slice_index = ord(letter) - ord("A")
            half = int(slot[-1]) if slot[-1].isdigit() else 0
            if slot == "RAMW" and re.match(r"^[A-D][01]$", port):
                return [prefix + "%s%d_SLICE" % (port[0], 2 * slice_index + int(port[1]))]
            if port in ("A", "B", "C", "D", "M", "DI"):
                return [prefix + "%s%d_SLICE" % (port, 2 * slice_index + half)]
            if port in ("CE", "LSR", "WRE"):
                return [prefix + "%s%d_SLICE" % (port, slice_index)]
            if port.startswith("WAD"):
                return [prefix + "%s%s_SLICE" % (port, letter)]
            if port == "WD":
                return [prefix + "WD%d%s_SLICE" % (half, letter)]
            return []

        # Name a block pin wire in the block's own tile
        # An I/O register pin carries the letter of its site (JTSDATA0A_SIOLOGIC).
        block = BLOCK_SITE.match(found.group(3))
        if not block:
            return []
        if block.group(3):
            name = "%s%s_%s" % (port, block.group(4), block.group(3))
        else:
            name = "%s_%s" % (port, block.group(1) or block.group(2))
        return [prefix + "J" + name, prefix + name]

    def delay(self, bit, cell, port):
        """Return the routed delay to a sink pin in ns, or None when the pin is not found on the net."""
        # Take carry, LUT-pair and wide-mux inputs at zero
        # They are dedicated wires inside or between slices, and every pip
        # into them is a zero-delay class in nextpnr.
        if self.netlist.types[cell] == "TRELLIS_COMB" and port in DEDICATED_INPUTS:
            return 0.0
        arrival = self.tree(bit)
        for wire in self.sink_wires(cell, port):
            if wire in arrival:
                return arrival[wire] / 1000.0
        return None


class CellTiming:
    """Pin roles and cell delays of the packed ECP5 cells, in ns."""

    def __init__(self, netlist, database):
        self.netlist = netlist
        self.database = database
        self.fixed = collections.Counter()
        self.from_database = 0
        self.modes = {}

    def role(self, cell, port):
        """Return the role of a pin and the clock port that times it."""
        netlist = self.netlist
        kind = netlist.types[cell]
        output = netlist.directions[cell][port] == "output"
        if kind == "TRELLIS_FF":
            if port == "CLK":
                return "clock", None
            if port in FLOP_INPUTS:
                return "register input", "CLK"
            return ("register output", "CLK") if port == "Q" else ("ignore", None)
        if kind == "TRELLIS_COMB":
            if port == "WCK":
                return "clock", None
            if port in DPRAM_INPUTS:
                return "register input", "WCK"
            return ("comb output" if output else "comb input"), None
        if kind == "TRELLIS_RAMW":
            return ("comb output" if output else "comb input"), None
        if kind == "DP16KD":
            if port in ("CLKA", "CLKB"):
                return "clock", None
            clock = "CLK" + port.rstrip("0123456789")[-1]
            if parameter(netlist.cells[cell], "DATA_WIDTH_A", 18) == 36:
                clock = "CLKB" if output or port in PDP_READ_PORTS else "CLKA"
            return ("register output" if output else "register input"), clock
        if kind == "MULT18X18D":
            if self.mult_clocked(cell):
                return "unsupported", None
            if re.match(r"^[AB]\d+$", port):
                return "comb input", None
            return ("comb output", None) if re.match(r"^P\d+$", port) else ("ignore", None)
        if kind in IOLOGIC_TYPES:
            if port in ("CLK", "ECLK"):
                return "clock", None
            if port in IOLOGIC_IGNORED:
                return "ignore", None
            return ("register output" if output else "register input"), "CLK"
        if kind == "DCCA":
            return ("comb output" if output else "comb input"), None
        # nextpnr starts its unclocked paths at an I/O buffer output, at 0 ns
        if kind == "TRELLIS_IO" and port == "O":
            return "startpoint", None
        if kind in IGNORED_TYPES:
            return "ignore", None
        return "unsupported", None

    def mult_clocked(self, cell):
        params = self.netlist.cells[cell].get("parameters", {})
        return any(str(value).strip() not in ("NONE", "") for name, value in params.items()
                   if name.startswith("REG_") and name.endswith("_CLK"))

    def inverted(self, cell, clock_port):
        kind = self.netlist.types[cell]
        mux = {"TRELLIS_FF": "CLKMUX", "TRELLIS_COMB": "WCKMUX", "DP16KD": clock_port + "MUX"}.get(kind)
        return mux is not None and parameter(self.netlist.cells[cell], mux, "") == "INV"

    def comb_kind(self, cell):
        kind = self.modes.get(cell)
        if kind is None:
            kind = "LOGIC"
            if parameter(self.netlist.cells[cell], "MODE", "LOGIC") == "CCU2":
                slot = self.netlist.bels[cell].rsplit(".", 1)[-1]
                if slot not in ("K0", "K1"):
                    raise EndpointError("the carry cell %s sits on %s, not on a LUT of a slice"
                                        % (self.netlist.names[cell], self.netlist.bels[cell]))
                kind = "CARRY" + slot[1]
            self.modes[cell] = kind
        return kind

    def arcs(self, cell, port):
        """Return the outputs that a combinational input reaches, with their delays."""
        netlist = self.netlist
        kind = netlist.types[cell]
        pins = netlist.pins[cell]
        found = []
        if kind == "TRELLIS_COMB":
            family = self.comb_kind(cell)
            for target in ("F", "OFX", "FCO"):
                delay = self.database.comb.get((family, port, target))
                if delay is not None and target in pins:
                    found.append((target, delay / 1000.0))
            self.from_database += len(found)
        elif kind == "TRELLIS_RAMW":
            target, delay = self.database.ram_write.get(port, (None, None))
            if target in pins:
                found = [(target, delay / 1000.0)]
            self.from_database += len(found)
        elif kind == "MULT18X18D":
            delay = self.database.paths.get(("MULT18X18D:REGS=NONE", port[0], "P"))
            if delay is not None:
                found = [(target, delay / 1000.0) for target in pins if re.match(r"^P\d+$", target)]
            self.from_database += len(found)
        elif kind == "DCCA" and port == "CLKI" and "CLKO" in pins:
            found = [("CLKO", FIXED_DELAYS[("DCCA", "CLKI to CLKO")])]
            self.fixed[("DCCA", "CLKI to CLKO")] += 1
        return found

    def arcs_into(self, cell, port):
        """Return the inputs that reach a combinational output, with their delays."""
        netlist = self.netlist
        found = []
        for source in netlist.pins[cell]:
            if netlist.directions[cell][source] == "input" and self.role(cell, source)[0] == "comb input":
                found.extend((source, delay) for target, delay in self.arcs(cell, source) if target == port)
        return found

    def clock_to_out(self, cell, port):
        netlist = self.netlist
        kind = netlist.types[cell]
        if kind == "TRELLIS_FF":
            delay = self.database.paths.get(("SLOGICB", "CLK", "Q0"))
        elif kind == "DP16KD":
            delay = self.database.paths.get((self.ram_timing(cell), "CLK" + port.rstrip("0123456789")[-1], port))
        elif kind in IOLOGIC_TYPES:
            self.fixed[("IOLOGIC", "clock to output")] += 1
            return FIXED_DELAYS[("IOLOGIC", "clock to output")]
        else:
            delay = None
        if delay is None:
            return None
        self.from_database += 1
        return delay / 1000.0

    def setup(self, cell, port):
        netlist = self.netlist
        kind = netlist.types[cell]
        if kind == "TRELLIS_FF":
            delay = self.database.setups.get(("SLOGICB", "CLK", FLOP_INPUTS.get(port)))
        elif kind == "TRELLIS_COMB":
            delay = self.database.setups.get(("SDPRAME", "WCK", DPRAM_INPUTS.get(port)))
        elif kind == "DP16KD":
            delay = self.database.setups.get((self.ram_timing(cell), "CLK" + port.rstrip("0123456789")[-1], port))
        elif kind in IOLOGIC_TYPES:
            self.fixed[("IOLOGIC", "setup")] += 1
            return FIXED_DELAYS[("IOLOGIC", "setup")]
        else:
            delay = None
        if delay is None:
            return None
        self.from_database += 1
        return delay / 1000.0

    def ram_timing(self, cell):
        cell_data = self.netlist.cells[cell]
        return "DP16KD:REGMODE_A=%s,REGMODE_B=%s" % (parameter(cell_data, "REGMODE_A", "NOREG"),
                                                     parameter(cell_data, "REGMODE_B", "NOREG"))


class Analysis:
    """Latest arrival at every pin reached from the registers of one clock."""

    def __init__(self, netlist, timing, routes, clock_bit, excluded):
        self.netlist = netlist
        self.timing = timing
        self.routes = routes
        self.clock_bit = clock_bit
        self.excluded = excluded
        self.arrival, self.previous, self.endpoints = {}, {}, {}
        self.launches = []
        self.unpriced = collections.Counter()
        self.unpriced_example = {}
        self.inverted = 0
        self.port_sinks = set()
        self.looped = 0
        self.run()

    def skip(self, cell):
        return self.excluded is not None and self.excluded.search(self.netlist.names[cell])

    def refuse(self, reason, node):
        self.unpriced[reason] += 1
        self.unpriced_example.setdefault(reason, self.netlist.pin_name(node))

    def on_clock(self, cell, clock_port):
        if self.netlist.pins[cell].get(clock_port) != self.clock_bit:
            return False
        if self.timing.inverted(cell, clock_port):
            self.inverted += 1
            return False
        return True

    def run(self):
        netlist, timing = self.netlist, self.timing

        # Find the launching pins
        for cell, clock_pin in netlist.sinks.get(self.clock_bit, ()):
            if self.skip(cell):
                continue
            for port in netlist.pins[cell]:
                role, clock_port = timing.role(cell, port)
                if role == "register output" and clock_port == clock_pin and self.on_clock(cell, clock_port):
                    self.launches.append((cell, port))
        self.launches = sorted(set(self.launches))

        # Build the graph of the launches' fan-out cone
        successors = {}
        waiting = collections.Counter()
        stack = list(self.launches)
        seen = set(stack)
        while stack:
            node = stack.pop()
            cell, port = node
            edges = []
            if netlist.directions[cell][port] == "output":
                bit = netlist.pins[cell][port]
                for sink in netlist.sinks.get(bit, ()):
                    if self.skip(sink[0]):
                        continue
                    role, clock_port = timing.role(*sink)
                    if role == "register input" and not self.on_clock(sink[0], clock_port):
                        continue
                    if role == "unsupported":
                        self.refuse("cell type %s" % netlist.types[sink[0]], sink)
                        continue
                    if role == "ignore" and netlist.types[sink[0]] == "TRELLIS_IO":
                        self.port_sinks.add(sink)
                    if role not in ("register input", "comb input"):
                        continue
                    delay = self.routes.delay(bit, *sink)
                    if delay is None:
                        self.refuse("sink pin not found on its routed net", sink)
                        continue
                    edges.append((sink, delay, "route"))
            else:
                role, clock_port = timing.role(cell, port)
                if role == "register input":
                    setup = timing.setup(cell, port)
                    if setup is None:
                        self.refuse("no setup time for %s.%s" % (netlist.types[cell], port), node)
                    else:
                        self.endpoints[node] = setup
                else:
                    for target, delay in timing.arcs(cell, port):
                        edges.append(((cell, target), delay, "cell"))
            successors[node] = edges
            for target, _, _ in edges:
                waiting[target] += 1
                if target not in seen:
                    seen.add(target)
                    stack.append(target)

        # Propagate arrival times in topological order
        ready = []
        for node in self.launches:
            delay = timing.clock_to_out(*node)
            if delay is None:
                self.refuse("no clock-to-output delay for %s.%s" % (netlist.types[node[0]], node[1]), node)
                delay = 0.0
            self.arrival[node] = delay
            self.previous[node] = (None, delay, "clk-to-q")
            ready.append(node)
        done = 0
        while ready:
            node = ready.pop()
            done += 1
            base = self.arrival[node]
            for target, delay, kind in successors[node]:
                value = base + delay
                if target not in self.arrival or value > self.arrival[target]:
                    self.arrival[target] = value
                    self.previous[target] = (node, delay, kind)
                waiting[target] -= 1
                if waiting[target] == 0:
                    ready.append(target)
        self.looped = len(seen) - done

    def trace(self, node):
        steps = []
        while node is not None:
            previous, delay, kind = self.previous[node]
            steps.append((node, delay, kind))
            node = previous
        steps.reverse()
        return steps


def unit_of(name):
    if name.startswith("$"):
        return "(generated)"
    parts = HIERARCHY.findall(name)[:-1]
    while parts and parts[-1].isdigit():
        parts.pop()
    return ".".join(parts) or "(top)"


def nextpnr_arrivals(report):
    """Latest arrival at each endpoint per clock, from paths launched by that clock."""
    arrivals = collections.defaultdict(dict)
    try:
        for net in report["detailed_net_timings"]:
            launch = net["event"]
            for endpoint in net["endpoints"]:
                if endpoint["event"] != launch or not launch.startswith("posedge "):
                    continue
                key = (endpoint["cell"], endpoint["port"])
                table = arrivals[launch.split(" ", 1)[1]]
                table[key] = max(table.get(key, float("-inf")), float(endpoint["delay"][1]))
    except (KeyError, TypeError, IndexError, ValueError):
        raise EndpointError("the detailed net timings of the report are not understood")
    return arrivals


def compare(netlist, analysis, reference):
    """Compare the arrival at every endpoint with nextpnr's."""
    gaps = []
    missing = []
    for (name, port), value in reference.items():
        cell = netlist.index.get(name)
        node = (cell, port)
        if cell is None or node not in analysis.arrival:
            missing.append("%s.%s" % (name, port))
            continue
        gaps.append((abs(analysis.arrival[node] - value), analysis.arrival[node], value, "%s.%s" % (name, port)))
    extra = ["%s" % netlist.pin_name(node) for node in analysis.endpoints
             if node in analysis.arrival and (netlist.names[node[0]], node[1]) not in reference]
    gaps.sort(reverse=True)
    return gaps, missing, extra


def check_critical_paths(netlist, timing, report):
    """Compare the cell steps of nextpnr's critical paths with the database."""
    compared, wrong = 0, []
    try:
        for path in report["critical_paths"]:
            for step in path["path"]:
                kind = step["type"]
                if kind not in ("logic", "clk-to-q", "setup"):
                    continue
                cell = netlist.index.get(step["from"]["cell"])
                if cell is None:
                    wrong.append("cell %s is not in the netlist" % step["from"]["cell"])
                    continue
                port = step["from"]["port"]
                if kind == "logic":
                    delays = dict(timing.arcs(cell, port))
                    mine = delays.get(step["to"]["port"])
                elif kind == "clk-to-q":
                    mine = timing.clock_to_out(cell, port)
                else:
                    mine = timing.setup(cell, port)
                compared += 1
                if mine is None or abs(mine - step["delay"]) > 0.0005:
                    wrong.append("%s %s.%s: nextpnr %.3f ns, database %s" % (
                        kind, step["from"]["cell"], port, step["delay"], "%.3f ns" % mine if mine is not None else "none"))
    except (KeyError, TypeError):
        raise EndpointError("the critical paths of the report are not understood")
    return compared, wrong


def resolve_clocks(report, table, wanted):
    """Return (net, table name, period) for each clock to report."""
    clocks = []
    for net in sorted(report["fmax"]):
        rows = [row for row in table if row["pattern"].match(net)]
        name = rows[0]["name"] if len(rows) == 1 else net
        target = float(report["fmax"][net]["constraint"])
        problem = None
        if len(rows) != 1:
            problem = "clock %s matches %d rows of the clock table" % (net, len(rows))
        # Derived PLL constraints are rounded (150.01 MHz for 150 MHz)
        elif abs(target - rows[0]["mhz"]) > 0.001 * rows[0]["mhz"]:
            problem = "clock %s is constrained at %.2f MHz, not %.2f MHz" % (net, target, rows[0]["mhz"])
        clocks.append((net, name, 1000.0 / target, problem))
    if wanted is not None:
        chosen = [clock for clock in clocks if wanted in (clock[0], clock[1]) or clock[0] == "$glbnet$" + wanted]
        if not chosen:
            known = ", ".join("%s (%s)" % (clock[1], clock[0]) for clock in clocks)
            raise EndpointError("clock %s is not a clock of this run; its clocks are %s" % (wanted, known or "none"))
        clocks = chosen
    problems = [clock[3] for clock in clocks if clock[3]]
    if problems:
        raise EndpointError("; ".join(problems))
    return [clock[:3] for clock in clocks]


def rank(netlist, analysis, period):
    rows = []
    for node, setup in analysis.endpoints.items():
        if node not in analysis.arrival:
            continue
        steps = analysis.trace(node)
        rows.append({
            "node": node, "arrival": analysis.arrival[node], "setup": setup,
            "slack": period - analysis.arrival[node] - setup,
            "levels": sum(1 for step in steps if step[2] == "cell"),
            "start": netlist.names[steps[0][0][0]], "end": netlist.pin_name(node),
            "unit": unit_of(netlist.names[node[0]]), "steps": steps,
        })
    rows.sort(key=lambda row: (row["slack"], row["end"]))
    return rows


def print_endpoints(rows, count):
    print("%4s %8s %8s %6s  %-56s %s" % ("Rank", "Slack", "Arrival", "Levels", "Start register", "Endpoint"))
    for number, row in enumerate(rows[:count], 1):
        print("%4d %8.3f %8.3f %6d  %-56s %s" % (number, row["slack"], row["arrival"], row["levels"],
                                                 row["start"], row["end"]))


def print_units(rows, margin):
    groups = collections.OrderedDict()
    for row in rows:
        if row["slack"] >= margin:
            break
        groups.setdefault(row["unit"], []).append(row)
    if not groups:
        print("No endpoint has less than %.3f ns of slack." % margin)
        return
    print("Units with endpoints below %.3f ns of slack" % margin)
    print("%8s %6s %7s  %-44s %s" % ("Worst", "Below", "Failing", "Unit", "Worst endpoint"))
    for unit, members in groups.items():
        failing = sum(1 for row in members if row["slack"] < 0)
        print("%8.3f %6d %7d  %-44s %s" % (members[0]["slack"], len(members), failing, unit, members[0]["end"]))


def print_trace(netlist, analysis, row):
    print("Path to %s, slack %.3f ns, %d levels" % (row["end"], row["slack"], row["levels"]))
    routed = [delay for _, delay, kind in row["steps"] if kind == "route"]
    print("  cells %.3f ns, routing %.3f ns, longest route %.3f ns" % (
        row["arrival"] + row["setup"] - sum(routed), sum(routed), max(routed) if routed else 0.0))
    print("  %7s %8s  %-8s %-10s %s" % ("Incr", "Arrival", "Step", "Location", "Pin"))
    for node, delay, kind in row["steps"]:
        place = netlist.location(node[0])
        print("  %7.3f %8.3f  %-8s %-10s %s" % (delay, analysis.arrival[node], kind,
                                                "X%d/Y%d" % place if place else "-", netlist.pin_name(node)))
    print("  %7.3f %8.3f  %-8s" % (row["setup"], row["arrival"] + row["setup"], "setup"))


def report_clock(args, netlist, timing, routes, reference, clock, single):
    """Analyse one clock, print its section and return its summary and problems."""
    net, name, period = clock
    problems = []
    clock_bit = next((bit for bit, net_name in netlist.net_names.items() if net_name == net), None)
    if clock_bit is None:
        return None, ["clock %s has no net in the routed netlist" % net]

    # Propagate without exclusions and compare with nextpnr
    started = time.time()
    say("propagating %s (%s)" % (name, net))
    analysis = Analysis(netlist, timing, routes, clock_bit, None)
    gaps, missing, extra = compare(netlist, analysis, reference.get(net, {}))
    over = [gap for gap in gaps if gap[0] > TOLERANCE]
    say("%s: %d launch pins, %d endpoints, %d compared with nextpnr in %.1f s"
        % (name, len(analysis.launches), len(analysis.endpoints), len(gaps), time.time() - started))
    for reason, count in sorted(analysis.unpriced.items()):
        problems.append("%s: %d pins cannot be priced (%s), %s among them"
                        % (name, count, reason, analysis.unpriced_example[reason]))
    if analysis.inverted:
        problems.append("%s: %d register pins use the falling edge, which this report does not time"
                        % (name, analysis.inverted))
    if analysis.looped:
        problems.append("%s: %d pins sit on combinational loops" % (name, analysis.looped))
    if over:
        problems.append("%s: %d endpoint arrivals disagree with nextpnr by more than %.3f ns, worst %.3f ns at %s "
                        "(%.3f ns here, %.3f ns in nextpnr)" % (name, len(over), TOLERANCE, over[0][0], over[0][3],
                                                               over[0][1], over[0][2]))
    if missing:
        problems.append("%s: %d endpoints that nextpnr times are not reached here, %s among them"
                        % (name, len(missing), missing[0]))
    if extra:
        problems.append("%s: %d endpoints reached here are not in nextpnr's net timings, %s among them"
                        % (name, len(extra), extra[0]))
    if not gaps:
        problems.append("%s: no endpoint could be compared with nextpnr" % name)

    # Propagate again without the excluded cells
    if args.exclude_through:
        say("propagating %s again without cells matching %s" % (name, args.exclude_through.pattern))
        kept = Analysis(netlist, timing, routes, clock_bit, args.exclude_through)
        lost = sum(1 for node in analysis.endpoints if node in analysis.arrival and node not in kept.arrival)
        analysis = kept
    rows = rank(netlist, analysis, period)

    # Print the clock's section
    print()
    worst = rows[0]["slack"] if rows else None
    failing = sum(1 for row in rows if row["slack"] < 0)
    print("Clock %s (%s), period %.3f ns" % (name, net, period))
    print("%d launch pins, %d endpoints timed, %d failing, worst slack %s" % (
        len(analysis.launches), len(rows), failing, "%.3f ns" % worst if worst is not None else "-"))
    agreement = "Arrivals at %d endpoints agree with nextpnr's net timings to within %.3f ns" % (
        len(gaps) - len(over), TOLERANCE)
    if args.exclude_through:
        agreement = "Before the exclusions, a" + agreement[1:]
    print("%s, worst difference %.4f ns%s" % (agreement, gaps[0][0] if gaps else 0.0,
                                             " (%d disagree)" % len(over) if over else ""))
    if analysis.port_sinks:
        print("%d I/O buffer pins are reached from this clock, which nextpnr leaves untimed"
              % len(analysis.port_sinks))
    if args.exclude_through:
        print("Paths through cells matching %s are left out, so %d endpoints have no path left"
              % (args.exclude_through.pattern, lost))
    if rows:
        print()
        print_endpoints(rows, args.top if args.top is not None else (20 if single else 5))
        print()
        print_units(rows, args.margin)
        for row in rows[:args.traces if args.traces is not None else (3 if single else 0)]:
            print()
            print_trace(netlist, analysis, row)
    summary = {"name": name, "period": period, "worst": worst, "failing": failing, "timed": len(rows),
               "compared": len(gaps), "difference": gaps[0][0] if gaps else None}
    return summary, problems


def analyse(args):
    # Check the inputs before the long read
    routed_path = os.path.join(args.run, "routed.json")
    report_path = os.path.join(args.run, "report.json")
    if not os.path.isdir(args.run):
        raise EndpointError("%s is not a folder" % args.run)
    for path in (routed_path, report_path):
        if not os.path.isfile(path):
            raise EndpointError("%s is missing" % path)
    table = read_clock_table(args.clocks)

    # Read the report and choose the clocks
    say("reading %s" % report_path)
    report = read_report(report_path)
    if "detailed_net_timings" not in report:
        raise EndpointError("the report %s has no detailed net timings (run nextpnr with --detailed-timing-report)"
                            % report_path)
    clocks = resolve_clocks(report, table, args.clock)
    reference = nextpnr_arrivals(report)

    # Read the netlist and the Trellis database
    started = time.time()
    say("reading %s" % routed_path)
    netlist = Netlist(routed_path)
    say("read %d cells and %d nets in %.1f s" % (len(netlist.names), len(netlist.net_names), time.time() - started))
    speed = str(netlist.settings.get("arch.speed", "")).strip()
    if not speed:
        raise EndpointError("%s does not name its speed grade (arch.speed)" % routed_path)
    say("reading the Trellis database for speed grade %s from %s" % (speed, args.trellis))
    database = Database(args.trellis, speed)
    timing = CellTiming(netlist, database)
    routes = Routes(netlist, database)

    # Check the cell delays against nextpnr's critical paths
    problems = []
    compared, wrong = check_critical_paths(netlist, timing, report)
    print("Run %s, speed grade %s" % (os.path.abspath(args.run), speed))
    print("Cell delays of %d steps of nextpnr's critical paths agree with the Trellis database%s"
          % (compared - len(wrong), ", %d do not" % len(wrong) if wrong else ""))
    if wrong:
        problems.append("%d cell steps of nextpnr's critical paths differ from the database, first %s"
                        % (len(wrong), wrong[0]))

    # Report each clock
    summaries = []
    for clock in clocks:
        summary, clock_problems = report_clock(args, netlist, timing, routes, reference, clock, args.clock is not None)
        problems.extend(clock_problems)
        if summary is not None:
            summaries.append(summary)

    # List the delays that did not come from the database
    print()
    print("Cell arc uses priced from the Trellis database: %d" % timing.from_database)
    print("Cell arc uses priced from nextpnr's fixed figures: %d" % sum(timing.fixed.values()))
    for (cell_type, arc), count in sorted(timing.fixed.items()):
        print("  %-8s %-16s %.3f ns  %d uses" % (cell_type, arc, FIXED_DELAYS[(cell_type, arc)], count))
    print("Pip uses priced at nextpnr's 50 ps default for a class the database lacks: %d"
          % sum(routes.default_pips.values()))
    for name, count in routes.default_pips.most_common(8):
        print("  %-24s %6d uses, for example %s" % (name, count, routes.default_examples[name]))
    return problems, summaries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", metavar="RUN_DIR", help="run folder of flow/pnr.sh with routed.json and report.json")
    parser.add_argument("--clock", metavar="NET", help="clock name from the clock table, or its net (default: every clock)")
    parser.add_argument("--top", type=int, metavar="N", help="endpoints listed per clock (default 20, or 5 for every clock)")
    parser.add_argument("--margin", type=float, default=0.5, metavar="NS",
                        help="slack below which endpoints are grouped by unit (default 0.5 ns)")
    parser.add_argument("--traces", type=int, metavar="K", help="paths traced per clock (default 3, or 0 for every clock)")
    parser.add_argument("--exclude-through", metavar="RE", action="append", default=[],
                        help="leave out every path that starts at, passes through or ends at a cell matching RE")
    parser.add_argument("--clocks", default=DEFAULT_CLOCKS, help="clock table (default flow/clocks.txt)")
    parser.add_argument("--trellis", default=DEFAULT_TRELLIS, help="Trellis install folder (default %s)" % DEFAULT_TRELLIS)
    args = parser.parse_args()
    try:
        args.exclude_through = (re.compile("|".join("(?:%s)" % pattern for pattern in args.exclude_through))
                                if args.exclude_through else None)
    except re.error as error:
        parser.error("--exclude-through: %s" % error)

    started = time.time()
    try:
        problems, summaries = analyse(args)
    except (EndpointError, ReportError) as error:
        print("endpoint_report: FAIL, %s" % error)
        return 1

    # Summarize every clock
    if len(summaries) > 1:
        print()
        print("%-16s %9s %10s %8s %10s %12s" % ("Clock", "Period", "Worst", "Failing", "Endpoints", "Worst diff"))
        for summary in summaries:
            print("%-16s %9.3f %10s %8d %10d %12s" % (
                summary["name"], summary["period"], "%.3f" % summary["worst"] if summary["worst"] is not None else "-",
                summary["failing"], summary["timed"],
                "%.4f" % summary["difference"] if summary["difference"] is not None else "-"))
    print()
    for problem in problems:
        print("endpoint_report: " + problem)
    say("finished in %.1f s" % (time.time() - started))
    if problems:
        print("endpoint_report: FAIL, %d %s" % (len(problems), "problem" if len(problems) == 1 else "problems"))
        return 1
    print("endpoint_report: PASS, %d endpoint arrivals on %d %s agree with nextpnr to within %.3f ns"
          % (sum(summary["compared"] for summary in summaries), len(summaries),
             "clock" if len(summaries) == 1 else "clocks", TOLERANCE))
    return 0


if __name__ == "__main__":
    sys.exit(main())
