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
MODE_NAMES = {"func": "functional", "shift": "shift"}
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
            for clock, row in sides.get(side, {}).items():
                view = views.get(port, {}).get(side, {}).get(clock)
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


def timing_figures(path, mode, corner):
    """Per pass and port {side: {register clock: row}} with the port's direction, and the mean
    clock arrivals, from the timing session."""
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
        if (fields.get("mode"), fields.get("corner")) != (mode, corner):
            raise InputError("%s:%d: timed in mode %s at corner %s, not in mode %s at corner %s" % (
                path, number, fields.get("mode"), fields.get("corner"), mode, corner))
        try:
            if fields["record"] == "mean":
                means[fields["clock"]] = float(fields["value_ns"])
            elif fields["record"] == "path":
                sides = paths[(fields["pass"], fields["port"])]
                sides["direction"] = fields["direction"]
                rows = sides.setdefault(fields["side"], {})
                if fields["clock"] != "-":
                    clock = fields["register_clock"]
                    if clock in rows:
                        raise ValueError("a second %s path to %s" % (fields["side"], clock))
                    rows[clock] = {"clock": fields["clock"], "register_clock": clock,
                                   "value": float(fields["value_ns"]), "external": float(fields["external_ns"]),
                                   "interval": float(fields["interval_ns"])}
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


def compare(mode, corner, views, paths, means):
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
                            {clock for port in chosen for clock in paths[("signoff", port)].get(side, {})})
            for clock in clocks:
                entry = {"mode": mode, "corner": corner, "interface": interface, "figure": figure, "clock": clock}
                entry["view"] = worst([(views[port][side][clock], port) for port in chosen
                                       if clock in views.get(port, {}).get(side, {})], pick)
                for name in PASSES:
                    entry[name] = worst([(row["value"], port) for port in chosen
                                         for row in [paths[(name, port)].get(side, {}).get(clock)] if row], pick)
                budgets = [(allowed(figure, row, means[row["clock"]]), row) for port in chosen
                           for row in [paths[("signoff", port)].get(side, {}).get(clock)] if row]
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
            row = paths[(name, port)].get(side, {}).get(clock)
            timed = row["value"] if row else None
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


def mode_name(mode):
    return MODE_NAMES.get(mode, mode)


def report(rows, views, means, loads, run, silent, derated):
    """The report's lines and the listed differences, for views as (mode, corner)."""
    lines = []
    if run:
        lines += [".. Generated by scripts/port_timing.py from run %s. Do not edit; rerun" % run,
                  "   the port-timing target instead.", ""]
    modes = list(dict.fromkeys(mode for mode, _ in views))
    if len(set(loads.values())) == 1:
        load_text = "%.3f pF of external load on every output (the SDC's set_load)" % list(loads.values())[0]
    else:
        load_text = "the external load of the mode's SDC on every output (%s)" % ", ".join(
            "%.3f pF in %s mode" % (loads[mode], mode_name(mode)) for mode in modes)
    lines += wrap(
        "The views are read at zero slew on the clock and data pins, which is how they were written (no "
        "driving cell), and at %s plus the output pin's own capacitance, interpolated on the load axis. "
        "Static timing reads the routed block at the same corner with its SPEF and the SDC of the view's "
        "mode without set_driving_cell. Every figure counts from the clock edge at the block's clock port. "
        "The SDC counts its budgets from the mean clock arrival L at the registers, so each budget is moved "
        "to the port by L: setup at most T − D − L, hold at most L, worst clock-to-output at most T − D + L "
        "and best clock-to-output at least L, for the external delay D and the launch-to-capture interval T. "
        "L is measured in the same session." % load_text) + [""]
    mean_rows = [[mode, corner, clock, ns(means[(mode, corner)][clock])]
                 for mode, corner in views for clock in sorted(means[(mode, corner)])]
    lines += ["The mean clock arrival L is given below in ns.", ""]
    lines += table(["Mode", "Corner", "Clock", "L"], mean_rows) + [""]

    header = ["Interface", "Clock", "Figure", "View", "Timing", "Diff. (ps)", "At the port", "SDC, from L"]
    for mode, corner in views:
        body = []
        for entry in (entry for entry in rows if (entry["mode"], entry["corner"]) == (mode, corner)):
            view, timed = entry["view"], entry["signoff"]
            difference = ps(timed[0] - view[0]) if view and timed else "–"
            budget, sdc = budget_text(entry["figure"], entry["budget"])
            body.append([entry["interface"], entry["clock"], entry["figure"], ns(view[0] if view else None),
                         ns(timed[0] if timed else None), difference, budget, sdc])
        lines += ["In %s mode at the %s corner the ports give the figures below, in ns." % (
            mode_name(mode), corner), ""]
        lines += table(header, body) + [""]

    listed = []
    for entry in rows:
        view, timed = entry["view"], entry["signoff"]
        one_sided, _ = entry["pins"]
        place = [entry["mode"], entry["corner"], entry["interface"], entry["clock"], entry["figure"]]
        if one_sided:
            text = "not explained: arc and path disagree on %s" % ", ".join(one_sided[:4])
            listed.append(place + ["–", "–", "–", text])
            continue
        if not view or not timed:
            continue
        differences, text = cause(entry)
        if abs(differences[0]) * 1000.0 > LIMIT_PS or text.startswith("not explained"):
            listed.append(place + [ps(value) for value in differences] + [text])
    lines += ["Every difference over %d ps between a view and static timing is listed below." % LIMIT_PS,
              "The same session times the ports again without the clock uncertainty, and",
              "then without the derates as well. A pass that comes within %d ps of the view" % LIMIT_PS,
              "at every port names the cause. Differences are timing less view, in ps.", ""]
    if listed:
        lines += table(["Mode", "Corner", "Interface", "Clock", "Figure", "As signed off", "No uncertainty",
                        "No derates", "Cause"], listed)
    else:
        lines += ["No difference is over %d ps." % LIMIT_PS]
    for mode in modes:
        if mode not in derated:
            lines += [""] + wrap("The %s SDC sets no early and late cell derates to scale the views with." %
                                 mode_name(mode))
            continue
        factors, largest = derated[mode]
        lines += [""] + wrap(
            "With the cell derates of the %s SDC (%.2f late, %.2f early) applied to the views' clock-to-output "
            "arcs, the %s views come within %.0f ps of static timing at every output." % (
                mode_name(mode), factors["late"], factors["early"], mode_name(mode), largest * 1000.0 + 0.5))
    for mode in modes:
        if silent.get(mode):
            lines += [""] + wrap(
                "In %s mode the ports %s have neither an arc in the views nor a timed path. The mode's SDC holds "
                "them constant by case analysis, or the design does not read them." % (
                    mode_name(mode), ", ".join(silent[mode])))
    return lines, listed


