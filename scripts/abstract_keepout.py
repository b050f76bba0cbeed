#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abstract_keepout.py
# Opens the keep-out in the abstract's low-metal obstructions
# ----------------------------------------------------------------------------

import argparse
import re
import sys

KEEPOUT_RATIO = 0.2
CLEAR_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3")
RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")


def number(value):
    return ("%.3f" % value).rstrip("0").rstrip(".")


def outside(box, hole):
    """The parts of box that lie outside hole, as up to four boxes."""
    x1, y1, x2, y2 = box
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [box]
    pieces = []
    if y1 < hy1:
        pieces.append((x1, y1, x2, hy1))
    if hy2 < y2:
        pieces.append((x1, hy2, x2, y2))
    low, high = max(y1, hy1), min(y2, hy2)
    if x1 < hx1:
        pieces.append((x1, low, hx1, high))
    if hx2 < x2:
        pieces.append((hx2, low, x2, high))
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def main():
    parser = argparse.ArgumentParser(description="Cut the south-east keep-out out of Metal1 to Metal3 obstructions.")
    parser.add_argument("lef")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        with open(args.lef, encoding="utf-8") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print("abstract: FAIL: cannot read %s: %s" % (args.lef, error.strerror))
        return 1

    size = None
    for line in lines:
        match = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
            break
    if size is None:
        print("abstract: FAIL: %s has no SIZE" % args.lef)
        return 1
    side = round(size[1] * KEEPOUT_RATIO, 3)
    hole = (round(size[0] - side, 3), 0.0, size[0], side)

    result = []
    section = None
    layer = None
    cut = 0
    pin_shapes = []
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            section = "OBS"
        elif words[:1] == ["PIN"]:
            section = "PIN " + words[1]
        elif words[:1] == ["END"] and section and (len(words) == 1 and section == "OBS" or words[1:2] == [section[4:]]):
            section = None
        if words[:1] == ["LAYER"]:
            layer = words[1]
        match = RECT.match(line)
        if match and section and layer in CLEAR_LAYERS:
            box = tuple(float(value) for value in match.groups()[1:])
            pieces = outside(box, hole)
            if section.startswith("PIN") and pieces != [box]:
                pin_shapes.append("%s on %s" % (section[4:], layer))
            elif section == "OBS" and pieces != [box]:
                cut += 1
                result.extend("%sRECT  %s ;" % (match.group(1), " ".join(number(value) for value in piece))
                              for piece in pieces)
                continue
        result.append(line)

    if pin_shapes:
        print("abstract: FAIL: pins in the keep-out: %s" % ", ".join(pin_shapes[:5]))
        return 1
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(result) + "\n")
    print("abstract: keep-out (%s %s) to (%s %s) opened in %d obstructions on %s" % (
        tuple(number(value) for value in hole) + (cut, ", ".join(CLEAR_LAYERS))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
