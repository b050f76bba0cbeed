#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# buffer_origin.py
# Buffers and inverters by the step and net behind them
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys
import textwrap

import design_units as du

STAGES = ("floorplan", "place", "clock", "final")
LOG_OF_STAGE = {"floorplan": "floorplan.log", "place": "place.log", "clock": "clock.log", "final": "route.log"}
GROUPS = ("rebuffer", "fanout", "hold", "slew", "split", "wire", "max length", "clock tree", "planned tree",
          "port", "lockup", "synthesis", "spare", "other")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
COMMAND_END = re.compile(r"\[INFO LPN-0001\] (\w+): wall")
COUNTED = re.compile(r"\[(INFO|WARNING) (RSZ-0027|RSZ-0028|RSZ-0038|RSZ-0039|RSZ-0040|RSZ-0041|RSZ-0051|RSZ-9912|"
                     r"RSZ-9984|CTS-0018|RSZ-0032|RSZ-0046|RSZ-0033|RSZ-0098|GPL-0107|GPL-1013)\] (.*)$")
REPAIR_ROW = re.compile(r"^\s*final\s*\|")
TOP = 20


def read_components(path):
    cells = {}
    inside = False
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                if inside:
                    match = COMPONENT.match(line)
                    if match:
                        cells[match.group(1).replace("\\", "")] = match.group(2)
    except OSError as error:
        raise du.InputError("cannot read %s: %s" % (path, error.strerror))
    if not cells:
        raise du.InputError("%s holds no components" % path)
    return cells


def group_of(name, cell, clock_cells):
    if name in clock_cells:
        return "clock tree"
    kind = du.repair_kind(name)
    if kind:
        return kind
    if re.match(r"^(input|output)\d+$", name) or name.startswith("scan_in_buffer"):
        return "port"
    if name.startswith("scan_lockup"):
        return "lockup"
    if re.match(r"^\w+_tree_(root|\d+_\d+)$", name):
        return "planned tree"
    if name.startswith("spare_"):
        return "spare"
    if re.match(r"^_\d+_$", name) or du.unit_of_name(name):
        return "synthesis"
    return "other"


def log_steps(path):
    """Messages of the repair steps in a stage log, by the command that gave them."""
    steps = []
    pending = []
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                line = line.rstrip("\n")
                match = COUNTED.search(line)
                if match:
                    pending.append("%s %s" % (match.group(2), match.group(3)))
                    continue
                match = COMMAND_END.search(line)
                if match:
                    if pending:
                        steps.append((match.group(1), pending))
                    pending = []
    except OSError as error:
        raise du.InputError("cannot read %s: %s" % (path, error.strerror))
    return steps


# ============================================================================
# Buffer trees
# ============================================================================

def sink_kind(design, name, pin):
    cell = design.cells[name]
    if cell.startswith(du.MACRO_PREFIX):
        return "SRAM input"
    if cell == du.CLOCK_GATE:
        return "clock gate"
    if du.is_register(cell):
        return {"SCE": "scan enable", "RESET_B": "reset", "SCD": "scan data", "D": "register D"}.get(pin, pin)
    return "logic"


def trees(design):
    """Root net, depth and sinks of every buffer and inverter."""
    buffers = [name for name, cell in design.cells.items() if du.is_buffer(cell)]
    root = {}
    depth = {}

    def climb(name):
        path = []
        current = name
        while current is not None and current not in root:
            path.append(current)
            net = design.pins[current].get("A")
            source = design.driver.get(net) if net else None
            previous = source[0] if source else None
            if previous is not None and du.is_buffer(design.cells[previous]):
                current = previous
                continue
            root[current] = net or "(open)"
            depth[current] = 1
            path.pop()
            break
        for name in reversed(path):
            net = design.pins[name]["A"]
            upper = design.driver[net][0]
            root[name] = root[upper]
            depth[name] = depth[upper] + 1

    for name in buffers:
        climb(name)

    members = collections.defaultdict(list)
    for name in buffers:
        members[root[name]].append(name)
    sinks = {}
    for net, names in members.items():
        kinds = collections.Counter()
        count = 0
        for name in names:
            for output in design.output_nets(name):
                for load, pin in design.loads.get(output, ()):
                    if not du.is_buffer(design.cells[load]):
                        count += 1
                        kinds[sink_kind(design, load, pin)] += 1
        for load, pin in design.loads.get(net, ()):
            if not du.is_buffer(design.cells[load]):
                count += 1
                kinds[sink_kind(design, load, pin)] += 1
        sinks[net] = (count, kinds)
    return root, depth, members, sinks


def own_sinks(design, name):
    kinds = collections.Counter()
    frontier = [name]
    while frontier:
        current = frontier.pop()
        for output in design.output_nets(current):
            for load, pin in design.loads.get(output, ()):
                if du.is_buffer(design.cells[load]):
                    frontier.append(load)
                else:
                    kinds[sink_kind(design, load, pin)] += 1
    return kinds


