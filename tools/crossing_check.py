#!/usr/bin/env python3
"""Clock-domain crossing check of a routed ECP5 design."""
import argparse
import json
import os
import re
import sys
from collections import defaultdict

import endpoint_report
from endpoint_report import DEFAULT_TRELLIS, TOLERANCE, EndpointError
from timing_report import DEFAULT_CLOCKS, ReportError, read_clock_table

# First stages of the synchronizers by source file and register, with their
# kind and the one bit that is a first stage (None for every bit). Elsewhere
# a register named meta or ending in _meta, or carrying async_reg, is taken
# as the first stage of a bit synchronizer.
NAMED_STAGES = {
    ("xfifo.v", "rd_gray_meta"): ("FIFO Gray pointer", None),
    ("xfifo.v", "wr_gray_meta"): ("FIFO Gray pointer", None),
    ("xfifo.v", "rd_rst_meta"): ("FIFO flush request", None),
    ("xfifo.v", "wr_rst_meta"): ("FIFO flush request", None),
    ("xfifo.v", "rd_ack_meta"): ("FIFO flush acknowledge", None),
    ("xfifo.v", "wr_ack_meta"): ("FIFO flush acknowledge", None),
    ("gray_count_sync.v", "gray_meta"): ("Gray count", None),
    ("mac_rx.v", "gtime_meta"): ("Gray count", None),
    ("rx_watchdog.v", "samples"): ("clock watchdog toggle", 0),
}
DATA_PORTS = {"M", "DI", "CE"}
RESET_PORTS = {"LSR"}
STORAGE_REGISTERS = {"head_slice"}
RESET_FILES = {"reset_sync.v", "domain_reset.v"}

# Combinational pins of the packed cells; clock pins are never followed
COMB_INPUTS = {"A", "B", "C", "D", "M", "FCI", "F1", "FXA", "FXB", "DI0", "DI1"}
DPRAM_WRITE_INPUTS = {"WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"}
BRAM_INPUT = re.compile(r"^(AD|DI|CE|OCE|WE|RST|CS)([AB])\d*$")
BRAM_OUTPUT = re.compile(r"^DO([AB])\d+$")
IO_REGISTER_TYPES = {"IOLOGIC", "SIOLOGIC"}
CLOCK_ONLY_TYPES = {"DCCA", "DCSC", "ECLKSYNCB", "CLKDIVF", "TRELLIS_ECLKBUF", "ECLKBRIDGECS"}
PIN_LAUNCH = "<pin>"
LOCK_LAUNCH = "<pll lock>"


class CheckError(Exception):
    pass


def load_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError("cannot read the %s %s (%s)" % (what, path, error))


