#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spef_compare.py
# Net-by-net comparison of two SPEF files
# ----------------------------------------------------------------------------

import argparse
import heapq
import math
import re
import sys
import time

C_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6}
R_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
UNIT = re.compile(r"^\*([CR])_UNIT\s+([0-9.eE+-]+)\s+(\w+)\s*$")
MANTISSA = re.compile(r"^-?(\d*)\.?(\d*)")

HEADER_KEYWORDS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
                   "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT"}
QUANTITIES = [("total", "total capacitance", "pF", "nets"),
              ("coupled", "coupled capacitance", "pF", "nets"),
              ("resistance", "resistance", "ohm", "pins")]
WORST = 10


class SpefError(Exception):
    pass


class Net:
    __slots__ = ("total", "coupled", "loads", "loop", "drivers")

    def __init__(self, total):
        self.total = total
        self.coupled = 0.0
        self.loads = {}
        self.loop = False
        self.drivers = 0


def plain(name):
    return name.replace("\\", "")


def significant_digits(text):
    match = MANTISSA.match(text)
    digits = (match.group(1) + match.group(2)).lstrip("0")
    return len(digits)


# Least resistance from the driver to each node. A tree has one path to
# each node, and a loop falls back to the least one.
def path_resistance(edges, start):
    graph = {}
    for first, second, ohms in edges:
        graph.setdefault(first, []).append((second, ohms))
        graph.setdefault(second, []).append((first, ohms))
    best = {start: 0.0}
    queue = [(0.0, start)]
    while queue:
        distance, node = heapq.heappop(queue)
        if distance > best[node]:
            continue
        for neighbour, ohms in graph.get(node, ()):
            reach = distance + ohms
            if reach < best.get(neighbour, math.inf):
                best[neighbour] = reach
                heapq.heappush(queue, (reach, neighbour))
    return best, len(edges) > len(graph) - 1


def read_spef(path):
    names = {}
    nets = {}
    unparsed = []
    c_scale = r_scale = None
    digits = 0
    section = "header"
    net = None
    conn = []
    edges = []
    delimiter = ":"

    def resolve(token):
        if token.startswith("*"):
            index, colon, pin = token.partition(delimiter)
            name = names.get(index)
            if name is None:
                raise SpefError("name %s is not in the name map" % index)
            return name + colon + pin if colon else name
        return plain(token)

    def close_net():
        record, name = net
        drivers = [pin for pin, direction in conn if direction == "O"]
        others = [pin for pin, direction in conn if direction == "B"]
        record.drivers = len(drivers)
        driver = (drivers or others or [None])[0]
        reach, loop = path_resistance(edges, driver) if driver is not None and edges else ({}, False)
        record.loop = loop
        for pin, direction in conn:
            if pin != driver:
                record.loads[pin] = reach.get(pin)
        nets[name] = record

    try:
        handle = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise SpefError("cannot read %s: %s" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]
            try:
                if section == "net":
                    if keyword == "*END":
                        close_net()
                        section = "between"
                        net = None
                    elif keyword in ("*CONN", "*CAP", "*RES"):
                        part = keyword
                    elif part == "*CONN" and keyword in ("*P", "*I") and len(fields) >= 3 \
                            and fields[2] in ("I", "O", "B"):
                        pin = resolve(fields[1])
                        # Ports drive from outside, so an input port is the driver.
                        direction = fields[2]
                        if keyword == "*P":
                            direction = {"I": "O", "O": "I", "B": "B"}[direction]
                        conn.append((pin, direction))
                    elif part == "*CAP" and len(fields) == 3:
                        float(fields[2])
                        digits = max(digits, significant_digits(fields[2]))
                    elif part == "*CAP" and len(fields) == 4:
                        net[0].coupled += float(fields[3]) * c_scale
                        digits = max(digits, significant_digits(fields[3]))
                    elif part == "*RES" and len(fields) == 4:
                        edges.append((resolve(fields[1]), resolve(fields[2]), float(fields[3]) * r_scale))
                        digits = max(digits, significant_digits(fields[3]))
                    else:
                        unparsed.append((number, line.strip()))
                elif keyword == "*D_NET" and len(fields) == 3:
                    if c_scale is None or r_scale is None:
                        raise SpefError("no *C_UNIT or *R_UNIT line ahead of the first net")
                    net = (Net(float(fields[2]) * c_scale), resolve(fields[1]))
                    if net[1] in nets:
                        raise SpefError("net %s is listed twice" % net[1])
                    section = "net"
                    part = None
                    conn = []
                    edges = []
                elif keyword in ("*C_UNIT", "*R_UNIT"):
                    match = UNIT.match(line.strip())
                    units = C_UNITS if keyword == "*C_UNIT" else R_UNITS
                    if not match or match.group(3).upper() not in units:
                        unparsed.append((number, line.strip()))
                        continue
                    scale = float(match.group(2)) * units[match.group(3).upper()]
                    if keyword == "*C_UNIT":
                        c_scale = scale
                    else:
                        r_scale = scale
                elif keyword == "*DELIMITER" and len(fields) == 2:
                    delimiter = fields[1]
                elif keyword in HEADER_KEYWORDS and section == "header":
                    continue
                elif keyword in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS") and section != "net":
                    section = keyword
                elif section == "*NAME_MAP" and keyword.startswith("*") and len(fields) == 2:
                    names[keyword] = plain(fields[1])
                elif section == "*PORTS" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                    continue
                elif section in ("*POWER_NETS", "*GROUND_NETS") and not keyword.startswith("*"):
                    continue
                else:
                    unparsed.append((number, line.strip()))
            except (ValueError, KeyError, TypeError):
                unparsed.append((number, line.strip()))
    if net is not None:
        unparsed.append((number, "end of file inside net %s" % net[1]))
    return nets, unparsed, digits


