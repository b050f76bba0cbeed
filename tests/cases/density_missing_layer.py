#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# density_missing_layer.py
# Writes a small block GDS that draws no Metal3
# ----------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from metal_density import OUTLINE, layer_map  # noqa: E402

DRAWN = ("Activ", "GatPoly", "Metal1", "Metal2", "Metal4", "Metal5", "TopMetal1")
SIDE_UM = 1000.0


def main():
    parser = argparse.ArgumentParser(description="Write a GDS without Metal3 for the density check.")
    parser.add_argument("--lyp", required=True)
    parser.add_argument("output")
    args = parser.parse_args()

    import klayout.db as kdb

    names = layer_map(args.lyp)
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("az_focuser")
    side = int(SIDE_UM / layout.dbu)
    top.shapes(layout.layer(*names[OUTLINE])).insert(kdb.Box(0, 0, side, side))
    for number, name in enumerate(DRAWN):
        stripe = kdb.Box(0, number * side // 10, side, number * side // 10 + side // 20)
        top.shapes(layout.layer(*names[name + ".drawing"])).insert(stripe)
    layout.write(args.output)
    print("density case: wrote %s, %.0f um square, without Metal3" % (args.output, SIDE_UM))
    return 0


if __name__ == "__main__":
    sys.exit(main())
