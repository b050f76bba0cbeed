#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_timing.py
# Timing views against static timing at the ports
# ----------------------------------------------------------------------------

import argparse
import collections
import fnmatch
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

INTERFACES = (
    ("Stream input", ("s_axis_*",)),
    ("Stream output", ("m_axis_*",)),
    ("AXI4-Lite", ("s_axil_*",)),
    ("Test", ("scan_*", "test_mode")),
)

# Figure, port direction, timing side, worst is the largest (or least).
FIGURES = (
    ("setup", "input", "max", max),
    ("hold", "input", "min", max),
    ("clock to output, worst", "output", "max", max),
    ("clock to output, best", "output", "min", min),
)

PASSES = ("signoff", "no_uncertainty", "no_derate")
UNREAD_ARCS = {"setup_falling", "hold_falling", "falling_edge"}
LIMIT_PS = 10.0


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def interface_of(port):
    for name, patterns in INTERFACES:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


def output_load(sdc_path):
    """The set_load of the SDC on all outputs, in pF."""
    try:
        with open(sdc_path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (sdc_path, error.strerror))
    loads = re.findall(r"^\s*set_load\s+([-\d.eE]+)\s+\[all_outputs\]", text, re.M)
    if len(loads) != 1:
        raise InputError("%s sets the load of all outputs %d times, not once" % (sdc_path, len(loads)))
    return float(loads[0])


def cell_derates(sdc_path):
    """The SDC's early and late cell delay derates, where it sets both."""
    with open(sdc_path, encoding="utf-8") as handle:
        text = handle.read()
    found = {}
    for side, value in re.findall(r"^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s*$", text, re.M):
        found[side] = float(value)
    return found if len(found) == 2 else None


def derated_match(views, paths, derates):
    """Largest difference at any output between timing and the view's
    clock-to-output scaled by the SDC's cell derates, in ns."""
    largest = 0.0
    for (name, port), sides in paths.items():
        if name != "signoff" or sides["direction"] != "output":
            continue
        for side, factor in (("max", derates["late"]), ("min", derates["early"])):
            row = sides.get(side)
            view = views.get(port, {}).get(side, {}).get(row["register_clock"]) if row else None
            if view is not None:
                largest = max(largest, abs(row["value"] - view * factor))
    return largest


