#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py
# Workload power by unit, register loads and SRAM use
# ----------------------------------------------------------------------------

import argparse
import collections
import json
import os
import sys
import textwrap

import design_units as du

SPARE_ROW = "spare, fill, antenna and tie cells"
PORT_ROW = "port buffers and scan lockups"
LOOSE_ROW = "not attributed"
TOLERANCE = 1e-4


def report_figures(signoff):
    path = os.path.join(signoff, "report.json")
    try:
        with open(path, encoding="utf-8") as handle:
            power = json.load(handle)["checks"]["power"]
        figures = {name: entry["value"] for name, entry in power["figures"].items()}
        totals = [item["text"] for item in power["items"] if item["name"] == "total"]
        return [figures[name] for name in ("internal_power_mw", "switching_power_mw", "leakage_power_mw",
                                           "power_mw")], totals[0]
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise du.InputError("cannot read the power check of %s: %s" % (path, error))


def mw(values):
    return ["%.3f" % (value * 1e3) for value in values]


def add(into, values):
    for index, value in enumerate(values):
        into[index] += value


# ============================================================================
# Power by unit
# ============================================================================

def row_of(name, cell, clock_group, clock_cell, blocks):
    if cell.startswith(du.MACRO_PREFIX):
        return "SRAM %s" % name, None
    if name in clock_group:
        return "clock tree, %s" % clock_cell.get(name, "untraced"), None
    if du.SPARE_CELLS.match(name) or du.TIE_CELLS.match(cell) or cell.startswith(("sg13g2_fill", "sg13g2_decap")):
        return SPARE_ROW, None
    if du.PORT_CELLS.match(name):
        return PORT_ROW, None
    block = blocks.get(name)
    if block is None:
        return LOOSE_ROW, None
    return du.unit_of_name(block + ".x"), block


def power_table(rows, design, clock_group, clock_cell, blocks, figures, total_text, run):
    unit_power = collections.OrderedDict()
    unit_count = collections.Counter()
    repair_power = collections.Counter()
    block_power = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    block_split = collections.defaultdict(collections.Counter)
    block_count = collections.Counter()
    placed = {}

    for name, cell, values in rows:
        if name in placed:
            raise du.InputError("instance %s is listed twice" % name)
        row, block = row_of(name, cell, clock_group, clock_cell, blocks)
        placed[name] = row
        unit_power.setdefault(row, [0.0, 0.0, 0.0, 0.0])
        add(unit_power[row], values)
        unit_count[row] += 1
        if block:
            add(block_power[block], values)
            block_count[block] += 1
            if du.repair_kind(name):
                kind = "repair"
            elif du.is_register(cell):
                kind = "registers"
            else:
                kind = "logic"
            block_split[block][kind] += values[3]
            if kind == "repair":
                repair_power[row] += values[3]

    missing = set(design.cells) - set(placed)
    extra = set(placed) - set(design.cells)
    if missing or extra:
        raise du.InputError("the power table and the netlist differ: %d instances only in the netlist (%s), "
                            "%d only in the table (%s)" % (len(missing), ", ".join(sorted(missing)[:3]),
                                                           len(extra), ", ".join(sorted(extra)[:3])))

    summed = [0.0, 0.0, 0.0, 0.0]
    for values in unit_power.values():
        add(summed, values)
    for label, mine, theirs in zip(("internal", "switching", "leakage", "total"), summed, figures):
        if abs(mine * 1e3 - theirs) > TOLERANCE * max(abs(theirs), 1e-3):
            raise du.InputError("the %s power of the instances adds up to %.4f mW, the run gives %.4f mW"
                                % (label, mine * 1e3, theirs))
    if sum(unit_count.values()) != len(rows):
        raise du.InputError("%d instances listed, %d placed in rows" % (len(rows), sum(unit_count.values())))

    order = list(du.UNIT_ORDER) + ["clock tree, core_clk", "clock tree, cfg_clk", "clock tree, untraced"]
    order += sorted(row for row in unit_power if row.startswith("SRAM "))
    order += [PORT_ROW, SPARE_ROW, LOOSE_ROW]
    total = figures[3]
    table = []
    for row in order:
        if row not in unit_power:
            continue
        values = unit_power[row]
        table.append([row, "{:,}".format(unit_count[row])] + mw(values)
                     + ["%.1f" % (100.0 * values[3] * 1e3 / total),
                        "%.3f" % (repair_power[row] * 1e3) if row in du.UNIT_ORDER else "–"])
    table.append(["all", "{:,}".format(len(rows))] + mw(summed) + ["100.0", "%.3f" % (sum(repair_power.values()) * 1e3)])

    lines = du.generated_line("power_breakdown.py", "power-breakdown", run)
    lines += textwrap.wrap(
        "Sign-off's power run gives %s. Each instance of its table is placed in exactly one row below, and "
        "the rows add up to the run's internal, switching and leakage totals. Cells named in a unit's "
        "hierarchy take that unit. Unnamed logic and repair buffers take the block of the nearest named cell "
        "that they feed, or else of the nearest one that feeds them. The clock tree holds every cell whose "
        "output carries a clock, clock gates included, by the clock port that its input is traced to. "
        "Power is in mW." % total_text, 79) + [""]
    lines += du.rst_table(["Unit", "Cells", "Internal", "Switching", "Leakage", "Total", "Share (%)",
                           "Repair buffers"], table) + [""]

    lines += textwrap.wrap("The units split into their blocks as follows (total power in mW).", 79) + [""]
    table = []
    for block in sorted(block_power):
        split = block_split[block]
        table.append([block, "{:,}".format(block_count[block]), "%.3f" % (split["registers"] * 1e3),
                      "%.3f" % (split["logic"] * 1e3), "%.3f" % (split["repair"] * 1e3),
                      "%.3f" % (block_power[block][3] * 1e3)])
    lines += du.rst_table(["Block", "Cells", "Registers", "Logic", "Repair buffers", "Total"], table)
    return lines, placed


