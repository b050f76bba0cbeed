#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tree_picture.py
# Clock gates and buffer trees over the die
# ----------------------------------------------------------------------------

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_layout import ParseError, Technology, read_def, read_lef  # noqa: E402

# Kinds of cell by name prefix or master, drawn in this order
KINDS = (
    ("core reset tree", "#2ca02c", lambda name, master: name.startswith("core_reset_tree_")),
    ("cfg reset tree", "#17becf", lambda name, master: name.startswith("cfg_reset_tree_")),
    ("scan_en tree", "#ff7f0e", lambda name, master: name.startswith("scan_en_tree_")),
    ("clock tree", "#1f77b4", lambda name, master: name.startswith(("clkbuf_", "cfg_clk_match_", "macro_launch_"))),
    ("clock gate", "#d62728", lambda name, master: master == "sg13g2_slgcp_1"),
)
MACRO_FILL = "#d0d0d0"
KEEPOUT_FILL = "#f0e0e0"


def main():
    parser = argparse.ArgumentParser(description="Draw the clock gates and planned trees of a routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--keepout", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"), help="keep-out in um")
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
        sys.exit("tree_picture: %s" % error)

    x0, y0, x1, y1 = layout.die
    scale = args.width / (x1 - x0)
    height = round((y1 - y0) * scale)

    def box_svg(box, fill, stroke="none", grow=0.0):
        bx0, by0, bx1, by1 = box
        return ('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s" stroke="%s"/>'
                % ((bx0 - x0) * scale - grow, (y1 - by1) * scale - grow,
                   max((bx1 - bx0) * scale + 2 * grow, 0.6), max((by1 - by0) * scale + 2 * grow, 0.6), fill, stroke))

    parts = ['<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">' % (args.width, height + 60),
             '<rect width="100%" height="100%" fill="white"/>',
             '<g transform="translate(0,60)">',
             '<rect width="%d" height="%d" fill="white" stroke="black"/>' % (args.width, height)]
    if args.keepout:
        parts.append(box_svg([value * layout.units for value in args.keepout], KEEPOUT_FILL))

    marks = {label: [] for label, _, _ in KINDS}
    for name, master, box in layout.components:
        if box is None:
            continue
        if master.startswith("RM_IHPSG13"):
            parts.append(box_svg(box, MACRO_FILL, "#808080"))
            continue
        for label, colour, matches in KINDS:
            if matches(name.replace("\\", ""), master):
                marks[label].append(box_svg(box, colour, grow=1.5))
                break
    for label, _, _ in KINDS:
        parts.extend(marks[label])
    parts.append("</g>")

    parts.append('<text x="12" y="22" font-family="DejaVu Sans" font-size="20">%s</text>' % args.title)
    x = 12
    for label, colour, _ in KINDS:
        parts.append('<rect x="%d" y="34" width="14" height="14" fill="%s"/>' % (x, colour))
        text = "%s (%d)" % (label, len(marks[label]))
        parts.append('<text x="%d" y="47" font-family="DejaVu Sans" font-size="16">%s</text>' % (x + 20, text))
        x += 20 + 10 * len(text) + 20
    parts.append("</svg>")

    empty = [label for label, _, _ in KINDS if not marks[label]]
    if empty:
        sys.exit("tree_picture: no cell of %s in %s" % (", ".join(empty), args.def_file))
    svg_file = os.path.splitext(args.output)[0] + ".svg"
    with open(svg_file, "w") as handle:
        handle.write("\n".join(parts) + "\n")
    subprocess.run(["convert", svg_file, args.output], check=True)
    print("tree_picture: %s, %s" % (", ".join("%d %s" % (len(marks[label]), label) for label, _, _ in KINDS),
                                    args.output))


if __name__ == "__main__":
    main()
