#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# liberty_ports.py
# Port arcs of two sets of timing views compared
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

# Figure, timing types, tables, and whether the worst is the largest.
FIGURES = (
    ("setup", ("setup_rising", "setup_falling"), ("rise_constraint", "fall_constraint"), max),
    ("hold", ("hold_rising", "hold_falling"), ("rise_constraint", "fall_constraint"), max),
    ("clock to output, min", ("rising_edge", "falling_edge"), ("cell_rise", "cell_fall"), min),
    ("clock to output, max", ("rising_edge", "falling_edge"), ("cell_rise", "cell_fall"), max),
    ("insertion, min", ("min_clock_tree_path",), ("cell_rise", "cell_fall"), min),
    ("insertion, max", ("max_clock_tree_path",), ("cell_rise", "cell_fall"), max),
)
ORDER = [figure[0] for figure in FIGURES]


class InputError(Exception):
    pass


def port_group(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


def view_figures(path, design, slew, load):
    """{(group, clock, figure): (value in ns, bits)} and the set of port bits of one view."""
    try:
        return read_view(path, design, slew, load)
    except liberty.ParseError as error:
        raise InputError(str(error) if path in str(error) else "%s: %s" % (path, error))


def read_view(path, design, slew, load):
    library = liberty.read(path)
    pins = liberty.pins(liberty.cell(library, design))
    if not pins:
        raise InputError("%s: %s has no pins" % (path, design))

    values = {}
    bits = collections.defaultdict(set)
    for name, pin in pins.items():
        group = port_group(name)
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            for figure, kinds, tables, worst in FIGURES:
                if kind not in kinds:
                    continue
                clock = timing.attributes.get("related_pin", "–")
                capacitance = float(pin.attributes.get("capacitance", "0"))
                point = {"related_pin_transition": slew, "constrained_pin_transition": slew,
                         "input_net_transition": slew, "total_output_net_capacitance": load + capacitance}
                found = [liberty.Table(library, table).lookup(point)
                         for table in timing.groups if table.kind in tables]
                if not found:
                    raise InputError("%s: the %s arc of %s has no %s table" % (path, kind, name, " or ".join(tables)))
                key = (group, clock, figure)
                values[key] = worst(found + ([values[key]] if key in values else []))
                bits[key].add(name)
    return {key: (value, len(bits[key])) for key, value in values.items()}, set(pins)


def compare(old, new):
    """Rows of one mode and corner, in port and figure order."""
    rows = []
    for key in sorted(set(old) | set(new), key=lambda key: (key[0], key[1], ORDER.index(key[2]))):
        before = old.get(key)
        after = new.get(key)
        bits = (after or before)[1]
        rows.append(key + (bits, before[0] if before else None, after[0] if after else None))
    return rows


def number(value, digits=3):
    return "–" if value is None else "%.*f" % (digits, value)


def rst_table(header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(str(value).ljust(width) for value, width in zip(line, widths)).rstrip() for line in rows]
    return text + [rule]


def main():
    parser = argparse.ArgumentParser(description="Compare the port arcs of two sets of timing views.")
    parser.add_argument("--old", required=True, help="folder of the earlier views")
    parser.add_argument("--new", required=True, help="folder of the later views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--view", action="append", required=True, metavar="MODE.CORNER")
    parser.add_argument("--slew", type=float, default=0.0, help="transition of clock and data pins in ns")
    parser.add_argument("--load", type=float, default=0.020, help="load on every output in pF")
    parser.add_argument("--names", default="old,new", help="column names of the two sets")
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--run", help="run name for the generated line")
    args = parser.parse_args()
    old_name, _, new_name = args.names.partition(",")

    tables = collections.OrderedDict()
    failures = []
    try:
        for view in args.view:
            if not re.match(r"^\w+\.\w+$", view):
                raise InputError("view %s is not named as MODE.CORNER" % view)
            sets = []
            for folder in (args.old, args.new):
                path = os.path.join(folder, "%s.%s.lib" % (args.design, view))
                if not os.path.isfile(path):
                    raise InputError("%s does not exist" % path)
                sets.append(view_figures(path, args.design, args.slew, args.load))
            (old, old_ports), (new, new_ports) = sets
            for ports, folder in ((old_ports - new_ports, args.old), (new_ports - old_ports, args.new)):
                if ports:
                    names = sorted(ports)
                    failures.append("%s: ports only in %s: %s%s" % (view, folder, ", ".join(names[:3]),
                                                                    " and %d more" % (len(names) - 3) if len(names) > 3 else ""))
            tables[view] = compare(old, new)
    except InputError as error:
        print("liberty-ports: FAIL: cannot compare: %s" % error)
        return 1

    generated = "Generated by scripts/liberty_ports.py%s. Do not edit; rerun the liberty-ports target instead." % (
        " from run %s" % args.run if args.run else "")
    tsv = ["# " + generated,
           "\t".join(("mode", "corner", "ports", "bits", "clock", "figure", "%s_ns" % old_name, "%s_ns" % new_name,
                      "difference_ps"))]
    text = textwrap.wrap(generated, 76, initial_indent=".. ", subsequent_indent="   ") + [""]
    text += textwrap.wrap(
        "Each table gives the port arcs of one view of the block, %s against %s. A bus is one row, with the "
        "worst of its bits and of the rise and fall tables: the largest setup and hold constraint, the least "
        "and the largest clock-to-output time and clock insertion. The tables are read at %.3g ns on the clock "
        "and data pins and with %.3g pF on every output. Times are in ns and differences in ps." % (
            new_name, old_name, args.slew, args.load), 79) + [""]
    changed = 0
    for view, rows in tables.items():
        mode, corner = view.split(".")
        lines = []
        for group, clock, figure, bits, before, after in rows:
            difference = None if before is None or after is None else 1000.0 * (after - before)
            if difference is None or abs(difference) >= 0.5:
                changed += 1
            tsv.append("\t".join((mode, corner, group, str(bits), clock, figure, number(before, 5), number(after, 5),
                                  number(difference, 1))))
            lines.append([group, bits, clock, figure, number(before), number(after),
                          "–" if difference is None else "%+.0f" % difference if abs(difference) >= 0.5 else "0"])
        text += ["The %s view at the %s corner gives the arcs below." % (mode, corner), ""]
        text += rst_table(["Ports", "Bits", "Clock", "Figure", old_name.capitalize(), new_name.capitalize(),
                           "Diff. (ps)"], lines) + [""]
    missing = sum(1 for rows in tables.values() for row in rows if row[4] is None or row[5] is None)
    if missing:
        text += textwrap.wrap("A dash marks an arc that only one set holds (%d rows)." % missing, 79) + [""]

    for path, content in ((args.tsv, "\n".join(tsv) + "\n"), (args.rst, "\n".join(text).rstrip("\n") + "\n")):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w", encoding="utf-8") as handle:
            handle.write(content)
    print("\n".join(text))
    print("liberty-ports: %d views, %d rows, %d differ; tables %s, %s" % (
        len(tables), sum(len(rows) for rows in tables.values()), changed, args.tsv, args.rst))
    if failures:
        print("liberty-ports: FAIL: %s" % "; ".join(failures))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
