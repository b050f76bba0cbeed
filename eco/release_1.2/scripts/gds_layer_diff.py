#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_layer_diff.py
# Layer-by-layer XOR of two GDS layouts
# ----------------------------------------------------------------------------

import argparse
import collections
import concurrent.futures
import multiprocessing
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

PROCESSES = 4

# Both layouts, read once before the worker processes are forked
LAYOUTS = []


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

def layer_names(lyp_path):
    """KLayout name (Metal1.pin) by GDS layer and datatype, from the kit's layer properties."""
    try:
        root = ElementTree.parse(lyp_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError("cannot read %s: %s" % (lyp_path, error))
    names = {}
    for properties in root.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, _, datatype = source.split("@")[0].partition("/")
        if layer.isdigit() and datatype.isdigit():
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise InputError("%s names no layers" % lyp_path)
    return names


def allowed_layers(names, allowed):
    """GDS layer numbers of the allowed layer names, in every datatype."""
    numbers = {}
    for (layer, _), name in names.items():
        numbers.setdefault(name.split(".")[0], set()).add(layer)
    found = set()
    for name in allowed:
        if name not in numbers:
            raise InputError("the kit's layer properties have no layer %s" % name)
        found |= numbers[name]
    return found


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def read_layout(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise InputError("%s has %d top cells, not one" % (path, len(tops)))
    return layout, tops[0]


def layer_shapes(layout, top, info, texts):
    index = layout.find_layer(info)
    if index is None:
        index = layout.layer(info)
    shapes = top.begin_shapes_rec(index)
    if texts:
        shapes.shape_flags = kdb.Shapes.STexts
    return shapes


def compare_layer(key):
    """XOR area (dbu squared), its extent and the count of texts that differ,
    for one layer flattened from the top cells."""
    info = kdb.LayerInfo(*key)
    store = kdb.DeepShapeStore()
    regions = [kdb.Region(layer_shapes(layout, top, info, False), store) for layout, top in LAYOUTS]
    difference = regions[0] ^ regions[1]
    extent = difference.bbox()

    labels = []
    for layout, top in LAYOUTS:
        flat = kdb.Texts(layer_shapes(layout, top, info, True))
        labels.append(collections.Counter((text.string, text.x, text.y) for text in flat.each()))
    changed = sum(((labels[0] - labels[1]) + (labels[1] - labels[0])).values())

    box = None if extent.empty() else (extent.left, extent.bottom, extent.right, extent.top)
    return key, difference.area(), box, changed


def compare(keys, processes):
    # The layers are shared out among forked processes, which inherit the
    # layouts read by the parent. The shape store's own threads gave no gain
    # here, each layer's XOR ran on one core.
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(processes, mp_context=context) as pool:
        return {key: result for key, *result in pool.map(compare_layer, keys)}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(str(value).ljust(width) for value, width in zip(line, widths)).rstrip() for line in rows]
    return text + [rule]


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS layouts layer by layer.")
    parser.add_argument("base")
    parser.add_argument("other")
    parser.add_argument("--lyp", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--allow", action="append", default=[],
                        help="layer name (Metal1) that may differ in every datatype (repeatable)")
    parser.add_argument("--processes", type=int, default=PROCESSES)
    parser.add_argument("--output", required=True, help="table of the layers that differ")
    args = parser.parse_args()

    start = time.time()
    try:
        names = layer_names(args.lyp)
        allowed = allowed_layers(names, args.allow)
        LAYOUTS.extend([read_layout(args.base), read_layout(args.other)])
        (base, base_top), (other, other_top) = LAYOUTS
        if base.dbu != other.dbu:
            raise InputError("database units differ: %g and %g um" % (base.dbu, other.dbu))
        if base_top.name != other_top.name:
            raise InputError("top cells differ: %s and %s" % (base_top.name, other_top.name))
    except InputError as error:
        print("gds-layers: FAIL: %s" % error)
        return 1

    keys = sorted({(info.layer, info.datatype) for layout, _ in LAYOUTS
                   for info in map(layout.get_info, layout.layer_indexes())})
    results = compare(keys, args.processes)

    dbu = base.dbu
    rows = []
    failures = []
    for key in keys:
        area, box, changed = results[key]
        if area == 0 and changed == 0:
            continue
        name = names.get(key, "(not in the kit)")
        area *= dbu * dbu
        where = "–" if box is None else "(%.2f %.2f) to (%.2f %.2f)" % tuple(value * dbu for value in box)
        permitted = key[0] in allowed
        rows.append([name, "%d/%d" % key, "%.4f" % area, changed, where, "yes" if permitted else "no"])
        if not permitted:
            failures.append("%s (%d/%d) differs, XOR %.4f um2, %d texts" % ((name,) + key + (area, changed)))

    lines = ["Layers of %s that differ from %s, %d layers compared." % (args.other, args.base, len(keys)), ""]
    if rows:
        lines += table(["Layer", "GDS", "XOR area (µm²)", "Texts differing", "Extent (µm)", "Allowed"], rows)
    else:
        lines.append("No layer differs.")
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for failure in failures:
        print("gds-layers: FAIL: %s" % failure)
    print("gds-layers: %s, %d of %d layers differ, %.0f s, table %s" % (
        "FAIL" if failures else "PASS", len(rows), len(keys), time.time() - start, args.output))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
