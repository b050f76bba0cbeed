#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spef_corner.py
# Corner SPEF from the nominal extraction
# ----------------------------------------------------------------------------

import argparse
import re
import sys

UNIT = re.compile(r"^\*C_UNIT\s+([0-9.eE+-]+)\s+(\w+)\s*$")


def main():
    parser = argparse.ArgumentParser(description="Scale the capacitance of a SPEF by its unit line.")
    parser.add_argument("nominal")
    parser.add_argument("output")
    parser.add_argument("--scale", type=float, required=True)
    args = parser.parse_args()

    scaled = False
    nets = 0
    try:
        with open(args.nominal, encoding="utf-8") as source, open(args.output, "w", encoding="utf-8") as target:
            for line in source:
                if not scaled and line.startswith("*C_UNIT"):
                    match = UNIT.match(line)
                    if not match:
                        raise ValueError("cannot read '%s'" % line.strip())
                    line = "*C_UNIT %g %s\n" % (float(match.group(1)) * args.scale, match.group(2))
                    scaled = True
                elif line.startswith("*D_NET"):
                    if not scaled:
                        raise ValueError("no *C_UNIT line in the header")
                    nets += 1
                target.write(line)
    except (OSError, ValueError) as error:
        print("spef: FAIL: %s: %s" % (args.nominal, error))
        return 1
    if nets == 0:
        print("spef: FAIL: %s holds no net" % args.nominal)
        return 1
    print("spef: %s, %d nets, capacitance times %.2f" % (args.output, nets, args.scale))
    return 0


if __name__ == "__main__":
    sys.exit(main())
