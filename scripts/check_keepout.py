#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_keepout.py
# Cells and low metal in the south-east keep-out
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_layout import ParseError, Technology, overlaps, read_def, read_lef  # noqa: E402

KEEPOUT_RATIO = 0.2
CLEAR_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3")
STRAP_LAYERS = ("Metal5", "TopVia1", "TopMetal1")
SUPPLY_USES = ("POWER", "GROUND")


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def keepout_box(die, ratio):
    side = round((die[3] - die[1]) * ratio)
    return (die[2] - side, die[1], die[2], die[1] + side)


def check_def(path, technology, show):
    layout, counts = read_def(path, technology)
    units = float(layout.units)
    box = keepout_box(layout.die, KEEPOUT_RATIO)
    print("keepout: %s, die %.2f x %.2f um, keep-out (%.3f %.3f) to (%.3f %.3f)" % (
        path, (layout.die[2] - layout.die[0]) / units, (layout.die[3] - layout.die[1]) / units,
        box[0] / units, box[1] / units, box[2] / units, box[3] / units))

    misses = collections.OrderedDict()
    unplaced = [name for name, _, place in layout.components if place is None]
    if unplaced:
        misses["unplaced cells"] = unplaced
    misses["cells"] = ["%s (%s)" % (name, master) for name, master, place in layout.components
                       if place is not None and overlaps(place, box)]
    misses["rows"] = [name for name, row in layout.rows if overlaps(row, box)]

    inside = [shape for shape in layout.shapes if overlaps(shape[1], box)]
    misses["Metal1 to Metal3 shapes"] = ["%s on %s at (%.3f %.3f)" % (owner, layer, shape[0] / units, shape[1] / units)
                                         for layer, shape, owner, use in inside if layer in CLEAR_LAYERS]
    misses["supply shapes off Metal5 and TopMetal1"] = [
        "%s on %s at (%.3f %.3f)" % (owner, layer, shape[0] / units, shape[1] / units)
        for layer, shape, owner, use in inside if use in SUPPLY_USES and layer not in CLEAR_LAYERS + STRAP_LAYERS]

    by_layer = collections.Counter(layer for layer, _, _, _ in inside)
    print("keepout: read %d cells, %d pins, %d nets, %d special nets, %d fill records, %d shapes" % (
        len(layout.components), counts["PINS"], counts["NETS"], counts["SPECIALNETS"], counts["FILLS"],
        len(layout.shapes)))
    print("keepout: shapes in the keep-out by layer: %s" % (
        ", ".join("%s %d" % item for item in sorted(by_layer.items())) or "none"))

    failed = False
    for kind, found in misses.items():
        print("%-42s %6d" % (kind, len(found)))
        for item in found[:show]:
            print("    %s" % item)
        failed |= bool(found)
    return failed


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def gds_layers(map_path):
    """GDS layer numbers of Metal1 to Metal3 and the die outline, from the kit's map."""
    numbers = set()
    outline = None
    try:
        with open(map_path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                words = line.split()
                if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
                    continue
                if words[0] in CLEAR_LAYERS:
                    numbers.add(int(words[2]))
                elif words[0] == "DIEAREA":
                    outline = (int(words[2]), int(words[3]))
    except OSError as error:
        raise ParseError("cannot read %s: %s" % (map_path, error.strerror))
    if len(numbers) < len(CLEAR_LAYERS):
        raise ParseError("%s maps only %d of the layers %s" % (map_path, len(numbers), ", ".join(CLEAR_LAYERS)))
    if outline is None:
        raise ParseError("%s maps no DIEAREA" % map_path)
    return numbers, outline


def check_gds(path, map_path, show):
    import klayout.db as kdb

    numbers, die_layer = gds_layers(map_path)
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ParseError("cannot read %s: %s" % (path, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ParseError("%s has %d top cells" % (path, len(tops)))
    top = tops[0]
    outline = kdb.Box()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == die_layer:
            outline += top.bbox_per_layer(index)
    if outline.empty():
        raise ParseError("%s has no die outline on %d/%d" % (path, die_layer[0], die_layer[1]))
    side = round(outline.height() * KEEPOUT_RATIO)
    box = kdb.Box(outline.right - side, outline.bottom, outline.right, outline.bottom + side)
    print("keepout: %s, top cell %s, outline %.2f x %.2f um, keep-out (%.3f %.3f) to (%.3f %.3f)" % (
        path, top.name, outline.width() * layout.dbu, outline.height() * layout.dbu,
        box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu))

    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        region = kdb.Region(top.begin_shapes_rec_touching(index, box))
        region = region & kdb.Region(box)
        region.merge()
        for polygon in region.each():
            bbox = polygon.bbox()
            if bbox.width() > 0 and bbox.height() > 0:
                found.append("%d/%d at (%.3f %.3f)" % (info.layer, info.datatype, bbox.left * layout.dbu,
                                                      bbox.bottom * layout.dbu))
    print("%-42s %6d" % ("Metal1 to Metal3 shapes in the GDS", len(found)))
    for item in found[:show]:
        print("    %s" % item)
    return bool(found)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the south-east keep-out of a routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF")
    parser.add_argument("--gds", help="also check the merged GDS")
    parser.add_argument("--gds-map", help="layer map of the kit, for --gds")
    parser.add_argument("--show", type=int, default=5)
    args = parser.parse_args()

    technology = Technology()
    try:
        for path in args.lef:
            read_lef(path, technology)
        failed = check_def(args.def_file, technology, args.show)
        if args.gds:
            if not args.gds_map:
                parser.error("--gds needs --gds-map")
            failed |= check_gds(args.gds, args.gds_map, args.show)
    except (ParseError, ValueError, IndexError, KeyError) as error:
        print("keepout: FAIL: cannot check: %s" % error)
        return 1
    print("keepout: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
