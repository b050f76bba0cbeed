#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# synth_compare.py
# Two synthesized netlists compared block by block
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import sys
import textwrap

import design_units as du

KINDS = ("registers", "clock gates", "logic", "buffers", "ties", "macros")


def kind_of(cell):
    if cell.startswith(du.MACRO_PREFIX):
        return "macros"
    if cell == du.CLOCK_GATE:
        return "clock gates"
    if du.is_register(cell):
        return "registers"
    if cell.startswith("sg13g2_buf"):
        return "buffers"
    if du.TIE_CELLS.match(cell):
        return "ties"
    return "logic"


def census(path, lefs):
    design = du.Design(os.path.join(path, "az_focuser.v"), lefs)
    fixed = {name for name in design.cells if du.SPARE_CELLS.match(name) or du.PORT_CELLS.match(name)}
    blocks = du.assign_blocks(design, fixed)
    count = collections.Counter()
    area = collections.Counter()
    types = collections.Counter()
    type_blocks = collections.defaultdict(collections.Counter)
    for name, cell in design.cells.items():
        block = blocks.get(name, "(no block)")
        kind = kind_of(cell)
        count[(block, kind)] += 1
        area[(block, kind)] += design.masters[cell].area
        types[cell] += 1
        type_blocks[cell][block] += 1
    return design, count, area, types, type_blocks


def registers(path):
    """Register sources of a synthesis and their fate."""
    found = {}
    name = os.path.join(path, "registers.tsv")
    try:
        with open(name, encoding="utf-8") as handle:
            for line in handle:
                if line.startswith("#"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 3:
                    raise du.InputError("%s: cannot read '%s'" % (name, line.strip()[:60]))
                found[fields[0]] = fields[1]
    except OSError as error:
        raise du.InputError("cannot read %s: %s" % (name, error.strerror))
    if not found:
        raise du.InputError("%s lists no register" % name)
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare two synthesized netlists by block and cell type.")
    parser.add_argument("--before", required=True, help="synthesis folder of the earlier netlist")
    parser.add_argument("--after", required=True, help="synthesis folder of the later netlist")
    parser.add_argument("--names", default="before,after", help="names of the two netlists")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output-dir", required=True)
    parser.add_argument("--run", help="run name for the generated line")
    args = parser.parse_args()
    before_name, after_name = args.names.split(",")

    try:
        before = census(args.before, args.lef)
        after = census(args.after, args.lef)
        before_registers = registers(args.before)
        after_registers = registers(args.after)
    except du.InputError as error:
        print("synth-compare: FAIL: %s" % error)
        return 1
    if set(before_registers) == set(after_registers) and before[3] == after[3]:
        print("synth-compare: FAIL: the two netlists have the same registers and cells, so one was given twice")
        return 1

    lines = du.generated_line("synth_compare.py", "synth-compare", args.run)
    lines += textwrap.wrap(
        "The synthesized netlist is flat. Registers, clock gates and macros keep their hierarchical names, "
        "and every other cell takes the block of the nearest named cell that it feeds, or else of the "
        "nearest one that feeds it, by the same rule as the power breakdown. Logic excludes buffers, ties, "
        "registers, clock gates and macros. Area is in um2.", 79) + [""]
    blocks = sorted({block for block, _ in before[1]} | {block for block, _ in after[1]})
    table = []
    totals = collections.Counter()
    for block in blocks:
        row = [block]
        for kind in ("registers", "clock gates", "logic", "buffers"):
            old, new = before[1][(block, kind)], after[1][(block, kind)]
            totals[(kind, 0)] += old
            totals[(kind, 1)] += new
            row.append("%d / %d" % (old, new) if old != new else str(old))
        old_area = sum(before[2][(block, kind)] for kind in KINDS)
        new_area = sum(after[2][(block, kind)] for kind in KINDS)
        logic_change = after[1][(block, "logic")] - before[1][(block, "logic")]
        row += ["%+d" % logic_change, "%.0f / %.0f" % (old_area, new_area), "%+.0f" % (new_area - old_area)]
        table.append(row)
    old_area = sum(before[2].values())
    new_area = sum(after[2].values())
    table.append(["all"] + ["%d / %d" % (totals[(kind, 0)], totals[(kind, 1)])
                            for kind in ("registers", "clock gates", "logic", "buffers")]
                 + ["%+d" % (totals[("logic", 1)] - totals[("logic", 0)]),
                    "%.0f / %.0f" % (old_area, new_area), "%+.0f" % (new_area - old_area)])
    lines += textwrap.wrap("Cells of %s against %s, by block:" % (before_name, after_name), 79) + [""]
    lines += du.rst_table(["Block", "Registers", "Clock gates", "Logic", "Buffers", "Logic change", "Area",
                           "Area change"], table) + [""]

    lines += textwrap.wrap("Cell types whose count changed, with the blocks that changed most:", 79) + [""]
    table = []
    for cell in sorted(set(before[3]) | set(after[3])):
        old, new = before[3][cell], after[3][cell]
        if old == new:
            continue
        change = collections.Counter(after[4][cell])
        change.subtract(before[4][cell])
        moved = sorted(((value, block) for block, value in change.items() if value), key=lambda item: -abs(item[0]))
        table.append([cell, old, new, "%+d" % (new - old), ", ".join("%s %+d" % (block, value)
                                                                    for value, block in moved[:3])])
    lines += du.rst_table(["Cell", before_name, after_name, "Change", "Largest changes"], table) + [""]

    added = sorted(set(after_registers) - set(before_registers))
    removed = sorted(set(before_registers) - set(after_registers))
    fate = sorted(name for name in set(before_registers) & set(after_registers)
                  if before_registers[name] != after_registers[name])
    lines += textwrap.wrap("Register sources that only one synthesis lists, or whose fate differs:", 79) + [""]
    table = [[name, "only in %s" % after_name, after_registers[name]] for name in added]
    table += [[name, "only in %s" % before_name, before_registers[name]] for name in removed]
    table += [[name, "fate", "%s / %s" % (before_registers[name], after_registers[name])] for name in fate]
    lines += du.rst_table(["Register", "Difference", "Fate"], table or [["none", "", ""]])

    os.makedirs(args.output_dir, exist_ok=True)
    path = os.path.join(args.output_dir, "synthesis.rst")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("synth-compare: table %s" % path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
