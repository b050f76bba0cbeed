#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_hold_buffers.py
# Hold buffer share of the standard-cell area
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

LIMIT_PERCENT = 8.0
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")


def main():
    parser = argparse.ArgumentParser(description="Hold buffer area against the standard-cell area of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    parser.add_argument("--prefix", action="append", default=[], help="instance name prefix of hold repair")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="largest share in percent")
    parser.add_argument("--max-count", type=int, help="largest number of hold cells")
    args = parser.parse_args()
    prefixes = args.prefix or ["hold"]
    naming = re.compile(r"^(%s)\d+$" % "|".join(re.escape(prefix) for prefix in prefixes))

    try:
        design = netlist.read(args.netlist)
        masters = netlist.read_lef(args.lef)
    except netlist.ParseError as error:
        print("hold: FAIL: cannot check: %s" % error)
        return 1

    unknown = sorted({instance.cell for instance in design.instances if instance.cell not in masters})
    if unknown:
        print("hold: FAIL: cannot check: cells in no LEF: %s" % ", ".join(unknown[:5]))
        return 1

    cell_area = 0.0
    cell_count = 0
    macro_area = 0.0
    hold = collections.Counter()
    hold_area = collections.Counter()
    odd = []
    for instance in design.instances:
        master = masters[instance.cell]
        if master.kind.startswith("BLOCK"):
            macro_area += master.area
            continue
        if master.kind in PHYSICAL_CLASSES:
            continue
        cell_area += master.area
        cell_count += 1
        if naming.match(instance.name):
            hold[instance.cell] += 1
            hold_area[instance.cell] += master.area
            if not BUFFER.match(instance.cell):
                odd.append("%s (%s)" % (instance.name, instance.cell))

    if cell_count == 0 or cell_area <= 0:
        print("hold: FAIL: cannot check: no standard cells in %s" % args.netlist)
        return 1

    total = sum(hold_area.values())
    share = 100.0 * total / cell_area
    print("hold: %s, hold cells named %s" % (args.netlist, ", ".join(prefix + "N" for prefix in prefixes)))
    print("%-16s %8s %12s" % ("cell", "count", "area (um2)"))
    for cell in sorted(hold):
        print("%-16s %8d %12.1f" % (cell, hold[cell], hold_area[cell]))
    print("%-16s %8d %12.1f" % ("hold cells", sum(hold.values()), total))
    print("%-16s %8d %12.1f" % ("all cells", cell_count, cell_area))
    print("%-16s %8s %12.1f" % ("macros", "", macro_area))
    print("hold: share %.2f %% of the standard-cell area, limit %.1f %%" % (share, args.limit))
    if odd:
        print("hold: note: %d cells named as hold cells are not buffers, such as %s" % (len(odd), odd[0]))
    if args.max_count is not None:
        print("hold: %d hold cells, limit %d" % (sum(hold.values()), args.max_count))
    if share >= args.limit or (args.max_count is not None and sum(hold.values()) > args.max_count):
        print("hold: FAIL")
        return 1
    print("hold: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