class Netlist:
    """Routed netlist with drivers, users and names per net bit."""

    def __init__(self, path, design):
        modules = design.get("modules", {})
        if len(modules) != 1:
            raise CheckError("%s should hold exactly one flattened module" % path)
        top = next(iter(modules.values()))
        self.cells = top.get("cells", {})
        if not self.cells:
            raise CheckError("%s holds no cells" % path)

        # Refuse a netlist that nextpnr has not placed and routed
        unplaced = [name for name, cell in self.cells.items() if "NEXTPNR_BEL" not in cell.get("attributes", {})]
        if unplaced:
            raise CheckError("%s is not placed: %d cells have no NEXTPNR_BEL, %s among them"
                             % (path, len(unplaced), unplaced[0]))
        unrouted = [name for name, net in top.get("netnames", {}).items()
                    if "ROUTING" not in net.get("attributes", {})]
        if unrouted:
            raise CheckError("%s is not routed: %d nets have no ROUTING, %s among them"
                             % (path, len(unrouted), unrouted[0]))
        self.names = {}
        self.attributes = {}
        self.bit_index = {}
        for name, net in top.get("netnames", {}).items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit] = name
                    self.attributes[bit] = net.get("attributes", {})
                    self.bit_index[bit] = index
        self.input_ports = set()
        for port in top.get("ports", {}).values():
            if port["direction"] == "input":
                self.input_ports.update(bit for bit in port["bits"] if isinstance(bit, int))
        self.driver = {}
        self.users = defaultdict(list)
        for cell_name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"][port]
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (cell_name, port)
                    else:
                        self.users[bit].append((cell_name, port))

    def pin(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def clock_name(self, cell_name, port):
        bit = self.pin(cell_name, port)
        return self.names.get(bit) if bit is not None else None


class Sources:
    """Launch points of every net, found by walking back through logic."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.kinds = {}

    def of(self, bit):
        # Walk iteratively, because carry chains and wide cones are deep
        stack = [(bit, False)]
        on_path = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            if expanded:
                self.memo[current] = self.combine(current)
                on_path.discard(current)
                continue
            stack.append((current, True))
            on_path.add(current)
            for source_bit in self.inputs_of(current):
                if source_bit not in self.memo and source_bit not in on_path:
                    stack.append((source_bit, False))
        return self.memo[bit]

    def driver_kind(self, bit):
        """Return ('source', {key: example}) or ('logic', [input bits])."""
        if bit not in self.kinds:
            self.kinds[bit] = self.classify(bit)
        return self.kinds[bit]

    def classify(self, bit):
        netlist = self.netlist
        if bit not in netlist.driver:
            if bit in netlist.input_ports:
                return "source", {("<port>", "port"): netlist.names.get(bit, str(bit))}
            return "source", {}
        cell_name, port = netlist.driver[bit]
        cell = netlist.cells[cell_name]
        kind = cell["type"]
        mode = cell.get("parameters", {}).get("MODE", "")
        if kind == "TRELLIS_FF":
            return "source", {(netlist.clock_name(cell_name, "CLK"), "register"): cell_name}
        if kind == "TRELLIS_COMB":
            inputs = [netlist.pin(cell_name, pin) for pin in COMB_INPUTS]
            inputs = [b for b in inputs if b is not None]
            if mode == "DPRAM" and port in ("F", "OFX"):
                storage = {(netlist.clock_name(cell_name, "WCK"), "storage"): cell_name}
                return "logic+", (inputs, storage)
            return "logic", inputs
        if kind == "TRELLIS_RAMW":
            inputs = [b for pin, bits in cell["connections"].items()
                      if cell["port_directions"][pin] == "input" for b in bits if isinstance(b, int)]
            return "logic", inputs
        if kind == "DP16KD":
            match = BRAM_OUTPUT.match(port)
            if not match:
                raise CheckError("DP16KD output %s of %s is not understood" % (port, cell_name))
            clock = bram_clock(netlist, cell_name, match.group(1), "B")
            return "source", {(clock, "block RAM"): cell_name}
        if kind == "TRELLIS_IO":
            return "source", {("<pin>", "pin"): cell_name}
        if kind == "EHXPLLL":
            if port == "LOCK":
                return "source", {("<pll lock>", "pin"): cell_name}
            return "source", {("<clock as data>", "clock"): cell_name}
        if kind == "MULT18X18D":
            registered = [name for name, value in cell.get("parameters", {}).items()
                          if name.startswith("REG_") and value != "NONE"]
            if registered:
                raise CheckError("registered multiplier %s (%s) is not understood" % (cell_name, registered[0]))
            inputs = [b for pin, bits in cell["connections"].items()
                      if cell["port_directions"][pin] == "input" for b in bits if isinstance(b, int)]
            return "logic", inputs
        if kind in CLOCK_ONLY_TYPES:
            return "source", {("<clock as data>", "clock"): cell_name}
        if kind in IO_REGISTER_TYPES:
            clock = netlist.clock_name(cell_name, "CLK")
            if clock:
                return "source", {(clock, "I/O register"): cell_name}
            return "source", {("<pin>", "pin"): cell_name}
        raise CheckError("cell type %s (%s) is not understood" % (kind, cell_name))

    def inputs_of(self, bit):
        kind, detail = self.driver_kind(bit)
        if kind == "logic":
            return detail
        if kind == "logic+":
            return detail[0]
        return []

    def cone_width(self, bit, limit=2):
        """Count the launch points behind a net, up to limit."""
        launches, seen, stack = set(), {bit}, [bit]
        while stack and len(launches) < limit:
            current = stack.pop()
            kind, _ = self.driver_kind(current)
            if kind == "source":
                launches.add(current)
                continue
            if kind == "logic+":
                launches.add(("storage", current))
            for source_bit in self.inputs_of(current):
                if source_bit not in seen:
                    seen.add(source_bit)
                    stack.append(source_bit)
        return len(launches)

    def combine(self, bit):
        kind, detail = self.driver_kind(bit)
        if kind == "source":
            return {key: (example, True) for key, example in detail.items()}
        inputs, extra = (detail, {}) if kind == "logic" else detail
        merged = {key: (example, False) for key, example in extra.items()}
        for source_bit in inputs:
            for key, (example, _) in self.memo.get(source_bit, {}).items():
                merged.setdefault(key, (example, False))
        return merged


class RoutedDelays:
    """Arrival at a pin per launch clock, priced with the endpoint report's model of nextpnr."""

    def __init__(self, path, design, trellis):
        netlist = endpoint_report.Netlist(path, design)
        speed = str(netlist.settings.get("arch.speed", "")).strip()
        if not speed:
            raise CheckError("%s does not name its speed grade (arch.speed)" % path)
        database = endpoint_report.Database(trellis, speed)
        self.netlist = netlist
        self.timing = endpoint_report.CellTiming(netlist, database)
        self.routes = endpoint_report.Routes(netlist, database)
        self.memo = {}

    def at(self, cell_name, port):
        """Return {(launch, edge): (arrival ns, launching cell)} at an input pin, and why it cannot be priced."""
        node = (self.netlist.index[cell_name], port)
        stack = [(node, False)]
        on_path = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            if expanded:
                self.memo[current] = self.combine(current)
                on_path.discard(current)
                continue
            stack.append((current, True))
            on_path.add(current)
            for previous in self.predecessors(current):
                if previous not in self.memo and previous not in on_path:
                    stack.append((previous, False))
        arrivals, reason = self.memo[node]
        return {domain: (value, self.netlist.names[start[0]]) for domain, (value, _, start) in arrivals.items()}, reason

    def launch(self, node):
        """Return the launch (clock net and edge) of a cell output and its delay, or None."""
        netlist, timing = self.netlist, self.timing
        cell, port = node
        role, clock_port = timing.role(cell, port)
        if role == "register output":
            clock = netlist.pins[cell].get(clock_port)
            if clock is None:
                return None
            edge = "negedge" if timing.inverted(cell, clock_port) else "posedge"
            return (netlist.net_names.get(clock, str(clock)), edge), timing.clock_to_out(cell, port)
        if role == "startpoint":
            return (PIN_LAUNCH, None), 0.0

        # Start PLL lock at 0 ns too. nextpnr leaves the PLL untimed, so this
        # arrival is shown but never matched with the report.
        if netlist.types[cell] == "EHXPLLL" and port == "LOCK":
            return (LOCK_LAUNCH, None), 0.0
        return None

    def predecessors(self, node):
        netlist = self.netlist
        cell, port = node
        if netlist.directions[cell][port] == "input":
            driver = netlist.driver.get(netlist.pins[cell][port])
            return [driver] if driver is not None else []
        if self.launch(node) is not None or self.timing.role(cell, port)[0] != "comb output":
            return []
        return [(cell, source) for source, _ in self.timing.arcs_into(cell, port)]

    def combine(self, node):
        netlist = self.netlist
        cell, port = node
        launch = self.launch(node)
        if launch is not None:
            domain, delay = launch
            if delay is None:
                return {}, "no clock-to-output delay for %s.%s" % (netlist.types[cell], port)
            return {domain: (delay, None, node)}, None

        # Take the route into an input, or the arcs into a cell output
        if netlist.directions[cell][port] == "input":
            driver = netlist.driver.get(netlist.pins[cell][port])
            edges = [(driver, None)] if driver is not None else []
        else:
            role = self.timing.role(cell, port)[0]
            if role == "unsupported":
                return {}, "cell type %s is not timed" % netlist.types[cell]
            edges = [((cell, source), delay) for source, delay in self.timing.arcs_into(cell, port)] \
                if role == "comb output" else []

        # Add each edge to the arrivals before it
        arrivals, reason = {}, None
        for previous, delay in edges:
            if previous not in self.memo:
                reason = "combinational loop through %s" % netlist.pin_name(previous)
                continue
            before, previous_reason = self.memo[previous]
            reason = reason or previous_reason
            if not before:
                continue
            if delay is None:
                delay = self.routes.delay(netlist.pins[cell][port], cell, port)
                if delay is None:
                    return {}, "sink pin %s not found on its routed net" % netlist.pin_name(node)
            for domain, (value, _, start) in before.items():
                if domain not in arrivals or value + delay > arrivals[domain][0]:
                    arrivals[domain] = (value + delay, previous, start)
        return arrivals, reason


def pair_arrivals(computed, listed):
    """Pair computed and listed arrivals within the tolerance; return the unpaired of each."""
    computed = sorted(computed, key=lambda item: item[1])
    listed = sorted(listed)
    lonely_computed, lonely_listed = [], []
    first, second = 0, 0
    while first < len(computed) and second < len(listed):
        difference = computed[first][1] - listed[second]
        if abs(difference) <= TOLERANCE:
            first += 1
            second += 1
        elif difference < 0:
            lonely_computed.append(computed[first])
            first += 1
        else:
            lonely_listed.append(listed[second])
            second += 1
    return lonely_computed + computed[first:], lonely_listed + listed[second:]


def bram_clock(netlist, cell_name, side, wide_side):
    """Clock of a DP16KD pin on port side A or B.

    At 36 bits the RAM writes on port A and reads on port B through the data
    pins of both ports, so a data pin then takes the clock of that side.
    """
    parameters = netlist.cells[cell_name].get("parameters", {})
    widths = [parameters.get("DATA_WIDTH_" + port, "18") for port in "AB"]
    widths = [int(value, 2) if set(value) <= {"0", "1"} and len(value) > 8 else int(value) for value in widths]
    if 36 in widths and wide_side:
        side = wide_side
    return netlist.clock_name(cell_name, "CLK" + side) or "<unclocked>"


def endpoints(netlist):
    """Yield (cell, port, capture clock, net bit) for every clocked input."""
    for cell_name, cell in netlist.cells.items():
        kind = cell["type"]
        mode = cell.get("parameters", {}).get("MODE", "")
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "input" or not bits or not isinstance(bits[0], int):
                continue
            clock = None
            if kind == "TRELLIS_FF" and port in DATA_PORTS | RESET_PORTS:
                clock = netlist.clock_name(cell_name, "CLK")
            elif kind == "TRELLIS_COMB" and mode == "DPRAM" and port in DPRAM_WRITE_INPUTS:
                clock = netlist.clock_name(cell_name, "WCK")
            elif kind == "DP16KD":
                match = BRAM_INPUT.match(port)
                if match:
                    clock = bram_clock(netlist, cell_name, match.group(2), "A" if match.group(1) == "DI" else None)
            elif kind in IO_REGISTER_TYPES and port not in ("CLK", "ECLK"):
                clock = netlist.clock_name(cell_name, "CLK")
            if clock:
                yield cell_name, port, clock, bits[0]


def design_source(src):
    """File name of the first source location outside the tool library."""
    for location in src.split("|"):
        path = location.split(":")[0]
        if path and "/share/yosys/" not in path:
            return os.path.basename(path)
    return ""


FF_NAME = re.compile(r"^(?:(.*)\.)?([^.]+?)_TRELLIS_FF_Q(?:_\d+)?$")


def stage_of(netlist, cell_name):
    """Return (kind, instance, register, marked) of a first stage, or None."""
    cell = netlist.cells[cell_name]
    match = FF_NAME.match(cell_name)
    if cell["type"] != "TRELLIS_FF" or not match:
        return None
    instance, register = match.group(1) or "", match.group(2)

    # The Q net carries the register's attributes and bit number
    bit = netlist.pin(cell_name, "Q")
    attributes = netlist.attributes.get(bit, {})
    source = design_source(cell.get("attributes", {}).get("src", "")) or design_source(attributes.get("src", ""))
    marked = str(attributes.get("async_reg", "")).lower() in ("1", "true", "yes") or \
        attributes.get("async_reg", "") == "00000000000000000000000000000001"
    hdlname = attributes.get("hdlname", "").split()
    index = None
    if hdlname and hdlname[-1].split(".")[-1] == register:
        suffix = re.search(r"\[(\d+)\]$", netlist.names.get(bit, ""))
        index = int(suffix.group(1)) if suffix else netlist.bit_index.get(bit)

    if source in RESET_FILES:
        return "reset synchronizer", instance, register, marked
    if register in STORAGE_REGISTERS:
        return "FIFO storage read", instance, register, marked
    named = NAMED_STAGES.get((source, register))
    if named:
        kind, only_bit = named
        if only_bit is None or only_bit == index:
            return kind, instance, register, marked
        return None
    if marked or register == "meta" or register.endswith("_meta"):
        return "bit synchronizer", instance, register, marked
    return None


def period_of(clock, report, table):
    entry = report.get("fmax", {}).get(clock)
    if entry:
        return 1000.0 / entry["constraint"]
    for row in table:
        if row["pattern"].match(clock):
            return 1000.0 / row["mhz"]
    return None


def listed_arrivals(report):
    """Every arrival that the detailed net timings list at each register input.

    nextpnr writes one entry per launch and capture clock at an input, but
    names only the capture clock there.
    """
    if "detailed_net_timings" not in report:
        raise CheckError("the report has no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    times, clocks = defaultdict(list), defaultdict(set)
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            key = (endpoint["cell"], endpoint["port"])
            delay = endpoint["delay"]
            if not isinstance(delay, list) or len(delay) != 2:
                raise CheckError("the delay of %s.%s is not understood" % key)
            times[key].append(float(delay[1]))
            clocks[key].add(endpoint["event"].split(" ", 1)[-1])
    return times, clocks


def launch_text(domain):
    name, edge = domain
    return name if edge in (None, "posedge") else "%s %s" % (edge, name)


def check(args):
    report = load_json(args.report, "timing report")
    if "fmax" not in report:
        raise CheckError("the report has no fmax section")
    table = read_clock_table(args.clocks) if args.clocks else []
    listed, capture_clocks = listed_arrivals(report)
    design = load_json(args.netlist, "routed netlist")
    netlist = Netlist(args.netlist, design)
    sources = Sources(netlist)
    print("crossing_check: %d cells, %d timed endpoints" % (len(netlist.cells), len(listed)), flush=True)

    # Check that the report and the netlist come from one run
    strangers = sorted(cell for cell, _ in listed if cell not in netlist.cells)
    if strangers:
        raise CheckError("%d cells of the report are missing from the netlist (%s), so the two are not of one run"
                         % (len(strangers), strangers[0]))

    print("crossing_check: reading the Trellis database from %s" % args.trellis, flush=True)
    delays = RoutedDelays(args.netlist, design, args.trellis)
    groups = {}
    problems = []
    unmarked = set()
    computed, matched, untimed_locks = 0, 0, 0
    for cell_name, port, capture, bit in endpoints(netlist):
        # Check the capture clock against nextpnr's own timing model
        timed = capture_clocks.get((cell_name, port))
        if timed and capture not in timed:
            raise CheckError("%s.%s is captured by %s here but by %s in the report"
                             % (cell_name, port, capture, ", ".join(sorted(timed))))

        foreign = {key: value for key, value in sources.of(bit).items() if key[0] != capture}
        if not foreign:
            continue
        stage = stage_of(netlist, cell_name)
        arrivals, reason = delays.at(cell_name, port)

        # Match every computed arrival at a first stage with one that nextpnr lists
        lonely = set()
        if stage is not None:
            if reason:
                problems.append("the routed delay at %s.%s cannot be computed (%s)" % (cell_name, port, reason))
            checked = [(domain, value) for domain, (value, _) in arrivals.items() if domain[0] != LOCK_LAUNCH]
            lonely_computed, lonely_listed = pair_arrivals(checked, listed.get((cell_name, port), []))
            shown = ", ".join("%.2f" % value for value in sorted(listed.get((cell_name, port), []))) or "none"
            for domain, value in lonely_computed:
                lonely.add(domain[0])
                problems.append("computed arrival %.2f ns from %s (%s) at %s.%s matches none of the listed arrivals (%s)"
                                % (value, launch_text(domain), arrivals[domain][1], cell_name, port, shown))
            for value in lonely_listed:
                problems.append("listed arrival %.2f ns at %s.%s matches no computed launch" % (value, cell_name, port))

        for (launch, launch_kind), (example, direct) in sorted(foreign.items()):
            # Ports of a unit placed out of context have no timing of their own
            if launch_kind == "port":
                continue
            from_pin = launch.startswith("<")
            where = "%s.%s (from %s)" % (cell_name, port, example)
            if stage is None:
                if netlist.cells[cell_name]["type"] in IO_REGISTER_TYPES and launch == "<pin>":
                    continue
                problems.append("unsynchronized %s -> %s at %s" % (launch, capture, where))
                continue
            kind, instance, register, marked = stage
            is_reset = kind == "reset synchronizer"
            if is_reset != (port in RESET_PORTS):
                problems.append("%s entered by port %s at %s" % (kind, port, where))
            # Logic may glitch a synchronizer unless it has a single input.
            # Pins and PLL lock have no launch clock and are levels, so they
            # may be combined.
            if not direct and not from_pin and kind not in ("reset synchronizer", "FIFO storage read") \
                    and sources.cone_width(bit) > 1:
                problems.append("logic in front of a %s at %s" % (kind, where))
            if kind != "FIFO storage read" and launch_kind == "storage":
                problems.append("memory read into a %s at %s" % (kind, where))
            if not marked and not is_reset and kind != "FIFO storage read":
                unmarked.add(instance + "." + register)
            launched = [arrivals[domain] for domain in arrivals if domain[0] == launch]
            delay, start = max(launched) if launched else (None, None)
            if delay is not None and launch_kind != "storage" and reason is None:
                computed += 1
                if launch == LOCK_LAUNCH:
                    untimed_locks += 1
                elif launch not in lonely:
                    matched += 1
            bound = None
            if not from_pin:
                periods = [period_of(launch, report, table), period_of(capture, report, table)]
                if None in periods:
                    problems.append("no period known for %s or %s" % (launch, capture))
                else:
                    bound = min(periods)
                if delay is None and launch_kind != "storage":
                    problems.append("no routed delay for the crossing at %s" % where)
                elif delay is not None and bound is not None and delay > bound:
                    problems.append("crossing delay %.2f ns over the %.2f ns bound at %s.%s (from %s)"
                                    % (delay, bound, cell_name, port, start))
            key = (launch, capture, kind, instance + "." + register)
            group = groups.setdefault(key, {"bits": 0, "worst": None, "bound": bound})
            group["bits"] += 1
            if delay is not None and launch_kind != "storage":
                group["worst"] = delay if group["worst"] is None else max(group["worst"], delay)
            if args.all:
                print("  %s -> %s  %-24s %s.%s  %s" % (launch, capture, kind, cell_name, port,
                                                     "%.2f ns" % delay if delay is not None else "untimed"))

            # Check that the first stage feeds only a second flop
            if kind not in ("reset synchronizer", "FIFO storage read"):
                q_bit = netlist.pin(cell_name, "Q")
                for user, user_port in netlist.users.get(q_bit, []):
                    user_cell = netlist.cells[user]
                    if user_cell["type"] != "TRELLIS_FF" or user_port not in ("M", "DI") or \
                            netlist.clock_name(user, "CLK") != capture:
                        problems.append("first stage %s feeds %s.%s, not a second flop" % (cell_name, user, user_port))

    # Print the crossing list
    print("%-22s %-22s %-24s %-52s %5s %9s %9s" % ("From", "To", "Kind", "First stage", "Bits", "Worst ns", "Bound ns"))
    for (launch, capture, kind, stage_name), group in sorted(groups.items()):
        worst = "%.2f" % group["worst"] if group["worst"] is not None else "-"
        bound = "%.2f" % group["bound"] if group["bound"] is not None else "-"
        print("%-22s %-22s %-24s %-52s %5d %9s %9s" % (launch, capture, kind, stage_name, group["bits"], worst, bound))
    print("crossing_check: %d crossings into %d synchronizers, %d routed delays computed, %d of them matched "
          "in the net timings, %d from PLL lock, which nextpnr does not time"
          % (sum(g["bits"] for g in groups.values()), len(groups), computed, matched, untimed_locks))
    print("crossing_check: the delay is the worst path from each launching clock to the first stage, clock-to-out,")
    print("  cell arcs and routing priced from the Trellis database, and the bound one period of the faster clock.")
    print("  Crossings from a pin or PLL lock have no launch clock and no bound, and nextpnr does not time a LUT")
    print("  RAM write into its read output, so a FIFO storage read has no delay.")
    if not groups:
        problems.append("no clock crossing found, so nothing was checked")
    if unmarked:
        print("crossing_check: %d first stages found by name only, without async_reg" % len(unmarked))
    return sorted(set(problems))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("inputs", nargs="+", metavar="RUN | REPORT NETLIST",
                        help="run folder of flow/pnr.sh, or the --report JSON (written with --detailed-timing-report) "
                             "and the routed netlist (--write) of one run")
    parser.add_argument("--clocks", help="clock table (NAME PATTERN MHZ [optional]) for clocks without an Fmax entry; "
                                         "flow/clocks.txt for a run folder")
    parser.add_argument("--all", action="store_true", help="print every crossing endpoint")
    parser.add_argument("--trellis", default=DEFAULT_TRELLIS, help="Trellis install folder (default %s)" % DEFAULT_TRELLIS)
    args = parser.parse_args()
    if len(args.inputs) == 1 and os.path.isdir(args.inputs[0]):
        args.report = os.path.join(args.inputs[0], "report.json")
        args.netlist = os.path.join(args.inputs[0], "routed.json")
        args.clocks = args.clocks or DEFAULT_CLOCKS
    elif len(args.inputs) == 2:
        args.report, args.netlist = args.inputs
    else:
        print("crossing_check: FAIL, give a run folder, or the report and the routed netlist")
        return 1
    try:
        problems = check(args)
    except (CheckError, ReportError, EndpointError) as error:
        print("crossing_check: FAIL, %s" % error)
        return 1
    except (KeyError, TypeError, IndexError) as error:
        print("crossing_check: FAIL, a report or netlist entry is not understood (%r)" % (error,))
        return 1
    for problem in problems:
        print("crossing_check: " + problem)
    if problems:
        print("crossing_check: FAIL, %d problems" % len(problems))
        return 1
    print("crossing_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
