#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# figure_targets.py
# Release targets against a finished sign-off run's figures
# ----------------------------------------------------------------------------

import argparse
import json
import sys


# Figures that sign-off holds to the bars of its own configuration
SIGNOFF_BARS = ("lines_percent", "branches_percent", "toggles_percent",
                "mutants_percent", "control_mutants_percent")


def parse_target(text):
    name, _, value = text.partition("=")
    if not name or not value:
        raise argparse.ArgumentTypeError("expected FIGURE=VALUE, got %r" % text)
    if name in SIGNOFF_BARS:
        raise argparse.ArgumentTypeError("%s is a bar of the sign-off configuration, not a target" % name)
    return name, float(value)


def main():
    parser = argparse.ArgumentParser(description="Compare the figures of a sign-off report with release targets.")
    parser.add_argument("report", help="report.json of a finished sign-off run")
    parser.add_argument("--min", action="append", type=parse_target, default=[], metavar="FIGURE=VALUE")
    parser.add_argument("--max", action="append", type=parse_target, default=[], metavar="FIGURE=VALUE")
    args = parser.parse_args()

    if not args.min and not args.max:
        print("figure-targets: FAIL: no target given")
        return 1
    try:
        with open(args.report, encoding="utf-8") as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print("figure-targets: FAIL: cannot read the figures of %s: %s" % (args.report, error))
        return 1

    misses = 0
    print("%-44s %-6s %12s %12s  %s" % ("figure", "bound", "target", "measured", "result"))
    for kind, targets in (("min", args.min), ("max", args.max)):
        for name, bound in targets:
            value = figures.get(name)
            if not isinstance(value, (int, float)):
                print("%-44s %-6s %12g %12s  MISS (no figure)" % (name, kind, bound, "-"))
                misses += 1
                continue
            met = value >= bound if kind == "min" else value <= bound
            print("%-44s %-6s %12g %12.6g  %s" % (name, kind, bound, value, "met" if met else "MISS"))
            misses += 0 if met else 1

    if misses:
        print("figure-targets: FAIL: %d of %d targets missed" % (misses, len(args.min) + len(args.max)))
        return 1
    print("figure-targets: PASS: %d targets met, from %s" % (len(args.min) + len(args.max), args.report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