def liberty_figures(path, design, load):
    """{port: {side: {clock: ns}}} from the view's tables at zero slew."""
    library = liberty.read(path)
    found = collections.defaultdict(lambda: collections.defaultdict(dict))
    pins = liberty.pins(liberty.cell(library, design))
    if not pins:
        raise InputError("%s: %s has no pins" % (path, design))
    for name, pin in pins.items():
        direction = pin.attributes.get("direction")
        timings = pin.find("timing")
        unread = {timing.attributes.get("timing_type") for timing in timings} & UNREAD_ARCS
        if unread:
            raise InputError("%s: %s has %s arcs, which are not read" % (path, name, ", ".join(sorted(unread))))
        if direction == "input":
            for timing in timings:
                kind = timing.attributes.get("timing_type", "")
                side = {"setup_rising": "max", "hold_rising": "min"}.get(kind)
                if side is None:
                    continue
                clock = timing.attributes.get("related_pin")
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                values = [liberty.Table(library, table).lookup(point)
                          for table in timing.groups if table.kind in ("rise_constraint", "fall_constraint")]
                if not values:
                    raise InputError("%s: %s has a %s arc without tables" % (path, name, kind))
                found[name][side][clock] = max(values + [found[name][side].get(clock, -1e9)])
        elif direction == "output":
            edges = [timing for timing in timings if timing.attributes.get("timing_type") == "rising_edge"]
            capacitance = float(pin.attributes.get("capacitance", "0"))
            point = {"input_net_transition": 0.0, "total_output_net_capacitance": load + capacitance}
            for clock in sorted({timing.attributes.get("related_pin") for timing in edges}):
                groups = [timing for timing in edges if timing.attributes.get("related_pin") == clock]

                # The views give the early times in the group with an sdf_cond
                # and the late times in the other.
                early = [timing for timing in groups if "sdf_cond" in timing.attributes]
                late = [timing for timing in groups if "sdf_cond" not in timing.attributes]
                if len(groups) > 2 or len(late) != 1 or len(early) > 1:
                    raise InputError("%s: %s has %d clock-to-output arcs from %s, not one late and at most "
                                     "one early" % (path, name, len(groups), clock))
                for side, timing, pick in (("max", late[0], max), ("min", (early or late)[0], min)):
                    values = [liberty.Table(library, table).lookup(point)
                              for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
                    if not values:
                        raise InputError("%s: %s has a clock-to-output arc without tables" % (path, name))
                    found[name][side][clock] = pick(values)
    return found


def timing_figures(path):
    """Per pass {port: {side: row}} and the mean clock arrivals, from the timing session."""
    paths = collections.defaultdict(dict)
    means = {}
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))
    if not lines or not lines[0].startswith("record\t"):
        raise InputError("%s has no header line" % path)
    header = lines[0].split("\t")
    for number, line in enumerate(lines[1:], 2):
        fields = dict(zip(header, line.split("\t")))
        if len(fields) != len(header):
            raise InputError("%s:%d: %d fields, not %d" % (path, number, len(line.split("\t")), len(header)))
        try:
            if fields["record"] == "mean":
                means[fields["clock"]] = float(fields["value_ns"])
            elif fields["record"] == "path":
                row = None
                if fields["clock"] != "-":
                    row = {"clock": fields["clock"], "register_clock": fields["register_clock"],
                           "value": float(fields["value_ns"]), "external": float(fields["external_ns"]),
                           "interval": float(fields["interval_ns"])}
                paths[(fields["pass"], fields["port"])][fields["side"]] = row
                paths[(fields["pass"], fields["port"])]["direction"] = fields["direction"]
            else:
                raise ValueError(fields["record"])
        except ValueError as error:
            raise InputError("%s:%d: cannot read '%s' (%s)" % (path, number, line, error))
    passes = {name for name, _ in paths}
    if passes != set(PASSES):
        raise InputError("%s holds the passes %s, not %s" % (path, ", ".join(sorted(passes)), ", ".join(PASSES)))
    if not means:
        raise InputError("%s holds no mean clock arrival" % path)
    return paths, means


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def allowed(figure, row, mean):
    """The SDC's budget moved from the mean clock arrival to the clock port."""
    if figure == "setup":
        return row["interval"] - row["external"] - mean
    if figure == "hold":
        return mean + row["external"] - row["interval"]
    if figure == "clock to output, worst":
        return row["interval"] + mean - row["external"]
    return mean - row["external"]


def worst(items, pick):
    """(value, port) of the worst item, or None."""
    if not items:
        return None
    value = pick(value for value, _ in items)
    return value, sorted(port for item_value, port in items if item_value == value)[0]


def compare(corner, views, paths, means):
    rows = []
    ports = sorted({port for _, port in paths})
    unknown = [port for port in ports if interface_of(port) is None]
    if unknown:
        raise InputError("ports outside every interface: %s" % ", ".join(unknown[:5]))
    untimed = sorted(port for port in views if interface_of(port) and ("signoff", port) not in paths)
    if untimed:
        raise InputError("ports of the view that the timing session left out: %s" % ", ".join(untimed[:5]))
    for interface, _ in INTERFACES:
        members = [port for port in ports if interface_of(port) == interface]
        for figure, direction, side, pick in FIGURES:
            chosen = [port for port in members if paths[("signoff", port)]["direction"] == direction]
            clocks = sorted({clock for port in chosen for clock in views.get(port, {}).get(side, {})} |
                            {row["register_clock"] for port in chosen
                             for row in [paths[("signoff", port)].get(side)] if row})
            for clock in clocks:
                entry = {"corner": corner, "interface": interface, "figure": figure, "clock": clock}
                entry["view"] = worst([(views[port][side][clock], port) for port in chosen
                                       if clock in views.get(port, {}).get(side, {})], pick)
                for name in PASSES:
                    entry[name] = worst([(row["value"], port) for port in chosen
                                         for row in [paths[(name, port)].get(side)]
                                         if row and row["register_clock"] == clock], pick)
                budgets = [(allowed(figure, row, means[row["clock"]]), row) for port in chosen
                           for row in [paths[("signoff", port)].get(side)] if row and row["register_clock"] == clock]
                entry["budget"] = None
                if budgets:
                    tight = (max if figure == "clock to output, best" else min)(value for value, _ in budgets)
                    entry["budget"] = (tight, [row for value, row in budgets if value == tight][0])
                entry["pins"] = per_pin(views, paths, chosen, side, clock)
                rows.append(entry)
    return rows


