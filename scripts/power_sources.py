#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_sources.py
# IR-drop feed points on the TopMetal1 supply straps
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_layout import ParseError, Technology, read_def, read_lef  # noqa: E402

STRAP_LAYER = "TopMetal1"
PITCH = 200.0

# The chip's TopMetal2 straps are taken to alternate VDD and VSS every
# 100 um, so that each net is met every 200 um along a block strap.
OFFSETS = {"VDD": 100.0, "VSS": 200.0}


def straps(layout, net):
    """Upright straps of one net as {x centre: [(y low, y high)]}, merged where they touch."""
    found = collections.defaultdict(list)
    for layer, box, owner, use in layout.shapes:
        if layer != STRAP_LAYER or owner != net:
            continue
        if box[3] - box[1] <= box[2] - box[0]:
            continue
        found[(box[0], box[2])].append((box[1], box[3]))
    merged = {}
    for (low_x, high_x), spans in found.items():
        spans.sort()
        joined = [list(spans[0])]
        for low, high in spans[1:]:
            if low <= joined[-1][1]:
                joined[-1][1] = max(joined[-1][1], high)
            else:
                joined.append([low, high])
        merged[(low_x, high_x)] = joined
    return merged


def feed_points(layout, net, offset, pitch):
    units = float(layout.units)
    die_low = layout.die[1] / units
    points = []
    empty = []
    found = straps(layout, net)
    for (low_x, high_x), spans in sorted(found.items()):
        x = (low_x + high_x) / 2.0 / units
        count = 0
        for low, high in spans:
            step = 0
            while True:
                y = die_low + offset + step * pitch
                step += 1
                if y > high / units:
                    break
                if y >= low / units:
                    points.append((x, y))
                    count += 1
        if count == 0:
            empty.append(x)
    return points, len(found), empty


def main():
    parser = argparse.ArgumentParser(description="Write the IR-drop feed points of the block's supply straps.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pitch", type=float, default=PITCH)
    args = parser.parse_args()

    technology = Technology()
    try:
        for path in args.lef:
            read_lef(path, technology)
        layout, _ = read_def(args.def_file, technology)
    except (ParseError, ValueError, IndexError, KeyError) as error:
        print("sources: FAIL: cannot read: %s" % error)
        return 1

    failed = False
    sources = {}
    for net, offset in OFFSETS.items():
        points, count, empty = feed_points(layout, net, offset, args.pitch)
        print("sources: %s: %d %s straps, %d feed points" % (net, count, STRAP_LAYER, len(points)))
        if count == 0 or not points:
            print("sources: FAIL: %s has no %s strap to feed" % (net, STRAP_LAYER))
            failed = True
        if empty:
            print("sources: FAIL: %d %s straps get no feed point, such as x %.3f" % (len(empty), net, empty[0]))
            failed = True
        sources[net] = points
    if failed:
        return 1

    name = os.path.basename(args.output)
    lines = [
        "# " + "-" * 76,
        "# %s" % name,
        "# IR-drop feed points, written by scripts/power_sources.py",
        "# " + "-" * 76,
        "",
        "# Generated from %s. Do not edit. Each point is where a" % args.def_file,
        "# chip TopMetal2 strap, %.0f um apart for each net, crosses a TopMetal1 strap." % args.pitch,
        "",
        "[power]",
    ]
    for net, points in sources.items():
        lines.append("sources.%s = [" % net)
        lines.extend('    ["%s", %.3f, %.3f],' % (STRAP_LAYER, x, y) for x, y in points)
        lines.append("]")
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print("sources: wrote %s" % args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