def main():
    parser = argparse.ArgumentParser(description="Compare the timing views with static timing at the ports.")
    parser.add_argument("--view", action="append", required=True, metavar="MODE:CORNER:LIB:TSV",
                        help="mode and corner of the timing, the view and the port timing session's table")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE:SDC",
                        help="the SDC that a mode's views were written from")
    parser.add_argument("--design", default="az_focuser")
    parser.add_argument("--run", help="run name for the generated line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        sdcs = {}
        for spec in args.sdc:
            mode, _, path = spec.partition(":")
            if not mode or not path or mode in sdcs:
                raise InputError("--sdc %s is not MODE:SDC for a mode of its own" % spec)
            sdcs[mode] = path
        loads = {mode: output_load(path) for mode, path in sdcs.items()}
        factors = {mode: cell_derates(path) for mode, path in sdcs.items()}
        largest = collections.defaultdict(float)
        rows = []
        views = []
        means = {}
        silent = collections.defaultdict(set)
        for spec in args.view:
            if spec.count(":") != 3:
                raise InputError("--view %s is not MODE:CORNER:LIB:TSV" % spec)
            mode, corner, lib_path, tsv_path = spec.split(":")
            if mode not in sdcs:
                raise InputError("--view %s is of the mode %s, which no --sdc names" % (spec, mode))
            if (mode, corner) in means:
                raise InputError("--view %s repeats mode %s at corner %s" % (spec, mode, corner))
            view_figures = liberty_figures(lib_path, args.design, loads[mode])
            paths, means[(mode, corner)] = timing_figures(tsv_path, mode, corner)
            views.append((mode, corner))
            rows += compare(mode, corner, view_figures, paths, means[(mode, corner)])
            silent[mode] |= set(silent_ports(paths, view_figures))
            if factors[mode]:
                largest[mode] = max(largest[mode], derated_match(view_figures, paths, factors[mode]))
        unused = sorted(set(sdcs) - {mode for mode, _ in views})
        if unused:
            raise InputError("no view of the mode %s, which --sdc names" % ", ".join(unused))
        derated = {mode: (factors[mode], largest[mode]) for mode in sdcs if factors[mode]}
        lines, listed = report(rows, views, means, loads, args.run,
                               {mode: sorted(ports) for mode, ports in silent.items()}, derated)
    except (InputError, liberty.ParseError) as error:
        print("port-timing: FAIL: %s" % error)
        return 1

    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    unexplained = [line for line in listed if line[-1].startswith("not explained")]
    print("port-timing: %d views, %d rows, %d differences over %d ps, %d not explained, table %s" % (
        len(views), len(rows), len(listed), LIMIT_PS, len(unexplained), args.output))
    if unexplained:
        print("port-timing: FAIL: %d differences are not explained by the uncertainty or the derates" %
              len(unexplained))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
