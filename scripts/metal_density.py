#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# metal_density.py
# Layer density of the block GDS over the die and windows
# ----------------------------------------------------------------------------

import argparse
import json
import math
import sys
import textwrap
import xml.etree.ElementTree as ElementTree

# Layer, whether the block must draw it, and the kit's density rules:
# global minimum and maximum, window minimum and maximum, window size.
LAYERS = (
    ("Activ", True, ("AFil_g", "AFil_g1", "AFil_g2", "AFil_g3", "AFil_g_w")),
    ("GatPoly", True, ("GFil_g", None, None, None, None)),
    ("Metal1", True, ("M1_j", "M1_k", "MFil_h", "MFil_k", "MFil_h_w")),
    ("Metal2", True, ("Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w")),
    ("Metal3", True, ("Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w")),
    ("Metal4", True, ("Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w")),
    ("Metal5", True, ("Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w")),
    ("TopMetal1", True, ("TM1_c", "TM1_d", None, None, None)),
    ("TopMetal2", False, ("TM2_c", "TM2_d", None, None, None)),
)
OUTLINE = "prBoundary.boundary"
THREADS = 4


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

def layer_map(lyp_path):
    """GDS layer and datatype by KLayout name (Metal1.drawing) from the kit's layer properties."""
    try:
        root = ElementTree.parse(lyp_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError("cannot read %s: %s" % (lyp_path, error))
    found = {}
    for properties in root.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, _, datatype = source.split("@")[0].partition("/")
        if layer.isdigit() and datatype.isdigit():
            found[name] = (int(layer), int(datatype))
    return found


def density_rules(rule_paths):
    """The kit's DRC values, later files overriding earlier ones, as its density deck merges them."""
    rules = {}
    for path in rule_paths:
        try:
            with open(path, encoding="utf-8") as handle:
                rules.update(json.load(handle).get("drc_rules", {}))
        except (OSError, ValueError) as error:
            raise InputError("cannot read %s: %s" % (path, error))
    return rules


# ----------------------------------------------------------------------------
# Density
# ----------------------------------------------------------------------------

def tile_areas(kdb, layout, cell, index, origin, step, counts):
    """Merged drawn area in um2 of each tile of a grid, by (column, row)."""
    class Areas(kdb.TileOutputReceiver):
        def __init__(self):
            self.found = {}

        def put(self, column, row, tile, value, dbu, clip):
            self.found[(column, row)] = value * dbu * dbu

    processor = kdb.TilingProcessor()
    processor.input("shapes", cell.begin_shapes_rec(index))
    processor.dbu = layout.dbu
    processor.threads = THREADS
    processor.tile_size(step, step)
    processor.tile_origin(*origin)
    processor.tile_border(0.0, 0.0)
    processor.tiles(*counts)
    receiver = Areas()
    processor.output("areas", receiver)
    processor.queue("_output(areas, (shapes & _tile).area)")
    processor.execute("density")
    return receiver.found


def windows(die, size):
    """Window origins: a grid at half the window size from the die's lower-left corner,
    and a last column and row flush with the east and north edges."""
    width, height = die
    if width < size or height < size:
        raise InputError("the die (%.2f x %.2f um) is smaller than the %.0f um window" % (width, height, size))
    step = size / 2.0
    origins = []
    for length in (width, height):
        starts = [step * count for count in range(int((length - size) / step + 1e-9) + 1)]
        if starts[-1] + size < length - 1e-6:
            starts.append(length - size)
        origins.append(starts)
    return [(x, y) for x in origins[0] for y in origins[1]], step


def window_densities(kdb, layout, cell, index, die, size):
    """Drawn area over the die in um2, and the density of every window, each
    summed from four tiles of half its size."""
    origins, step = windows(die, size)
    grids = {}
    for x, y in origins:
        offset = (x % step, y % step)
        if offset not in grids:
            counts = tuple(math.ceil((length - start) / step - 1e-9) for length, start in zip(die, offset))
            grids[offset] = tile_areas(kdb, layout, cell, index, offset, step, counts)
    result = []
    for x, y in origins:
        offset = (x % step, y % step)
        column, row = int(round((x - offset[0]) / step)), int(round((y - offset[1]) / step))
        area = sum(grids[offset].get((column + dx, row + dy), 0.0) for dx in (0, 1) for dy in (0, 1))
        result.append(((x, y), area / (size * size)))
    return sum(grids[(0.0, 0.0)].values()), result


def measure(gds_path, names, rules):
    import klayout.db as kdb

    layout = kdb.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        raise InputError("cannot read %s: %s" % (gds_path, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError("%s has %d top cells" % (gds_path, len(tops)))
    top = tops[0]

    outline_index = layout.find_layer(*names[OUTLINE])
    outline = top.bbox_per_layer(outline_index) if outline_index is not None else kdb.Box()
    if outline.empty():
        raise InputError("%s has no die outline on %s (%d/%d)" % ((gds_path, OUTLINE) + names[OUTLINE]))
    if outline.left != 0 or outline.bottom != 0:
        raise InputError("the die outline starts at (%s), not at the origin" % outline.p1)
    die = (outline.width() * layout.dbu, outline.height() * layout.dbu)

    results = []
    failures = []
    for name, required, keys in LAYERS:
        drawing = names.get(name + ".drawing")
        filler = names.get(name + ".filler")
        if drawing is None:
            raise InputError("the kit's layer properties name no %s.drawing" % name)
        index = layout.find_layer(*drawing)
        fill_index = layout.find_layer(*filler) if filler else None
        fill_shapes = 0
        if fill_index is not None:
            fill_shapes = sum(1 for _ in top.begin_shapes_rec(fill_index))
        shapes = index is not None and not top.begin_shapes_rec(index).at_end()
        entry = {"name": name, "layer": drawing, "fill_shapes": fill_shapes, "rules": keys}
        if index is None or not shapes:
            entry["total"] = None
            entry["windows"] = []
            if required:
                failures.append("%s (%d/%d) has no shapes in %s" % ((name,) + drawing + (gds_path,)))
            results.append(entry)
            continue
        size = rules.get(keys[4]) if keys[4] else rules.get("MFil_h_w")
        if not size:
            raise InputError("the kit's density rules give no window size for %s" % name)
        area, per_window = window_densities(kdb, layout, top, index, die, float(size))
        entry["total"] = area / (die[0] * die[1])
        entry["windows"] = per_window
        entry["window_size"] = float(size)
        results.append(entry)
    return die, results, failures


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(str(value).ljust(width) for value, width in zip(line, widths)).rstrip() for line in rows]
    return text + [rule]


def percent(value):
    return "–" if value is None else "%.1f" % (100.0 * value)


def limits(rules, low, high):
    if low and high:
        return "%s to %s" % (percent(rules[low]), percent(rules[high]))
    if low:
        return "≥ %s" % percent(rules[low])
    if high:
        return "≤ %s" % percent(rules[high])
    return "–"


def report(gds_path, die, results, rules, run):
    lines = [".. Generated by scripts/metal_density.py%s. Do not edit; rerun the" % (
        " from run %s" % run if run else ""), "   metal-density target instead.", ""]
    sizes = sorted({entry["window_size"] for entry in results if entry.get("window_size")})
    count = max((len(entry["windows"]) for entry in results), default=0)
    lines += textwrap.wrap(
        "Densities are the merged shapes of each layer's drawing datatype over the die of %.2f × %.2f µm. "
        "The windows are %s µm squares, the size of the kit's local density rules, stepped by half their "
        "side from the die's lower-left corner, with a last column and row flush with the east and north "
        "edges as the kit's density deck places them (%d windows). Fill shapes are those on each layer's "
        "filler datatype. The kit's limits are given beside them. They apply to the chip after its fill, "
        "not to the block alone." % (die[0], die[1], " and ".join("%.0f" % size for size in sizes), count),
        79, break_on_hyphens=False) + [""]
    rows = []
    for entry in results:
        keys = entry["rules"]
        densities = [value for _, value in entry["windows"]] or [0.0]
        rows.append([entry["name"], "%d/%d" % entry["layer"], percent(entry["total"] or 0.0),
                     percent(min(densities)), percent(max(densities)),
                     entry["fill_shapes"], limits(rules, keys[0], keys[1]), limits(rules, keys[2], keys[3])])
    lines += table(["Layer", "GDS", "Die (%)", "Window min (%)", "Window max (%)", "Fill shapes",
                    "Kit, global (%)", "Kit, window (%)"], rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Measure layer densities of the block GDS.")
    parser.add_argument("gds")
    parser.add_argument("--lyp", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--rules", action="append", required=True, help="the kit's DRC rule values (JSON)")
    parser.add_argument("--run", help="run name for the generated line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        names = layer_map(args.lyp)
        if OUTLINE not in names:
            raise InputError("%s names no %s layer" % (args.lyp, OUTLINE))
        rules = density_rules(args.rules)
        die, results, failures = measure(args.gds, names, rules)
    except InputError as error:
        print("metal-density: FAIL: %s" % error)
        return 1

    lines = report(args.gds, die, results, rules, args.run)
    print("\n".join(lines))
    for failure in failures:
        print("metal-density: FAIL: %s" % failure)
    if failures:
        return 1
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print("metal-density: PASS, table %s" % args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
