#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_buffer_classes.py
# Hold buffers by the kind of path they serve
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_units as du  # noqa: E402

# A buffer that serves several classes is counted in the first of them.
CLASSES = ("input port", "SRAM input", "clock crossing", "scan data", "other")
OTHER_KINDS = ("register D", "reset", "scan enable", "clock gate", "output port", "logic")
REGISTER_PINS = {"D": "register D", "RESET_B": "reset", "SCE": "scan enable", "SCD": "scan data"}


def bus_group(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


# ============================================================================
# Clock domains of the data cones
# ============================================================================

class Domains:
    def __init__(self, design):
        self.design = design
        self.clock_cell, self.register_clock = du.trace_clocks(design)
        self.launch = {}
        self.capture = {}

    def of_register(self, name):
        entry = self.register_clock.get(name)
        return entry[0] if entry else None

    def of_macro(self, name, pin):
        # The ports of side A are clocked by A_CLK, those of side B by B_CLK.
        entry = self.register_clock.get("%s.%s_CLK" % (name, pin[0]))
        return entry[0] if entry else None

    def input_nets(self, name):
        master = self.design.masters[self.design.cells[name]]
        return [net for pin, net in self.design.pins[name].items()
                if net and not net.startswith("const:") and self.design.direction(master, pin) == "INPUT"]

    def _cone(self, net, memo, step):
        """Memoized walk over the combinational cone; step returns
        (domains, nets still needed)."""
        stack = [net]
        open_nets = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            domains, needed = step(current)
            pending = [item for item in needed if item not in memo]
            if pending:
                looped = [item for item in pending if item in open_nets]
                if looped:
                    raise du.InputError("combinational loop through net %s" % looped[0])
                open_nets.add(current)
                stack.extend(pending)
                continue
            for item in needed:
                domains |= memo[item]
            memo[current] = frozenset(domains)
            open_nets.discard(current)
            stack.pop()
        return memo[net]

    def _launch_step(self, net):
        source = self.design.driver.get(net)
        if source is None or source[0] is None:
            return set(), []
        name, pin = source
        cell = self.design.cells[name]
        if du.is_register(cell):
            return {self.of_register(name)} - {None}, []
        if cell.startswith(du.MACRO_PREFIX):
            return {self.of_macro(name, pin)} - {None}, []
        if name in self.clock_cell:
            return set(), []
        return set(), self.input_nets(name)

    def _capture_step(self, net):
        domains = set()
        needed = []
        for name, pin in self.design.loads.get(net, ()):
            cell = self.design.cells[name]
            if name in self.clock_cell and cell != du.CLOCK_GATE:
                continue
            if du.is_register(cell):
                domains.add(self.of_register(name))
            elif cell.startswith(du.MACRO_PREFIX):
                domains.add(self.of_macro(name, pin))
            elif cell == du.CLOCK_GATE:
                domains.add(self.clock_cell.get(name))
            else:
                needed.extend(self.design.output_nets(name))
        return domains - {None}, needed

    def launched(self, net):
        return self._cone(net, self.launch, self._launch_step)

    def captured(self, net):
        return self._cone(net, self.capture, self._capture_step)


# ============================================================================
# Classes
# ============================================================================

def read_netlist(path, lefs, naming, needed):
    design = du.Design(path, lefs)
    holds = sorted(name for name in design.cells if naming.match(name))
    if needed and not holds:
        raise du.InputError("%s holds no hold buffers" % path)
    odd = [name for name in holds if not du.is_buffer(design.cells[name])]
    if odd:
        raise du.InputError("%s: %s is a %s, not a buffer" % (path, odd[0], design.cells[odd[0]]))
    return design, holds


def source_of(design, name):
    """Net at the top of the buffer chain above a buffer, and its driver."""
    current = name
    while True:
        net = design.pins[current].get("A")
        if net is None:
            raise du.InputError("%s has no input net" % current)
        if net.startswith("const:"):
            return net, None
        source = design.driver.get(net)
        if source is None:
            raise du.InputError("%s: net %s above %s has no driver" % (design.netlist.module, net, name))
        if source[0] is not None and du.is_buffer(design.cells[source[0]]):
            current = source[0]
            continue
        return net, source


def sinks_of(design, name, outputs):
    """Pins below a buffer through further buffers, as (instance, pin) or (None, port)."""
    found = []
    frontier = [name]
    while frontier:
        current = frontier.pop()
        for net in design.output_nets(current):
            if net in outputs:
                found.append((None, net))
            for load, pin in design.loads.get(net, ()):
                if du.is_buffer(design.cells[load]):
                    frontier.append(load)
                else:
                    found.append((load, pin))
    return found


def sink_kind(design, load, pin):
    if load is None:
        return "output port"
    cell = design.cells[load]
    if cell.startswith(du.MACRO_PREFIX):
        return "SRAM input"
    if cell == du.CLOCK_GATE:
        return "clock gate"
    if du.is_register(cell):
        return REGISTER_PINS.get(pin, "register D")
    return "logic"


def classify(design, domains, holds):
    """Class and kind of every hold buffer, and the classes each one serves."""
    outputs = {bit for port, (kind, width) in design.netlist.ports.items() if kind == "output"
               for bit in design.port_bits(port, width)}
    result = {}
    serves = {}
    for name in holds:
        net, source = source_of(design, name)
        sinks = sinks_of(design, name, outputs)
        if not sinks:
            raise du.InputError("%s: hold buffer %s reaches no pin" % (design.netlist.module, name))
        kinds = {sink_kind(design, load, pin) for load, pin in sinks}

        launch = domains.launched(net) if source and source[0] is not None else frozenset()
        capture = set()
        for load, pin in sinks:
            if load is None:
                continue
            cell = design.cells[load]
            if du.is_register(cell):
                capture.add(domains.of_register(load))
            elif cell.startswith(du.MACRO_PREFIX):
                capture.add(domains.of_macro(load, pin))
            elif cell == du.CLOCK_GATE:
                capture.add(domains.clock_cell.get(load))
            else:
                for output in design.output_nets(load):
                    capture |= domains.captured(output)
        capture.discard(None)

        classes = []
        if source and source[0] is None:
            classes.append("input port")
        if "SRAM input" in kinds:
            classes.append("SRAM input")
        if any(first != second for first in launch for second in capture):
            classes.append("clock crossing")
        if "scan data" in kinds:
            classes.append("scan data")
        classes.append("other")
        chosen = classes[0]
        if chosen == "input port":
            kind = bus_group(source[1])
        elif chosen == "other":
            kind = next(item for item in OTHER_KINDS if item in kinds)
        else:
            kind = ""
        result[name] = (chosen, kind)
        serves[name] = tuple(classes[:-1]) if len(classes) > 1 else ("other",)
    return result, serves


def chains(design, holds):
    """Hold buffers grouped into chains of hold buffers driving each other."""
    members = set(holds)
    head = {}
    for name in holds:
        current = name
        while True:
            source = design.driver.get(design.pins[current].get("A"))
            if source is None or source[0] not in members:
                break
            current = source[0]
        head[name] = current
    lengths = collections.Counter(head.values())
    return len(lengths), max(lengths.values(), default=0)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Count hold buffers by the kind of path they serve.")
    parser.add_argument("--clock", required=True, help="netlist after the clock tree stage")
    parser.add_argument("--final", required=True, help="final netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    parser.add_argument("--prefix", default="hold", help="instance name prefix of hold repair")
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--run", help="run name for the generated line")
    args = parser.parse_args()
    naming = re.compile(r"^%s\d+$" % re.escape(args.prefix))

    stages = collections.OrderedDict()
    try:
        for stage, path in (("clock", args.clock), ("final", args.final)):
            # Hold may be repaired after the clock tree stage alone.
            design, holds = read_netlist(path, args.lef, naming, stage == "final")
            domains = Domains(design)
            classes, serves = classify(design, domains, holds)
            stages[stage] = (design, holds, classes, serves, chains(design, holds))
    except du.InputError as error:
        print("hold-buffer-classes: FAIL: %s" % error)
        return 1

    # Rows by class and kind
    keys = []
    for name in CLASSES:
        found = sorted({kind for _, _, classes, _, _ in stages.values()
                        for chosen, kind in classes.values() if chosen == name},
                       key=lambda kind: OTHER_KINDS.index(kind) if kind in OTHER_KINDS else -1)
        keys += [(name, kind) for kind in found]

    clock_design, clock_holds, clock_classes, _, _ = stages["clock"]
    final_design, final_holds, final_classes, _, _ = stages["final"]
    earlier = set(clock_holds)

    def tally(design, classes, key, names=None):
        chosen = [name for name, value in classes.items() if value == key and (names is None or name in names)]
        return len(chosen), sum(design.masters[design.cells[name]].area for name in chosen)

    rows = []
    for key in keys + [None]:
        if key is None:
            clock_count, clock_area = len(clock_holds), sum(clock_design.masters[clock_design.cells[name]].area
                                                            for name in clock_holds)
            final_count, final_area = len(final_holds), sum(final_design.masters[final_design.cells[name]].area
                                                            for name in final_holds)
            kept = len(earlier & set(final_holds))
            label = ("all", "")
        else:
            clock_count, clock_area = tally(clock_design, clock_classes, key)
            final_count, final_area = tally(final_design, final_classes, key)
            kept, _ = tally(final_design, final_classes, key, earlier)
            label = key
        rows.append(label + (clock_count, clock_area, final_count, final_area, kept, final_count - kept))

    generated = du.generated_line("hold_buffer_classes.py", "hold-buffer-classes", args.run)
    lines = ["# Generated by scripts/hold_buffer_classes.py%s. Do not edit; rerun the hold-buffer-classes "
             "target instead." % (" from run %s" % args.run if args.run else "")]
    lines.append("\t".join(("class", "kind", "clock_count", "clock_area_um2", "final_count", "final_area_um2",
                            "final_from_clock", "final_later")))
    for row in rows:
        lines.append("\t".join(row[:2] + ("%d" % row[2], "%.1f" % row[3], "%d" % row[4], "%.1f" % row[5],
                                          "%d" % row[6], "%d" % row[7])))
    tsv = "\n".join(lines) + "\n"

    text = list(generated)
    text += textwrap.wrap(
        "Every cell named %sN is traced up through buffers and inverters to the net that feeds its chain, and "
        "down through them to the pins that it reaches. It is counted once, in the first of these classes "
        "that it serves: an input port feeds the chain, an SRAM input is among the pins, a register of one "
        "clock launches into a register, SRAM or clock gate of the other clock through the pins, a scan "
        "data pin (SCD) is among the pins, and other. The clock of a register is found by tracing its clock "
        "pin back through the tree's buffers, inverters and gates to the clock port. Input port rows are "
        "split by port, other rows by the first kind of pin reached in the order of the table. Area is in "
        "um2, and the last two columns split the final count by whether the buffer was already placed at "
        "the clock tree stage." % args.prefix, 79) + [""]
    table = [[name, kind or "–", "{:,}".format(clock_count), "%.0f" % clock_area, "{:,}".format(final_count),
              "%.0f" % final_area, "{:,}".format(kept), "{:,}".format(later)]
             for name, kind, clock_count, clock_area, final_count, final_area, kept, later in rows]
    text += du.rst_table(["Class", "Kind", "Clock stage", "Area", "Final", "Area", "From clock stage", "Later"],
                         table) + [""]

    for stage, (design, holds, classes, serves, (count, longest)) in stages.items():
        shared = collections.Counter(value for value in serves.values() if len(value) > 1)
        sentence = "The %s netlist holds %s hold buffers in %d chains of at most %d." % (
            stage, "{:,}".format(len(holds)), count, longest)
        if shared:
            sentence += " Of them %s serve more than one class: %s." % (
                "{:,}".format(sum(shared.values())),
                ", ".join("%d %s" % (number, " and ".join(value)) for value, number in shared.most_common()))
        else:
            sentence += " None of them serves more than one class."
        text += textwrap.wrap(sentence, 79) + [""]
    rst = "\n".join(text).rstrip("\n") + "\n"

    for path, content in ((args.tsv, tsv), (args.rst, rst)):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w", encoding="utf-8") as handle:
            handle.write(content)
    print(rst, end="")
    print("hold-buffer-classes: tables %s, %s" % (args.tsv, args.rst))
    return 0


if __name__ == "__main__":
    sys.exit(main())
