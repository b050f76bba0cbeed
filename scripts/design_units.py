# ----------------------------------------------------------------------------
# design_units.py
# Units, clock trees and activity of a routed netlist
# ----------------------------------------------------------------------------

import collections
import os
import re

import netlist

CLOCKS = ("core_clk", "cfg_clk")
CLOCK_GATE = "sg13g2_slgcp_1"
MACRO_PREFIX = "RM_IHPSG13_"

# Top-level hierarchy and the unit it belongs to
UNITS = (("u_front", "front end"), ("u_fft", "FFT"), ("u_back", "back end"),
         ("u_regs", "registers"), ("u_strip", "strip control"),
         ("u_core_reset", "reset synchronizers"), ("u_cfg_reset", "reset synchronizers"))
UNIT_ORDER = ("front end", "FFT", "back end", "registers", "strip control", "reset synchronizers")

PORT_CELLS = re.compile(r"^(input\d+|output\d+|scan_in_buffer_\d+|scan_lockup_\d+(_.*)?)$")
SPARE_CELLS = re.compile(r"^(spare_\d+_\w+|FILLER_\S+|ANTENNA_\S+|TAP_\S+|PHY_\S+|DECAP_\S+)$")
TIE_CELLS = re.compile(r"^sg13g2_tie(hi|lo)$")
REPAIR = (("rebuffer", re.compile(r"^rebuffer\d+$")), ("fanout", re.compile(r"^fanout\d+$")),
          ("hold", re.compile(r"^hold\d+$")), ("slew", re.compile(r"^load_slew\d+$")),
          ("split", re.compile(r"^split\d+$")), ("wire", re.compile(r"^wire\d+$")),
          ("max length", re.compile(r"^max_length\d+$")))


class InputError(Exception):
    pass


def unit_of_name(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix + "."):
            return unit
    return None


def block_of_name(name):
    """Hierarchy of an instance down to its second level, as u_front.u_deramp."""
    if unit_of_name(name) is None:
        return None
    parts = name.split(".")
    second = re.sub(r"[\[$].*", "", parts[1]) if len(parts) > 2 else ""
    if second.startswith(("u_", "g_")):
        return parts[0] + "." + second
    return parts[0]


def repair_kind(name):
    for kind, pattern in REPAIR:
        if pattern.match(name):
            return kind
    return None


def is_buffer(cell):
    return re.match(r"^sg13g2_(buf|inv|dlygate)\w*$", cell) is not None


def is_inverter(cell):
    return cell.startswith("sg13g2_inv")


def is_register(cell):
    return re.match(r"^sg13g2_s?dfr", cell) is not None or re.match(r"^sg13g2_s?dl", cell) is not None