# ============================================================================
# Register loads
# ============================================================================

def register_table(rows, design, clock_cell, register_clock, activity, blocks, placed, frequency, run):
    power = {name: values[3] for name, _, values in rows}
    groups = collections.OrderedDict()
    for name in sorted(design.cells):
        cell = design.cells[name]
        if not du.is_register(cell):
            continue
        row = placed[name]
        group = groups.setdefault(row, {"free": [], "gated": [], "other": []})
        trace = register_clock.get(name)
        if trace is None:
            group["other"].append(name)
        elif trace[1] is None:
            group["free"].append((name, trace))
        else:
            group["gated"].append((name, trace))

    def loads(name, clock):
        rate = activity.get(name + ".Q")
        if rate is None:
            raise du.InputError("no activity for %s.Q" % name)
        return rate[0] / frequency[clock]

    table = []
    gate_table = []
    for row in list(du.UNIT_ORDER) + [PORT_ROW, SPARE_ROW, LOOSE_ROW]:
        group = groups.get(row)
        if not group:
            continue
        free = group["free"]
        gated = group["gated"]
        gates = sorted({trace[1] for _, trace in gated})
        enable = [activity.get(gate + ".GATE", (None, None))[1] for gate in gates]
        if None in enable:
            raise du.InputError("no activity for the enable of a clock gate in %s" % row)
        pulses = {gate: activity[gate + ".GCLK"][0] / 2.0 / frequency[clock_cell[gate]]
                  if gate in clock_cell and gate + ".GCLK" in activity else None for gate in gates}
        weighted_enable = sum(activity[trace[1] + ".GATE"][1] for _, trace in gated) / len(gated) if gated else None
        free_loads = sum(loads(name, trace[0]) for name, trace in free) / len(free) if free else None
        gated_loads = sum(loads(name, trace[0]) for name, trace in gated) / len(gated) if gated else None
        table.append([row, len(free), len(gated), len(gates), len(group["other"]),
                      "%.3f" % (sum(power[name] for name, _ in free) * 1e3),
                      "%.3f" % (sum(power[name] for name, _ in gated) * 1e3),
                      "%.3f" % free_loads if free_loads is not None else "–",
                      "%.3f" % weighted_enable if weighted_enable is not None else "–",
                      "%.3f" % gated_loads if gated_loads is not None else "–"])
        for gate in gates:
            members = [name for name, trace in gated if trace[1] == gate]
            gate_table.append([gate, row, len(members), "%.3f" % activity[gate + ".GATE"][1],
                               "%.3f" % pulses[gate] if pulses.get(gate) is not None else "–",
                               "%.3f" % (sum(loads(name, register_clock[name][0]) for name in members) / len(members))])

    lines = du.generated_line("power_breakdown.py", "power-breakdown", run)
    lines += textwrap.wrap(
        "Registers are counted by the path from their clock pin back to the clock port in the routed "
        "netlist. A free-running register is reached through buffers and inverters alone, a gated one "
        "through a clock gate (%s). For free-running registers the load figure is the toggle density of Q "
        "per clock cycle, which is a lower bound of the cycles in which a new value is loaded, since a load "
        "of the same value does not toggle. For gated registers the load figure is the static probability "
        "of the gate's enable (GATE), weighted by the registers behind each gate, which counts every cycle "
        "in which the register is clocked. Both come from the activity of sign-off's power run. Register "
        "power is in mW, and untraced registers have no path to a clock port (spare flops)." % du.CLOCK_GATE,
        79) + [""]
    lines += du.rst_table(["Unit", "Free-running", "Gated", "Gates", "Untraced", "Free (mW)", "Gated (mW)",
                           "Q toggles per cycle, free", "Enable, gated", "Q toggles per cycle, gated"],
                          table) + [""]
    lines += textwrap.wrap(
        "Each clock gate is listed with the static probability of its enable and the share of cycles in "
        "which its gated clock pulses (GCLK toggle rate over twice the clock frequency).", 79) + [""]
    lines += du.rst_table(["Gate", "Unit", "Registers", "Enable", "Pulses per cycle", "Q toggles per cycle"],
                          gate_table)
    return lines


# ============================================================================
# SRAM use
# ============================================================================

