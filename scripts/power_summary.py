#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_summary.py
# Workload power of a sign-off run, with its clock share
# ----------------------------------------------------------------------------

import argparse
import collections
import json
import os
import re
import sys
import textwrap
import tomllib

GROUPS = (("clock", "clock tree and clock gates"), ("sequential", "registers"),
          ("combinational", "logic"), ("macro", "SRAM macros"), ("pad", "pads"))
TOTAL = re.compile(r"^([\d.]+) mW on the run (.+?), mode (\S+), corner (\S+)$")


class InputError(Exception):
    pass


def read_json(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError("cannot read %s: %s" % (path, error))


def clock_cells(power_dir):
    """Instances, cell kind and power in mW of the report's clock group."""
    members = set()
    path = os.path.join(power_dir, "clocks.log")
    try:
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                if line.startswith("GROUP clock "):
                    members.add(line.split(None, 2)[2].strip())
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error.strerror))
    if not members:
        raise InputError("%s lists no instance of the clock group" % path)

    kinds = collections.OrderedDict()
    path = os.path.join(power_dir, "instances.tsv")
    try:
        with open(path, encoding="utf-8") as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:2] != ["instance", "cell"] or "total_w" not in header:
                raise InputError("%s has the header %s" % (path, " ".join(header)))
            total = header.index("total_w")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] not in members:
                    continue
                members.discard(fields[0])
                kind = re.sub(r"_\d+$", "", fields[1])
                count, power = kinds.get(kind, (0, 0.0))
                kinds[kind] = (count + 1, power + float(fields[total]) * 1e3)
    except (OSError, ValueError, IndexError) as error:
        raise InputError("cannot read %s: %s" % (path, error))
    if members:
        raise InputError("%d instances of the clock group are not in %s" % (len(members), path))
    return kinds


def table(header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(str(value).ljust(width) for value, width in zip(line, widths)).rstrip() for line in rows]
    return text + [rule]


def main():
    parser = argparse.ArgumentParser(description="Summarize the workload power of a sign-off run.")
    parser.add_argument("--signoff", required=True, help="the sign-off run's output folder")
    parser.add_argument("--config", required=True, help="the sign-off configuration")
    parser.add_argument("--run", help="run name for the generated line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        report = read_json(os.path.join(args.signoff, "report.json"))
        power = report.get("checks", {}).get("power")
        if not power:
            raise InputError("the sign-off report holds no power check")
        figures = {name: entry["value"] for name, entry in power.get("figures", {}).items()}
        missing = [name for name in ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                                     "workload_ns", "workload_energy_nj"] + ["%s_power_mw" % group for group, _ in GROUPS]
                   if name not in figures]
        if missing:
            raise InputError("the power check gives no %s" % ", ".join(missing))
        items = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
        match = TOTAL.match(items[0]) if len(items) == 1 else None
        if not match:
            raise InputError("cannot read the power check's total item: %s" % (items or "none"))
        _, workload, mode, corner = match.groups()
        try:
            with open(args.config, "rb") as handle:
                configured = tomllib.load(handle).get("power", {}).get("workload")
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise InputError("cannot read %s: %s" % (args.config, error))
        if configured != workload:
            raise InputError("the report ran the workload %s, the configuration names %s" % (workload, configured))
        items = [item["text"] for item in power.get("items", []) if item.get("name") == "annotated"]
        annotated = re.match(r"^([\d.]+) % .*of (\d+) pins$", items[0]) if len(items) == 1 else None
        if not annotated:
            raise InputError("cannot read the power check's annotated item: %s" % (items or "none"))
        kinds = clock_cells(os.path.join(args.signoff, "power"))
    except InputError as error:
        print("power-summary: FAIL: %s" % error)
        return 1

    total = figures["power_mw"]
    clock_sum = sum(power_mw for _, power_mw in kinds.values())
    if abs(clock_sum - figures["clock_power_mw"]) > 0.01 * figures["clock_power_mw"]:
        print("power-summary: FAIL: the clock group's instances add up to %.3f mW, the report gives %.3f mW" % (
            clock_sum, figures["clock_power_mw"]))
        return 1

    lines = [".. Generated by scripts/power_summary.py%s. Do not edit; rerun the" % (
        " from run %s" % args.run if args.run else ""), "   power-summary target instead.", ""]
    lines += textwrap.wrap(
        "The sign-off power check gives the figures below for the workload %s in mode %s at the %s corner. "
        "The simulation of %s ns gives the activity of %s %% of the %s pins, and the parasitics are "
        "extracted." % (workload, mode, corner, "{:,.0f}".format(figures["workload_ns"]), annotated.group(1),
                        "{:,}".format(int(annotated.group(2)))), 79) + [""]
    rows = [["Total", "%.2f" % total, "100.0"]]
    rows += [["%s (%s)" % (group.capitalize(), text), "%.2f" % figures["%s_power_mw" % group],
              "%.1f" % (100.0 * figures["%s_power_mw" % group] / total)] for group, text in GROUPS]
    rows += [["Internal", "%.2f" % figures["internal_power_mw"], "%.1f" % (100.0 * figures["internal_power_mw"] / total)],
             ["Switching", "%.2f" % figures["switching_power_mw"],
              "%.1f" % (100.0 * figures["switching_power_mw"] / total)],
             ["Leakage", "%.3f" % figures["leakage_power_mw"], "%.2f" % (100.0 * figures["leakage_power_mw"] / total)],
             ["Energy over the workload", "{:,.0f} nJ".format(figures["workload_energy_nj"]), "–"]]
    lines += table(["Figure", "Power (mW)", "Share (%)"], rows) + [""]
    lines += ["The clock group holds every cell with an output that carries a clock. Its",
              "cells are listed below by kind.", ""]
    rows = [[kind, count, "%.2f" % power_mw, "%.1f" % (100.0 * power_mw / total)]
            for kind, (count, power_mw) in sorted(kinds.items(), key=lambda item: -item[1][1])]
    rows.append(["All", sum(count for count, _ in kinds.values()), "%.2f" % clock_sum,
                 "%.1f" % (100.0 * clock_sum / total)])
    lines += table(["Cell", "Instances", "Power (mW)", "Share (%)"], rows)

    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("power-summary: table %s" % args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