# ============================================================================
# Activity and power tables
# ============================================================================

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Pin (instance.PIN) or port to (toggles per second, static probability)."""
    found = {}
    try:
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                if not line.startswith('set "::so::activity('):
                    continue
                match = ACTIVITY.match(line.rstrip("\n"))
                if not match:
                    raise InputError("%s: cannot read '%s'" % (path, line.strip()[:80]))
                found[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))
    if not found:
        raise InputError("%s holds no activity" % path)
    return found


def read_instances(path):
    rows = []
    try:
        with open(path, encoding="utf-8") as handle:
            header = handle.readline().rstrip("\n").split("\t")
            wanted = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
            if header != wanted:
                raise InputError("%s has the header %s" % (path, " ".join(header)))
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                try:
                    values = [float(value) for value in fields[2:]]
                except ValueError:
                    values = []
                if len(fields) != 6 or len(values) != 4:
                    raise InputError("%s:%d: cannot read '%s'" % (path, number, line.strip()[:80]))
                rows.append((fields[0], fields[1], values))
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))
    if not rows:
        raise InputError("%s lists no instance" % path)
    return rows


def clock_periods(power_dir):
    """Clock group members and the core clock period in seconds, from clocks.log."""
    members = set()
    period = None
    path = os.path.join(power_dir, "clocks.log")
    try:
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                words = line.split()
                if words[:2] == ["GROUP", "clock"]:
                    members.add(line.split(None, 2)[2].strip())
                elif words[:2] == ["CLOCK", "core_clk"] and len(words) >= 3:
                    period = float(words[2])
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))
    if not members or not period:
        raise InputError("%s gives no clock group or no core_clk period" % path)
    return members, period


# ============================================================================
# Connectivity
# ============================================================================

class Design:
    def __init__(self, verilog, lefs):
        try:
            self.netlist = netlist.read(verilog)
            self.masters = netlist.read_lef(lefs)
        except netlist.ParseError as error:
            raise InputError(str(error))
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, (kind, width) in self.netlist.ports.items():
            if kind == "input":
                for bit in self.port_bits(port, width):
                    self.driver[bit] = (None, bit)
        for instance in self.netlist.instances:
            self.cells[instance.name] = instance.cell
            master = self.masters.get(instance.cell)
            if master is None:
                raise InputError("%s: cell %s of %s is in no LEF" % (verilog, instance.cell, instance.name))
            pins = {}
            for pin, net in instance.pins.items():
                if isinstance(net, tuple):
                    high = len(net) - 1
                    for index, bit in enumerate(net):
                        pins["%s[%d]" % (pin, high - index)] = bit
                else:
                    pins[pin] = net
            self.pins[instance.name] = pins
            for pin, net in pins.items():
                if net is None or net.startswith("const:"):
                    continue
                direction = self.direction(master, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (instance.name, pin)
                elif direction == "INPUT":
                    self.loads[net].append((instance.name, pin))

    @staticmethod
    def direction(master, pin):
        return master.pins.get(pin) or master.pins.get(pin.split("[")[0], "INOUT")

    @staticmethod
    def port_bits(port, width):
        if width is None:
            return [port]
        return ["%s[%d]" % (port, index) for index in range(width)]

    def output_nets(self, name):
        master = self.masters[self.cells[name]]
        return [net for pin, net in self.pins[name].items()
                if net and self.direction(master, pin) == "OUTPUT"]

    def input_net(self, name, pin):
        return self.pins[name].get(pin)


def trace_clocks(design):
    """Walks each clock from its port through buffers, inverters and gates.

    Returns clock of each clock cell, and for each register clock pin the
    clock, the gate in front of it (or None) and the levels from the root.
    """
    clock_cell = {}
    register_clock = {}
    for clock in CLOCKS:
        if clock not in design.driver:
            continue
        frontier = [(clock, None, 0)]
        while frontier:
            net, gate, level = frontier.pop()
            for name, pin in design.loads.get(net, ()):
                cell = design.cells[name]
                if cell == CLOCK_GATE and pin == "CLK":
                    clock_cell[name] = clock
                    frontier.extend((out, name, level + 1) for out in design.output_nets(name))
                elif is_buffer(cell) and pin == "A":
                    clock_cell[name] = clock
                    frontier.extend((out, gate, level + 1) for out in design.output_nets(name))
                elif is_register(cell) and pin == "CLK":
                    register_clock[name] = (clock, gate, level)
                elif cell.startswith(MACRO_PREFIX):
                    register_clock["%s.%s" % (name, pin)] = (clock, gate, level)
    return clock_cell, register_clock


def assign_blocks(design, fixed):
    """Block of every instance: by name where the name holds it, else by the
    nearest named cell that it feeds, else by the nearest one that feeds it.

    fixed maps instances already given a row outside the units; those stop
    the search.
    """
    unit = {}
    for name in design.cells:
        if name in fixed:
            continue
        named = block_of_name(name)
        if named:
            unit[name] = named

    # Backward from named cells: a cell takes the unit of what it feeds.
    frontier = collections.deque(unit.items())
    while frontier:
        name, owner = frontier.popleft()
        for pin, net in design.pins[name].items():
            source = design.driver.get(net)
            if not source or source[0] is None:
                continue
            previous = source[0]
            if previous in unit or previous in fixed:
                continue
            unit[previous] = owner
            frontier.append((previous, owner))

    # Forward from named cells for logic that feeds only ports.
    frontier = collections.deque(unit.items())
    while frontier:
        name, owner = frontier.popleft()
        for net in design.output_nets(name):
            for following, _ in design.loads.get(net, ()):
                if following in unit or following in fixed:
                    continue
                unit[following] = owner
                frontier.append((following, owner))
    return unit


# ============================================================================
# Tables
# ============================================================================

def rst_table(header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(str(value).ljust(width) for value, width in zip(line, widths)).rstrip() for line in rows]
    return text + [rule]


def generated_line(script, target, run):
    return [".. Generated by scripts/%s%s. Do not edit; rerun the" % (script, " from run %s" % run if run else ""),
            "   %s target instead." % target, ""]


# ============================================================================
# Cell logic
# ============================================================================

def read_functions(path):
    """Single-output combinational cells of a Liberty file: cell to (output, function)."""
    functions = {}
    cell = None
    pin = None
    outputs = collections.defaultdict(list)
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                match = re.match(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'^\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    outputs[cell].append((pin, match.group(1)))
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))
    for cell, found in outputs.items():
        if len(found) == 1 and "Q" not in found[0][1]:
            functions[cell] = found[0]
    if not functions:
        raise InputError("%s gives no cell function" % path)
    return functions


def cone_tables(design, functions, nets, depth=6, most=14):
    """Truth tables of nets over the leaves of their fan-in logic, or None
    where the cone is wider than most leaves."""
    expression = {}
    leaves = []

    def walk(net, level):
        if net in expression:
            return
        source = design.driver.get(net)
        name = source[0] if source else None
        if name is not None and level < depth and design.cells[name] in functions:
            output, function = functions[design.cells[name]]
            if design.pins[name].get(output) == net:
                inputs = {pin: design.pins[name].get(pin) for pin in re.findall(r"[A-Za-z_]\w*", function)}
                if all(value is not None for value in inputs.values()):
                    for value in inputs.values():
                        walk(value, level + 1)
                    expression[net] = (function, inputs)
                    return
        expression[net] = None
        leaves.append(net)

    for net in nets:
        walk(net, 0)
    constants = [net for net in leaves if net.startswith("const:")]
    variables = [net for net in leaves if not net.startswith("const:")]
    if len(variables) > most:
        return None, variables
    full = (1 << (1 << len(variables))) - 1
    table = {}
    for index, net in enumerate(variables):
        mask = 0
        for row in range(1 << len(variables)):
            if row >> index & 1:
                mask |= 1 << row
        table[net] = mask
    for net in constants:
        table[net] = full if set(net[6:]) == {"1"} else 0

    def value(net):
        if net in table:
            return table[net]
        function, inputs = expression[net]
        text = function.replace("!", "~").replace("*", "&").replace("+", "|")
        table[net] = eval(text, {"__builtins__": {}}, {pin: value(source) for pin, source in inputs.items()}) & full
        return table[net]

    return {net: value(net) for net in nets}, variables