def sram_table(rows, design, activity, functions, run):
    table = []
    for name, cell, values in rows:
        if not cell.startswith(du.MACRO_PREFIX):
            continue
        ports = [port for port in ("A", "B") if "%s_MEN" % port in design.pins[name]]
        if not ports:
            raise du.InputError("%s (%s) has no memory enable pin" % (name, cell))
        for port in ports:
            probability = {}
            for pin in ("MEN", "REN", "WEN", "BIST_EN"):
                found = activity.get("%s.%s_%s" % (name, port, pin))
                if found is None:
                    raise du.InputError("no activity for %s.%s_%s" % (name, port, pin))
                probability[pin] = found[1]
            if probability["BIST_EN"] > 0:
                raise du.InputError("%s: %s_BIST_EN is asserted in the workload" % (name, port))
            enable, read, write = probability["MEN"], probability["REN"], probability["WEN"]
            low = max(read, write) if enable > 0 else 0.0
            high = min(enable, read + write)
            nets = [design.pins[name]["%s_%s" % (port, pin)] for pin in ("MEN", "REN", "WEN")]
            tables, _ = du.cone_tables(design, functions, nets)
            method = "bounds"
            if tables:
                men, ren, wen = (tables[net] for net in nets)
                if men & ~ren & ~wen == 0:
                    low = high = enable
                    method = "logic, MEN implies REN or WEN"
                elif ren & wen == 0 and ren & ~men == 0 and wen & ~men == 0:
                    low = high = read + write
                    method = "logic, REN and WEN exclusive"
            table.append([name if port == ports[0] else "", cell if port == ports[0] else "",
                          "%.3f" % (values[3] * 1e3) if port == ports[0] else "", port,
                          "%.3f" % enable, "%.3f" % read, "%.3f" % write,
                          "%.3f" % high if low == high else "%.3f to %.3f" % (min(low, high), high),
                          "%.3f" % max(enable - high, 0.0), method])

    lines = du.generated_line("power_breakdown.py", "power-breakdown", run)
    lines += textwrap.wrap(
        "The macros' datasheets give MEN, REN and WEN of each port as active high, sampled at the rising "
        "clock edge, with no operation where MEN is high and REN and WEN are low. The figures below are the "
        "static probabilities of these pins in sign-off's power run, so each is a share of the workload's "
        "cycles. The activity holds no joint probability, so the share of cycles with a read or a write is "
        "given as bounds (at least the larger of REN and WEN, at most the smaller of MEN and their sum), "
        "unless the logic that drives the three pins decides it. That logic is traced back through "
        "combinational cells to a common set of nets, and its truth table shows whether MEN can be high "
        "with neither REN nor WEN, or whether REN and WEN exclude each other within MEN. "
        "The idle figure is the least share in which the macro is enabled with neither. BIST_EN is low "
        "throughout. Power is in mW.", 79) + [""]
    lines += du.rst_table(["Macro", "Cell", "Power", "Port", "MEN", "REN", "WEN", "Read or write", "Idle, at least",
                           "Method"],
                          table)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Break the workload power down by unit.")
    parser.add_argument("--signoff", required=True, help="the sign-off run's output folder")
    parser.add_argument("--netlist", required=True, help="the routed netlist that the power run read")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty, for the cells' functions")
    parser.add_argument("--instances", help="power table, by default the run's own")
    parser.add_argument("--run", help="run name for the generated line")
    parser.add_argument("--output-dir", required=True)
    args = parser.parse_args()

    try:
        figures, total_text = report_figures(args.signoff)
        rows = du.read_instances(args.instances or os.path.join(args.signoff, "power", "instances.tsv"))
        clock_group, _ = du.clock_periods(os.path.join(args.signoff, "power"))
        activity = du.read_activity(os.path.join(args.signoff, "activity", "activity.tcl"))
        design = du.Design(args.netlist, args.lef)
        clock_cell, register_clock = du.trace_clocks(design)
        frequency = {}
        for clock in du.CLOCKS:
            if clock not in activity or activity[clock][0] <= 0:
                raise du.InputError("no activity for the clock port %s" % clock)
            frequency[clock] = activity[clock][0] / 2.0
        fixed = set(clock_group) | {name for name, cell in design.cells.items()
                                    if du.SPARE_CELLS.match(name) or du.PORT_CELLS.match(name)}
        blocks = du.assign_blocks(design, fixed)
        power_lines, placed = power_table(rows, design, clock_group, clock_cell, blocks, figures, total_text,
                                          args.run)
        register_lines = register_table(rows, design, clock_cell, register_clock, activity, blocks, placed, frequency, args.run)
        sram_lines = sram_table(rows, design, activity, du.read_functions(args.liberty), args.run)
    except du.InputError as error:
        print("power-breakdown: FAIL: %s" % error)
        return 1

    os.makedirs(args.output_dir, exist_ok=True)
    for name, lines in (("power.rst", power_lines), ("registers.rst", register_lines), ("srams.rst", sram_lines)):
        path = os.path.join(args.output_dir, name)
        with open(path, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines) + "\n")
        print("power-breakdown: table %s" % path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
