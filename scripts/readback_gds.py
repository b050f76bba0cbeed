#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# readback_gds.py
# Block GDS read by KLayout against its abstract
# ----------------------------------------------------------------------------

import argparse
import re
import sys


def abstract_size(path):
    """Macro name and SIZE of a single-macro LEF."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    sizes = re.findall(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if len(macros) != 1 or len(sizes) != 1:
        raise ValueError("%s holds %d macros and %d sizes, not one of each" % (path, len(macros), len(sizes)))
    return macros[0], float(sizes[0][0]), float(sizes[0][1])


def outline_layer(map_path):
    """GDS layer and datatype of the die outline in the kit's map."""
    with open(map_path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[0] == "DIEAREA" and words[2].isdigit() and words[3].isdigit():
                return int(words[2]), int(words[3])
    raise ValueError("%s maps no DIEAREA" % map_path)


def main():
    parser = argparse.ArgumentParser(description="Read the block GDS and compare it with the abstract.")
    parser.add_argument("gds")
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--map", required=True, help="the kit's GDS layer map")
    args = parser.parse_args()

    import klayout.db as kdb

    try:
        name, width, height = abstract_size(args.lef)
        die_layer = outline_layer(args.map)
    except (OSError, ValueError) as error:
        print("readback: FAIL: %s" % error)
        return 1

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print("readback: FAIL: cannot read %s: %s" % (args.gds, error))
        return 1
    tops = layout.top_cells()
    print("readback: %s: %d cells, %d layers, %d top cells (%s), database unit %g um" % (
        args.gds, layout.cells(), layout.layers(), len(tops), ", ".join(top.name for top in tops), layout.dbu))

    failures = []
    if len(tops) != 1 or tops[0].name != name:
        failures.append("the top cell is not %s alone" % name)
    else:
        top = tops[0]
        outline = kdb.Box()
        index = layout.find_layer(*die_layer)
        if index is not None:
            outline = top.bbox_per_layer(index)
        if outline.empty():
            failures.append("no die outline on %d/%d" % die_layer)
        else:
            found = (outline.width() * layout.dbu, outline.height() * layout.dbu)
            print("readback: outline on %d/%d at (%.3f %.3f), %.3f x %.3f um, abstract %.3f x %.3f um" % (
                die_layer + (outline.left * layout.dbu, outline.bottom * layout.dbu) + found + (width, height)))
            if abs(found[0] - width) > 0.0005 or abs(found[1] - height) > 0.0005 or outline.left or outline.bottom:
                failures.append("the outline does not match the abstract's SIZE at the origin")
            if not top.bbox().inside(outline):
                failures.append("shapes reach outside the outline, to %s" % top.dbbox())

    for failure in failures:
        print("readback: FAIL: %s" % failure)
    print("readback: gds %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