def per_pin(views, paths, ports, side, clock):
    """Ports with an arc or a path on one side only, and per pass the largest
    difference of a port between timing and the view, with that port."""
    one_sided = []
    largest = {name: (0.0, None) for name in PASSES}
    for port in ports:
        view = views.get(port, {}).get(side, {}).get(clock)
        for name in PASSES:
            row = paths[(name, port)].get(side)
            timed = row["value"] if row and row["register_clock"] == clock else None
            if (view is None) != (timed is None):
                if name == "signoff":
                    one_sided.append(port)
            elif view is not None and abs(timed - view) > abs(largest[name][0]):
                largest[name] = (timed - view, port)
    return one_sided, largest


def silent_ports(paths, views):
    """Ports that neither the views nor the timing time."""
    return sorted(port for (name, port), sides in paths.items() if name == "signoff"
                  and not sides.get("max") and not sides.get("min") and not views.get(port))


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def wrap(text, width=79):
    return textwrap.wrap(text, width, break_on_hyphens=False)


def table(header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(str(value).ljust(width) for value, width in zip(line, widths)).rstrip() for line in rows]
    return text + [rule]


def ns(value):
    if value is None:
        return "–"
    return ("%.3f" % (0.0 if abs(value) < 0.0005 else value)).replace("-", "−")


def ps(value):
    rounded = round(value * 1000.0)
    return "0" if rounded == 0 else ("%+d" % rounded).replace("-", "−")


def budget_text(figure, budget):
    if budget is None:
        return "–", "–"
    value, row = budget
    sign = "≥" if figure == "clock to output, best" else "≤"
    kind = "input" if figure in ("setup", "hold") else "output"
    side = "max" if figure in ("setup", "clock to output, worst") else "min"
    return "%s %s" % (sign, ns(value)), "%s %s %s" % (kind, side, ns(row["external"]))


def cause(entry):
    """The differences of each pass from the view, and what explains them."""
    view = entry["view"][0]
    differences = [entry[name][0] - view for name in PASSES]
    _, largest = entry["pins"]
    uncertainty = abs(differences[0] - differences[1]) * 1000.0 > LIMIT_PS / 2
    if abs(differences[1]) * 1000.0 <= LIMIT_PS:
        matched, text = "no_uncertainty", "the view leaves out the clock uncertainty and holds the derates"
    elif abs(differences[2]) * 1000.0 <= LIMIT_PS:
        matched = "no_derate"
        text = "the view leaves out the %sderates" % ("clock uncertainty and the " if uncertainty else "")
    else:
        return differences, "not explained by the clock uncertainty or the derates"
    spread, port = largest[matched]
    if abs(spread) * 1000.0 > LIMIT_PS:
        return differences, "not explained: %s differs by %s ps once they are taken out" % (port, ps(spread))
    return differences, text


