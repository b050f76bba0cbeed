#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slack_identity.py
# Flow slack of the worst endpoints against sign-off's
# ----------------------------------------------------------------------------

import argparse
import os
import sys

SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
WORST = 10


class SlackError(Exception):
    pass


def keep_worst(table, key, slack):
    if key not in table or slack < table[key]:
        table[key] = slack


def read_flow(path):
    table = {}
    try:
        with open(path, encoding="utf-8") as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("#") or line.startswith("mode\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    raise SlackError("%s:%d: %d fields, expected 6" % (path, number, len(fields)))
                mode, corner, side, check, slack, endpoint = fields
                keep_worst(table, (mode, corner, side, check, endpoint), float(slack))
    except OSError as error:
        raise SlackError("cannot read %s: %s" % (path, error.strerror))
    except ValueError:
        raise SlackError("%s:%d: slack '%s' is not a number" % (path, number, fields[4]))
    return table


# Rows of sign-off's table: slack, side, check, port flag, slack in ns,
# endpoint, startpoint.
def read_signoff(path, mode, corner):
    table = {}
    try:
        with open(path, encoding="utf-8") as handle:
            for number, line in enumerate(handle, 1):
                if not line.startswith("slack\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7:
                    raise SlackError("%s:%d: %d fields, expected 7" % (path, number, len(fields)))
                keep_worst(table, (mode, corner, fields[1], fields[2], fields[5]), float(fields[4]))
    except OSError as error:
        raise SlackError("cannot read %s: %s" % (path, error.strerror))
    except ValueError:
        raise SlackError("%s:%d: slack '%s' is not a number" % (path, number, fields[4]))
    if not table:
        raise SlackError("%s holds no slack row" % path)
    return table


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's endpoint slack with sign-off's.")
    parser.add_argument("flow", nargs="+", help="tables of scripts/slack_identity.tcl")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--count", type=int, default=200, help="worst endpoints by sign-off's slack")
    parser.add_argument("--tolerance", type=float, default=0.002, help="ns")
    parser.add_argument("--title", help="section title of the report")
    parser.add_argument("--output", help="write the report to this file as well")
    args = parser.parse_args()

    try:
        flow = {}
        for path in args.flow:
            flow.update(read_flow(path))
        signoff = {}
        for mode in args.modes.split(","):
            for corner in args.corners.split(","):
                if corner not in SIGNOFF_CORNERS:
                    raise SlackError("no sign-off corner for %s" % corner)
                path = os.path.join(args.signoff, mode, SIGNOFF_CORNERS[corner], "sta.tsv")
                signoff.update(read_signoff(path, mode, corner))
    except SlackError as error:
        print("slack: FAIL: %s" % error)
        return 1

    lines = []
    if args.title:
        lines += [args.title, "-" * len(args.title), ""]
    lines.append("Flow tables: %s" % " ".join(args.flow))
    lines.append("Sign-off:    %s" % args.signoff)
    lines.append("")
    lines.append("The worst %d endpoints of each check by sign-off's slack are compared, with a tolerance "
                 "of %.0f ps." % (args.count, args.tolerance * 1000))
    lines.append("")

    groups = sorted({key[:4] for key in signoff})
    header = "%-6s  %-6s  %-4s  %-12s  %9s  %9s  %7s  %7s" % ("Mode", "Corner", "Side", "Check", "Endpoints",
                                                            "Max diff.", "Over", "Missing")
    rule = "  ".join("=" * len(column) for column in ("Mode  ", "Corner", "Side", "=" * 12, "Endpoints",
                                                      "Max diff.", "=" * 7, "Missing"))
    lines += [rule, header, rule]
    over_total = missing_total = 0
    worst = []
    for group in groups:
        ends = sorted((slack, key[4]) for key, slack in signoff.items() if key[:4] == group)[:args.count]
        largest = 0.0
        over = missing = 0
        for slack, endpoint in ends:
            ours = flow.get(group + (endpoint,))
            if ours is None:
                missing += 1
                worst.append((float("inf"), group, endpoint, None, slack))
                continue
            difference = abs(ours - slack)
            largest = max(largest, difference)
            if difference > args.tolerance:
                over += 1
            worst.append((difference, group, endpoint, ours, slack))
        over_total += over
        missing_total += missing
        lines.append("%-6s  %-6s  %-4s  %-12s  %9d  %6.1f ps  %7d  %7d" % (group + (len(ends), largest * 1000, over,
                                                                             missing)))
    lines += [rule, ""]

    worst.sort(key=lambda entry: -entry[0])
    lines.append("Largest differences, slack in ns (flow, sign-off):")
    lines.append("")
    for difference, group, endpoint, ours, theirs in worst[:WORST]:
        lines.append("    %-5s %-4s %-3s %-12s %-60s %10s %10.6f" % (group + (endpoint[:60],
                     "none" if ours is None else "%.6f" % ours, theirs)))
    lines.append("")
    if over_total or missing_total:
        lines.append("slack: FAIL: %d endpoints differ by more than %.0f ps, %d missing in the flow's tables"
                     % (over_total, args.tolerance * 1000, missing_total))
    else:
        lines.append("slack: PASS: every compared endpoint within %.0f ps" % (args.tolerance * 1000))
    lines.append("")

    text = "\n".join(lines)
    print(text)
    if args.output:
        with open(args.output, "w", encoding="utf-8") as report:
            report.write(text + "\n")
    return 1 if over_total or missing_total else 0


if __name__ == "__main__":
    sys.exit(main())
