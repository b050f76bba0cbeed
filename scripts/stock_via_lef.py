#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stock_via_lef.py
# Copy of the technology LEF with the vias at another file's resistances
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Give every via of a technology LEF the resistance per cut of a settings file.")
    parser.add_argument("lef")
    parser.add_argument("settings", help="Tcl file with set_layer_rc -via NAME -resistance KOHM lines")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # The settings are read, not sourced, so that nothing else in them counts.
    ohms = {}
    with open(args.settings) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$", line)
            if match:
                ohms[match.group(1)] = float(match.group(2)) * 1000.0
    if not ohms:
        print("stock: FAIL: no set_layer_rc -via line in %s" % args.settings)
        return 1

    with open(args.lef) as handle:
        lines = handle.readlines()
    cuts = set()
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["TYPE"] and words[1:2] == ["CUT"] and layer:
            cuts.add(layer)

    # A via's cut is the one cut layer among its layers. Its RESISTANCE line
    # comes before the layers, so each block is rewritten whole.
    output = []
    block = None
    changed = 0
    for line in lines:
        words = line.split()
        if block is None and words[:1] and words[0].upper() == "VIA" and len(words) >= 2:
            block = [line]
            continue
        if block is not None:
            block.append(line)
            if words[:1] == ["END"]:
                layers = [item.split()[1] for item in block if item.split()[:1] == ["LAYER"]]
                cut = sorted({name for name in layers if name in cuts})
                if len(cut) != 1:
                    print("stock: FAIL: via %s has cut layers %s" % (block[0].split()[1], cut))
                    return 1
                if cut[0] in ohms:
                    block = [re.sub(r"RESISTANCE\s+\S+\s*;", "RESISTANCE %g ;" % ohms[cut[0]], item) for item in block]
                    changed += 1
                output.extend(block)
                block = None
            continue
        output.append(line)
    if block is not None or not changed:
        print("stock: FAIL: %s: no via rewritten" % args.lef)
        return 1
    with open(args.output, "w") as handle:
        handle.writelines(output)
    print("stock: %s, %d vias at the resistances of %s" % (args.output, changed, args.settings))
    return 0


if __name__ == "__main__":
    sys.exit(main())
