#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_picture.py
# Picture of an ECO's nets over the layout
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_layout import ParseError, Technology, read_def, read_lef  # noqa: E402

# ============================================================================
# Colours
# ============================================================================

LAYER_COLOURS = {
    "Metal1": "#1f77b4",
    "Metal2": "#d62728",
    "Metal3": "#2ca02c",
    "Metal4": "#9467bd",
    "Metal5": "#ff7f0e",
}
MACRO_FILL   = "#c8c8c8"
SPARE_FREE   = "#8c8c8c"
SPARE_TAKEN  = "#000000"
KEEPOUT_FILL = "#f0e0e0"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--nets", required=True, help="file with the names of the ECO's nets, one a line")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--taken", help="table of the spare cells taken, whose cell names are marked")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--output", required=True, help="PNG file")
    args = parser.parse_args()

    technology = Technology()
    for path in args.lef:
        read_lef(path, technology)
    try:
        layout, _ = read_def(args.def_file, technology)
    except ParseError as error:
        sys.exit("eco_picture: %s" % error)

    taken = set()
    if args.taken:
        with open(args.taken) as handle:
            taken = set(re.findall(r"\b(%s\d+_\w+)" % re.escape(args.spare_prefix), handle.read()))

    # Die to picture: y grows downwards in SVG.
    x0, y0, x1, y1 = layout.die
    scale = args.width / (x1 - x0)
    height = round((y1 - y0) * scale)

    def box_svg(box, fill, stroke="none", opacity=1.0, grow=0.0):
        bx0, by0, bx1, by1 = box
        left = (bx0 - x0) * scale - grow
        top = (y1 - by1) * scale - grow
        return ('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s" stroke="%s" '
                'fill-opacity="%.2f"/>' % (left, top, max((bx1 - bx0) * scale + 2 * grow, 0.6),
                                            max((by1 - by0) * scale + 2 * grow, 0.6), fill, stroke, opacity))

    # ========================================================================
    # Drawing
    # ========================================================================

    parts = ['<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">' % (args.width, height),
             '<rect width="100%" height="100%" fill="white" stroke="black"/>']
    spare_marks = []
    for name, master, box in layout.components:
        if box is None:
            continue
        if master.startswith("RM_IHPSG13"):
            parts.append(box_svg(box, MACRO_FILL, "#606060"))
        elif name.startswith(args.spare_prefix):
            colour = SPARE_TAKEN if name in taken else SPARE_FREE
            spare_marks.append(box_svg(box, colour, grow=2.0))

    with open(args.nets) as handle:
        nets = {line.strip() for line in handle if line.strip()}
    wires = 0
    for layer, box, net, use in layout.shapes:
        if layer not in LAYER_COLOURS or net.replace("\\", "") not in nets:
            continue
        # Thin wires are drawn two pixels wide so that they show.
        parts.append(box_svg(box, LAYER_COLOURS[layer], grow=1.0))
        wires += 1
    parts.extend(spare_marks)

    legend_y = 24
    parts.append('<text x="12" y="%d" font-family="DejaVu Sans" font-size="20">%s</text>' % (legend_y, args.title))
    for index, (layer, colour) in enumerate(LAYER_COLOURS.items()):
        x = 12 + 110 * index
        parts.append('<rect x="%d" y="%d" width="14" height="14" fill="%s"/>' % (x, legend_y + 12, colour))
        parts.append('<text x="%d" y="%d" font-family="DejaVu Sans" font-size="16">%s</text>' % (x + 20, legend_y + 25, layer))
    x = 12 + 110 * len(LAYER_COLOURS)
    parts.append('<rect x="%d" y="%d" width="14" height="14" fill="%s"/>' % (x, legend_y + 12, SPARE_TAKEN))
    parts.append('<text x="%d" y="%d" font-family="DejaVu Sans" font-size="16">spare taken</text>' % (x + 20, legend_y + 25))
    x += 130
    parts.append('<rect x="%d" y="%d" width="14" height="14" fill="%s"/>' % (x, legend_y + 12, SPARE_FREE))
    parts.append('<text x="%d" y="%d" font-family="DejaVu Sans" font-size="16">spare free</text>' % (x + 20, legend_y + 25))
    parts.append("</svg>")

    if not wires:
        sys.exit("eco_picture: no wire of the nets in %s in %s" % (args.nets, args.def_file))
    svg_file = os.path.splitext(args.output)[0] + ".svg"
    with open(svg_file, "w") as handle:
        handle.write("\n".join(parts) + "\n")
    subprocess.run(["convert", svg_file, args.output], check=True)
    print("eco_picture: %d wire shapes of the ECO's nets, %d spare cells marked taken, %s"
          % (wires, len(taken), args.output))


if __name__ == "__main__":
    main()