def difference(first, second, relative, floor):
    if first is None or second is None:
        return math.inf if first is not second else 0.0, math.inf if first is not second else 0.0, first is not second
    absolute = abs(first - second)
    scale = max(abs(first), abs(second))
    ratio = absolute / scale if scale > 0 else 0.0
    return absolute, ratio, absolute > relative * scale + floor


def shown(value):
    return "none" if value is None else "%.6g" % value


def main():
    parser = argparse.ArgumentParser(description="Compare two SPEF files net by net.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--title", help="section title of the report")
    parser.add_argument("--output", help="append the report to this file")
    parser.add_argument("--relative", type=float, help="relative tolerance, by default from the printed digits")
    parser.add_argument("--cap-floor", type=float, default=1e-6, help="absolute tolerance in pF")
    parser.add_argument("--res-floor", type=float, default=1e-3, help="absolute tolerance in ohm")
    args = parser.parse_args()

    lines = []

    def say(text=""):
        lines.append(text)

    started = time.time()
    try:
        first, first_unparsed, first_digits = read_spef(args.first)
        second, second_unparsed, second_digits = read_spef(args.second)
    except SpefError as error:
        print("spef: FAIL: %s" % error)
        return 1

    # Each value is rounded to its last printed digit, and a sum of them
    # keeps that relative error, so ten times it is within rounding. Short
    # files may print few digits, and the tolerance then stays at 1e-3.
    digits = min(first_digits, second_digits)
    relative = args.relative if args.relative is not None else min(10.0 ** (2 - digits), 1e-3)
    floors = {"total": args.cap_floor, "coupled": args.cap_floor, "resistance": args.res_floor}

    if args.title:
        say(args.title)
        say("-" * len(args.title))
        say()
    say("First:  %s" % args.first)
    say("Second: %s" % args.second)
    say()
    say("Values are printed to %d significant digits. The tolerance is %.0e relative, with floors of "
        "%.0e pF and %.0e ohm. Resistance is the least resistance from the driver pin to each load pin."
        % (digits, relative, args.cap_floor, args.res_floor))
    say()

    problems = []
    for label, unparsed in (("first", first_unparsed), ("second", second_unparsed)):
        if unparsed:
            problems.append("%d unparsed lines in the %s file" % (len(unparsed), label))
            say("Unparsed lines of the %s file, %d, such as:" % (label, len(unparsed)))
            say()
            for number, text in unparsed[:5]:
                say("    %d: %s" % (number, text[:100]))
            say()

    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    common = sorted(set(first) & set(second))
    for label, only in (("first", only_first), ("second", only_second)):
        if only:
            problems.append("%d nets only in the %s file" % (len(only), label))
            say("Nets only in the %s file, %d: %s" % (label, len(only), " ".join(only[:10])
                                                      + (" ..." if len(only) > 10 else "")))
            say()

    # Each quantity as (key, first value, second value)
    rows = {"total": [], "coupled": [], "resistance": []}
    loops = [0, 0]
    unmatched_pins = 0
    for name in common:
        one, two = first[name], second[name]
        rows["total"].append((name, one.total, two.total))
        rows["coupled"].append((name, one.coupled, two.coupled))
        loops[0] += one.loop
        loops[1] += two.loop
        for pin in sorted(set(one.loads) | set(two.loads)):
            if pin not in one.loads or pin not in two.loads:
                unmatched_pins += 1
            rows["resistance"].append(("%s %s" % (name, pin), one.loads.get(pin, math.nan), two.loads.get(pin, math.nan)))
    if unmatched_pins:
        problems.append("%d load pins on one side only" % unmatched_pins)
    if any(loops):
        say("Nets whose resistors form a loop, where the least-resistance path is taken: %d in the first file, "
            "%d in the second." % tuple(loops))
        say()

    say("The table gives the nets or pins over tolerance and the largest differences.")
    say()
    table = "%-20s  %7s  %9s  %12s  %14s" % ("Quantity", "Count", "Over", "Largest rel.", "Largest abs.")
    rule = "  ".join("=" * len(column) for column in ("=" * 20, "=" * 7, "=" * 9, "=" * 12, "=" * 14))
    say(rule)
    say(table)
    say(rule)
    worst_lists = {}
    verdicts = {}
    for key, label, unit, items in QUANTITIES:
        over = []
        largest_relative = largest_absolute = 0.0
        for name, one, two in rows[key]:
            if (isinstance(one, float) and math.isnan(one)) or (isinstance(two, float) and math.isnan(two)):
                continue
            absolute, ratio, exceeds = difference(one, two, relative, floors[key])
            largest_relative = max(largest_relative, ratio)
            largest_absolute = max(largest_absolute, absolute)
            if exceeds:
                over.append((ratio, absolute, name, one, two))
        over.sort(key=lambda entry: (-entry[0], -entry[1]))
        worst_lists[key] = over[:WORST]
        verdicts[key] = not over
        say("%-20s  %7d  %9d  %12.3g  %10.4g %-3s" % (label, len(rows[key]), len(over), largest_relative,
                                                     largest_absolute, unit))
        if over:
            problems.append("%s over tolerance at %d %s" % (label, len(over), items))
    say(rule)
    say()

    for key, label, unit, items in QUANTITIES:
        if not worst_lists[key]:
            continue
        say("Worst %s, in %s:" % (label, unit))
        say()
        for ratio, absolute, name, one, two in worst_lists[key]:
            say("    %-60s  %12s  %12s  %9.3g" % (name[:60], shown(one), shown(two), ratio))
        say()

    say("Nets compared: %d, load pins: %d, read in %.0f s." % (len(common), len(rows["resistance"]),
                                                               time.time() - started))
    say()
    differing = [label for key, label, unit, items in QUANTITIES if not verdicts[key]]
    matching = [label for key, label, unit, items in QUANTITIES if verdicts[key]]
    if problems:
        verdict = "spef: FAIL: differs in %s" % (", ".join(differing) or "no quantity")
        if matching:
            verdict += "; matches in %s" % ", ".join(matching)
        others = [problem for problem in problems if " over tolerance " not in problem]
        if others:
            verdict += "; " + "; ".join(others)
    else:
        verdict = "spef: PASS: %d nets match within rounding" % len(common)
    say(verdict)
    say()

    text = "\n".join(lines)
    print(text)
    if args.output:
        with open(args.output, "a", encoding="utf-8") as report:
            report.write(text + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