def report(rows, corners, means, load, run, silent, derated):
    lines = []
    if run:
        lines += [".. Generated by scripts/port_timing.py from run %s. Do not edit; rerun" % run,
                  "   the port-timing target instead.", ""]
    lines += [
        "The views are read at zero slew on the clock and data pins, which is how they",
        "were written (no driving cell), and at %.3f pF of external load on every output" % load,
        "(the SDC's set_load) plus the output pin's own capacitance, interpolated on the",
        "load axis. Static timing reads the routed block at the same corner with its",
        "SPEF and the functional SDC without set_driving_cell. Every figure counts from",
        "the clock edge at the block's clock port. The SDC counts its budgets from the",
        "mean clock arrival L at the registers, so each budget is moved to the port by",
        "L: setup at most T − D − L, hold at most L, worst clock-to-output at most",
        "T − D + L and best clock-to-output at least L, for the external delay D and",
        "the launch-to-capture interval T. L is measured in the same session.",
        "",
    ]
    mean_rows = [[corner, clock, ns(means[corner][clock])] for corner in corners for clock in sorted(means[corner])]
    lines += ["The mean clock arrival L is given below in ns.", ""]
    lines += table(["Corner", "Clock", "L"], mean_rows) + [""]

    header = ["Interface", "Clock", "Figure", "View", "Timing", "Diff. (ps)", "At the port", "SDC, from L"]
    for corner in corners:
        body = []
        for entry in (entry for entry in rows if entry["corner"] == corner):
            view, timed = entry["view"], entry["signoff"]
            difference = ps(timed[0] - view[0]) if view and timed else "–"
            budget, sdc = budget_text(entry["figure"], entry["budget"])
            body.append([entry["interface"], entry["clock"], entry["figure"], ns(view[0] if view else None),
                         ns(timed[0] if timed else None), difference, budget, sdc])
        lines += ["At the %s corner the ports give the figures below, in ns." % corner, ""]
        lines += table(header, body) + [""]

    listed = []
    for entry in rows:
        view, timed = entry["view"], entry["signoff"]
        one_sided, _ = entry["pins"]
        if one_sided:
            listed.append([entry["corner"], entry["interface"], entry["clock"], entry["figure"], "–", "–", "–",
                           "not explained: arc and path disagree on %s" % ", ".join(one_sided[:4])])
            continue
        if not view or not timed:
            continue
        differences, text = cause(entry)
        if abs(differences[0]) * 1000.0 > LIMIT_PS or text.startswith("not explained"):
            listed.append([entry["corner"], entry["interface"], entry["clock"], entry["figure"]] +
                          [ps(value) for value in differences] + [text])
    lines += ["Every difference over %d ps between a view and static timing is listed below." % LIMIT_PS,
              "The same session times the ports again without the clock uncertainty, and",
              "then without the derates as well. A pass that comes within %d ps of the view" % LIMIT_PS,
              "at every port names the cause. Differences are timing less view, in ps.", ""]
    if listed:
        lines += table(["Corner", "Interface", "Clock", "Figure", "As signed off", "No uncertainty",
                        "No derates", "Cause"], listed)
    else:
        lines += ["No difference is over %d ps." % LIMIT_PS]
    if derated is None:
        lines += ["", "The SDC sets no early and late cell derates to scale the views with."]
    else:
        factors, largest = derated
        lines += [""] + wrap(
            "With the SDC's cell derates (%.2f late, %.2f early) applied to the views' clock-to-output arcs, "
            "the views come within %.0f ps of static timing at every output." % (
                factors["late"], factors["early"], max(largest.values()) * 1000.0 + 0.5))
    if silent:
        lines += [""] + wrap(
            "The ports %s have neither an arc in the views nor a timed path. The functional SDC holds them "
            "constant by case analysis, or the design does not read them." % ", ".join(silent))
    return lines, listed


def main():
    parser = argparse.ArgumentParser(description="Compare the timing views with static timing at the ports.")
    parser.add_argument("--corner", action="append", required=True, metavar="NAME:LIB:TSV",
                        help="corner name, its timing view and the port timing session's table")
    parser.add_argument("--sdc", required=True, help="the functional SDC that the views were written from")
    parser.add_argument("--design", default="az_focuser")
    parser.add_argument("--run", help="run name for the generated line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        load = output_load(args.sdc)
        factors = cell_derates(args.sdc)
        largest = {}
        rows = []
        corners = []
        means = {}
        silent = set()
        for spec in args.corner:
            if spec.count(":") != 2:
                raise InputError("--corner %s is not NAME:LIB:TSV" % spec)
            corner, lib_path, tsv_path = spec.split(":")
            views = liberty_figures(lib_path, args.design, load)
            paths, means[corner] = timing_figures(tsv_path)
            corners.append(corner)
            rows += compare(corner, views, paths, means[corner])
            silent |= set(silent_ports(paths, views))
            if factors:
                largest[corner] = derated_match(views, paths, factors)
        lines, listed = report(rows, corners, means, load, args.run, sorted(silent),
                               (factors, largest) if factors else None)
    except (InputError, liberty.ParseError) as error:
        print("port-timing: FAIL: %s" % error)
        return 1

    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    unexplained = [line for line in listed if line[-1].startswith("not explained")]
    print("port-timing: %d rows, %d differences over %d ps, %d not explained, table %s" % (
        len(rows), len(listed), LIMIT_PS, len(unexplained), args.output))
    if unexplained:
        print("port-timing: FAIL: %d differences are not explained by the uncertainty or the derates" %
              len(unexplained))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