def main():
    parser = argparse.ArgumentParser(description="Attribute buffers and inverters to repair steps and nets.")
    parser.add_argument("--flow", required=True, help="the layout's folder with the stage DEFs and logs")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clock-group", help="sign-off's clocks.log, for the clock tree's cells")
    parser.add_argument("--expect", action="append", default=[], metavar="GROUP=COUNT",
                        help="fail unless the final layout holds COUNT cells of GROUP")
    parser.add_argument("--run", help="run name for the generated line")
    parser.add_argument("--output-dir", required=True)
    args = parser.parse_args()

    try:
        stages = collections.OrderedDict((stage, read_components(os.path.join(args.flow, stage + ".def")))
                                         for stage in STAGES)
        design = du.Design(os.path.join(args.flow, "final.v"), args.lef)
        if set(design.cells) != set(stages["final"]):
            raise du.InputError("final.v and final.def hold different instances")
        clock_cell, _ = du.trace_clocks(design)
        clock_cells = set(clock_cell)
        if args.clock_group:
            signed, _ = du.clock_periods(os.path.dirname(args.clock_group))
            if signed != clock_cells:
                raise du.InputError("the traced clock tree (%d cells) differs from sign-off's clock group (%d)"
                                    % (len(clock_cells), len(signed)))
        steps = [(stage, command, messages) for stage in STAGES
                 for command, messages in log_steps(os.path.join(args.flow, "logs", LOG_OF_STAGE[stage]))]
        root, depth, members, sinks = trees(design)
    except du.InputError as error:
        print("buffer-origin: FAIL: %s" % error)
        return 1

    final = stages["final"]
    group = {name: group_of(name, cell, clock_cells) for name, cell in final.items()}
    buffers = {name for name, cell in final.items() if du.is_buffer(cell) or name in clock_cells}

    counts = collections.Counter(group[name] for name in buffers)
    failures = []
    for item in args.expect:
        name, _, count = item.partition("=")
        if counts.get(name.replace("_", " "), 0) != int(count):
            failures.append("%s: %d cells, expected %s" % (name, counts.get(name.replace("_", " "), 0), count))

    # Stage that each final buffer first appears in
    born = {}
    for name in buffers:
        for stage in STAGES:
            if name in stages[stage]:
                born[name] = stage
                break
    gone = collections.Counter()
    for earlier, later in zip(STAGES, STAGES[1:]):
        for name, cell in stages[earlier].items():
            if name not in stages[later] and (du.is_buffer(cell) or cell == du.CLOCK_GATE):
                gone[(group_of(name, cell, clock_cells), later)] += 1

    lines = du.generated_line("buffer_origin.py", "buffer-origin", args.run)
    lines += textwrap.wrap(
        "Every buffer and inverter of the final layout is grouped by its name, or as a clock-tree cell where "
        "its output carries a clock, and counted in the first stage database (DEF) that holds it. Removed "
        "counts those of the group that a stage took out again. Area is in um2.", 79) + [""]
    table = []
    for name in GROUPS:
        members_of = [cell for cell in buffers if group[cell] == name]
        if not members_of and not any(gone[(name, stage)] for stage in STAGES):
            continue
        area = sum(design.masters[final[cell]].area for cell in members_of)
        row = [name, "{:,}".format(len(members_of)), "%.0f" % area]
        row += ["{:,}".format(sum(1 for cell in members_of if born[cell] == stage)) for stage in STAGES]
        row += [", ".join("%d at %s" % (gone[(name, stage)], stage) for stage in STAGES if gone[(name, stage)]) or "–"]
        table.append(row)
    lines += du.rst_table(["Group", "Cells", "Area"] + ["New at %s" % stage for stage in STAGES] + ["Removed"],
                          table) + [""]

    lines += textwrap.wrap("The stage logs give these counts for the steps that insert, size or remove cells.", 79)
    lines += [""]
    table = [[stage, command, message] for stage, command, messages in steps for message in messages]
    lines += du.rst_table(["Stage", "Step", "Message"], table) + [""]

    lines += textwrap.wrap(
        "Each buffer or inverter is traced up through other buffers and inverters to the net of the first "
        "cell that is neither, its root. The sinks below a buffer are the pins of other cells that it "
        "reaches, and each group is split by the kind of sink that most of each buffer's sinks are.", 79)
    lines += [""]
    by_sink = collections.defaultdict(collections.Counter)
    for name in buffers:
        kinds = own_sinks(design, name)
        kind = kinds.most_common(1)[0][0] if kinds else "none"
        by_sink[group[name]][kind] += 1
    kinds = sorted({kind for counter in by_sink.values() for kind in counter})
    table = [[name] + ["{:,}".format(by_sink[name][kind]) for kind in kinds] for name in GROUPS if by_sink.get(name)]
    lines += du.rst_table(["Group"] + kinds, table) + [""]

    lines += textwrap.wrap(
        "The %d root nets with the most buffers and inverters follow, with the pins that the tree reaches "
        "(sinks), its depth in buffers and inverters, and its cells by group." % TOP, 79) + [""]
    ranked = sorted(members, key=lambda net: (-len(members[net]), net))[:TOP]
    table = []
    for net in ranked:
        names = members[net]
        split = collections.Counter(group[name] for name in names)
        count, kinds = sinks[net]
        table.append([net, "{:,}".format(len(names)), "{:,}".format(count), max(depth[name] for name in names),
                      ", ".join("%s %d" % (name, split[name]) for name in GROUPS if split[name]),
                      ", ".join("%s %d" % item for item in kinds.most_common(3))])
    lines += du.rst_table(["Root net", "Buffers", "Sinks", "Levels", "Groups", "Main sinks"], table)

    os.makedirs(args.output_dir, exist_ok=True)
    path = os.path.join(args.output_dir, "buffers.rst")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("buffer-origin: table %s" % path)
    if failures:
        print("buffer-origin: FAIL: %s" % "; ".join(failures))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
