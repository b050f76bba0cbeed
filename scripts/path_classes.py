#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_classes.py
# Setup endpoints by unit and path class, with the worst path of each class
# ----------------------------------------------------------------------------

"""Reads the JSON paths that scripts/path_classes.tcl writes and prints the
endpoints under a slack bound by unit and by path class, a slack histogram
and, for the worst paths of each class, the logic depth, the cells and the
share of wire delay."""

import argparse
import collections
import json
import re
import sys

from design_units import block_of_name, unit_of_name

MACRO = re.compile(r"^RM_IHPSG13_")
LOCKUP = re.compile(r"^scan_lockup_")
CLASSES = ("inside a unit", "between units", "SRAM read capture", "SRAM inputs",
           "cfg_clk to core_clk", "cfg_clk to lockup", "core_clk to cfg_clk",
           "ports", "resets")


class InputError(Exception):
    pass


def read_checks(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find('{"checks"')
    if start < 0:
        raise InputError(f"{path}: no JSON paths")
    for line in text[:start].splitlines():
        if not line.startswith("[WARNING"):
            raise InputError(f"{path}: unparsed line before the paths: {line}")
    try:
        return json.loads(text[start:])["checks"]
    except (json.JSONDecodeError, KeyError) as error:
        raise InputError(f"{path}: {error}") from error


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def path_class(check):
    data = check["source_path"]
    if not data:
        raise InputError(f"path to {check['endpoint']} has no data points")
    start_cell, end_cell = data[0]["cell"], data[-1]["cell"]
    start_inst, end_inst = instance_of(check["startpoint"] if "/" in check["startpoint"] else data[0]["pin"]), \
        instance_of(check["endpoint"])
    if check["path_group"] == "asynchronous":
        return "resets"
    if start_inst is None or "/" not in data[0]["pin"] or end_inst is None:
        return "ports"
    if MACRO.match(start_cell):
        return "SRAM read capture"
    if MACRO.match(end_cell):
        return "SRAM inputs"
    source, target = check.get("source_clock"), check.get("target_clock")
    if LOCKUP.match(end_inst):
        return "cfg_clk to lockup" if source == "cfg_clk" else "core_clk to lockup"
    if source == "cfg_clk" and target == "core_clk":
        return "cfg_clk to core_clk"
    if source == "core_clk" and target == "cfg_clk":
        return "core_clk to cfg_clk"
    if block_of_name(start_inst) == block_of_name(end_inst):
        return "inside a unit"
    return "between units"


def path_figures(check):
    """Logic depth, cells, data delay and wire delay of the data path: a step
    between two pins of one instance is a cell delay, any other a wire."""
    data = check["source_path"]
    wire = 0.0
    instances = []
    for previous, point in zip(data, data[1:]):
        if not (point.get("instance") and point.get("instance") == previous.get("instance")):
            wire += point["arrival"] - previous["arrival"]
    for point in data:
        inst = point.get("instance")
        if inst and (not instances or instances[-1][0] != inst):
            instances.append((inst, point["cell"]))
    end = instance_of(check["endpoint"])
    cells = [cell for inst, cell in instances[1:] if inst != end]
    total = data[-1]["arrival"] - data[0]["arrival"]
    return len(cells), cells, total, wire


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="JSON paths of scripts/path_classes.tcl")
    parser.add_argument("--title", default="Setup endpoints by unit and path class")
    parser.add_argument("--aim", type=float, default=0.20, help="slack that the flow aims at, ns")
    parser.add_argument("--worst", type=int, default=3, help="worst paths printed per class")
    args = parser.parse_args()
    try:
        checks = read_checks(args.paths)
    except (OSError, InputError) as error:
        print(f"path-classes: {error}", file=sys.stderr)
        return 1
    if not checks:
        print(f"path-classes: {args.paths}: no path under the bound", file=sys.stderr)
        return 1

    rows = []
    for check in checks:
        try:
            kind = path_class(check)
            depth, cells, total, wire = path_figures(check)
        except (InputError, KeyError) as error:
            print(f"path-classes: {args.paths}: {error}", file=sys.stderr)
            return 1
        end = instance_of(check["endpoint"]) or check["endpoint"]
        unit = unit_of_name(end) or "top"
        rows.append(dict(slack=check["slack"] * 1e9, kind=kind, unit=unit, start=check["startpoint"],
                         end=check["endpoint"], depth=depth, cells=cells, total=total * 1e9,
                         wire=wire * 1e9, source=check.get("source_clock"), target=check.get("target_clock")))

    print(f".. Generated by scripts/path_classes.py from {args.paths}; rerun make path-classes instead of editing.")
    print()
    print(args.title)
    print("=" * len(args.title))
    print()
    print(f"{len(rows)} endpoints under the bound; worst {min(r['slack'] for r in rows):.3f} ns; "
          f"{sum(r['slack'] < 0 for r in rows)} failing, {sum(r['slack'] < args.aim for r in rows)} under {args.aim} ns")
    print()
    counts = collections.Counter()
    for row in rows:
        counts[(row["kind"], row["unit"])] += 1
    print("Endpoints by class and unit: failing, under the aim, worst slack (ns)::")
    print()
    for kind in CLASSES + ("core_clk to lockup",):
        for unit in sorted({r["unit"] for r in rows if r["kind"] == kind}):
            group = [r for r in rows if r["kind"] == kind and r["unit"] == unit]
            print(f"  {kind:22s} {unit:22s} {sum(r['slack'] < 0 for r in group):5d} "
                  f"{sum(r['slack'] < args.aim for r in group):5d} {min(r['slack'] for r in group):8.3f}")
    print()
    print("Slack histogram (ns)::")
    print()
    bins = collections.Counter(int((r["slack"] + 10) // 0.1) for r in rows)
    for key in sorted(bins):
        low = key * 0.1 - 10
        print(f"  {low:6.2f} to {low + 0.1:6.2f}  {bins[key]:5d}")
    print()
    print("Worst paths of each class: slack, depth, data delay, wire share, start, end, cells::")
    print()
    for kind in CLASSES + ("core_clk to lockup",):
        group = sorted((r for r in rows if r["kind"] == kind), key=lambda r: r["slack"])
        for row in group[:args.worst]:
            share = row["wire"] / row["total"] if row["total"] > 0 else 0.0
            cells = collections.Counter(re.sub(r"^sg13g2_", "", cell) for cell in row["cells"])
            print(f"  {kind}: {row['slack']:.3f} ns, {row['depth']} cells, {row['total']:.3f} ns, "
                  f"wire {100 * share:.0f} %, {row['start']} -> {row['end']}")
            print("      " + ", ".join(f"{n}x {c}" for c, n in cells.most_common()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
