#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_summary.py
# Layers, pins and keep-out of the block abstract
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from abstract_keepout import KEEPOUT_RATIO  # noqa: E402

OPEN_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3")
USED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
SUPPLY_LAYER = "TopMetal1"
SUPPLY_USES = ("POWER", "GROUND")


class LefError(Exception):
    pass


def read_abstract(path):
    """Name, size, pins {name: (use, [(layer, box)])} and obstructions [(layer, box)] of one macro."""
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise LefError("cannot read %s: %s" % (path, error.strerror))
    name = size = None
    pins = collections.OrderedDict()
    obstructions = []
    section = pin = layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if name is not None:
                raise LefError("%s holds more than one macro" % path)
            name = words[1]
        elif keyword == "SIZE" and section is None:
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            section, pin, layer = "pin", words[1], None
            pins[pin] = ["SIGNAL", []]
        elif keyword == "USE" and section == "pin":
            pins[pin][0] = words[1]
        elif keyword == "OBS":
            section, layer = "obs", None
        elif keyword == "END" and section == "pin" and words[1:2] == [pin]:
            section = None
        elif keyword == "END" and section == "obs" and len(words) == 1:
            section = None
        elif keyword == "LAYER" and section:
            layer = words[1]
        elif keyword == "RECT" and section:
            if layer is None:
                raise LefError("%s:%d: a shape before any LAYER" % (path, number))
            try:
                values = [float(value) for value in words[1:5]]
            except ValueError:
                raise LefError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
            box = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]),
                   max(values[1], values[3]))
            if section == "pin":
                pins[pin][1].append((layer, box))
            else:
                obstructions.append((layer, box))
        elif keyword in ("POLYGON", "VIA") and section:
            raise LefError("%s:%d: %s shapes are not read" % (path, number, keyword))
    if name is None or size is None:
        raise LefError("%s holds no macro with a SIZE" % path)
    return name, size, pins, obstructions


def union_area(boxes, clip):
    """Area of the union of boxes within clip, by coordinate compression."""
    boxes = [(max(b[0], clip[0]), max(b[1], clip[1]), min(b[2], clip[2]), min(b[3], clip[3])) for b in boxes]
    boxes = [b for b in boxes if b[2] > b[0] and b[3] > b[1]]
    if not boxes:
        return 0.0
    xs = sorted({x for b in boxes for x in (b[0], b[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def pin_groups(names):
    """Pin names with bus bits folded, as 'name[n]' counts."""
    groups = collections.OrderedDict()
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base = match.group(1) + "[]" if match else name
        groups[base] = groups.get(base, 0) + 1
    return ", ".join("%s %d" % (base.replace("[]", "[*]"), count) if count > 1 or base.endswith("[]") else base
                     for base, count in groups.items())


def main():
    parser = argparse.ArgumentParser(description="Summarize the block abstract per layer and check its keep-out.")
    parser.add_argument("lef")
    args = parser.parse_args()

    try:
        name, size, pins, obstructions = read_abstract(args.lef)
    except LefError as error:
        print("lef-summary: FAIL: %s" % error)
        return 1

    die = (0.0, 0.0, size[0], size[1])
    side = round(size[1] * KEEPOUT_RATIO, 3)
    keepout = (round(size[0] - side, 3), 0.0, size[0], side)
    keepout_area = side * side
    print("lef-summary: %s, %s %.3f x %.3f um, keep-out (%.3f %.3f) to (%.3f %.3f)" % (
        args.lef, name, size[0], size[1], *keepout))

    layers = sorted({layer for _, shapes in pins.values() for layer, _ in shapes} |
                    {layer for layer, _ in obstructions},
                    key=lambda layer: (USED_LAYERS + OPEN_LAYERS).index(layer)
                    if layer in USED_LAYERS + OPEN_LAYERS else 99)
    failures = []
    print()
    print("%-10s %6s %6s %6s %14s %8s  %s" % ("Layer", "Pins", "Shapes", "Obs.", "Obs. um2", "Die %", "Keep-out"))
    details = []
    for layer in layers:
        on_layer = collections.OrderedDict((pin, [box for shape_layer, box in shapes if shape_layer == layer])
                                           for pin, (_, shapes) in pins.items())
        on_layer = collections.OrderedDict((pin, boxes) for pin, boxes in on_layer.items() if boxes)
        blocked = [box for shape_layer, box in obstructions if shape_layer == layer]
        area = union_area(blocked, die)
        in_keepout = union_area(blocked + [box for boxes in on_layer.values() for box in boxes], keepout)
        if in_keepout == 0:
            state = "open"
        elif union_area(blocked, keepout) >= keepout_area - 1e-6:
            state = "covered"
        else:
            state = "%.1f %% blocked" % (100.0 * in_keepout / keepout_area)
        print("%-10s %6d %6d %6d %14.1f %8.1f  %s" % (
            layer, len(on_layer), sum(len(boxes) for boxes in on_layer.values()), len(blocked), area,
            100.0 * area / (size[0] * size[1]), state))
        if on_layer:
            details.append("%-10s %s" % (layer, pin_groups(on_layer)))

        if layer in OPEN_LAYERS and in_keepout > 0:
            failures.append("the keep-out is obstructed on %s (%.1f um2 of %.1f)" % (layer, in_keepout, keepout_area))
        if layer in USED_LAYERS and layer not in OPEN_LAYERS:
            if union_area(blocked, die) < size[0] * size[1] - 1e-3:
                failures.append("%s is not obstructed over the whole block" % layer)
        if layer in OPEN_LAYERS and layer in USED_LAYERS:
            if area < size[0] * size[1] - keepout_area - 1e-3:
                failures.append("%s is not obstructed over the block outside the keep-out" % layer)
    for layer in USED_LAYERS:
        if layer not in layers:
            failures.append("%s, which the block uses, has no shape in the abstract" % layer)

    print()
    print("Pins by layer")
    for line in details:
        print("  " + line)

    supplies = {use: [pin for pin, (pin_use, shapes) in pins.items() if pin_use == use
                      and any(layer == SUPPLY_LAYER for layer, _ in shapes)] for use in SUPPLY_USES}
    print()
    for use in SUPPLY_USES:
        straps = [box for pin in supplies[use] for layer, box in pins[pin][1] if layer == SUPPLY_LAYER]
        print("%s pins on %s: %s, %d straps" % (use.lower(), SUPPLY_LAYER, ", ".join(supplies[use]) or "none",
                                                len(straps)))
        if not straps:
            failures.append("no %s pin on %s" % (use.lower(), SUPPLY_LAYER))
        for pin, (pin_use, shapes) in pins.items():
            if pin_use == use and any(layer != SUPPLY_LAYER for layer, _ in shapes):
                failures.append("%s pin %s has shapes off %s" % (use.lower(), pin, SUPPLY_LAYER))

    print()
    for failure in failures:
        print("lef-summary: FAIL: %s" % failure)
    print("lef-summary: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
