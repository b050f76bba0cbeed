#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_layer_change.py
# Copy of a block GDS with a Metal2 and an Activ change
# ----------------------------------------------------------------------------

import argparse

import klayout.db as kdb

# Layer and datatype of the kit's drawing layers
METAL2 = (10, 0)
ACTIV = (1, 0)

# A 0.5 µm square in the empty keep-out at the south-east corner, in nm
ACTIV_SQUARE = (1900000, 100000, 1900500, 100500)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a GDS with one Metal2 shape moved "
                                                 "and one square added on Activ.")
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.source)
    top = layout.top_cell()

    metal2 = layout.find_layer(*METAL2)
    shape = next(iter(top.shapes(metal2).each()))
    shape.transform(kdb.Trans(0, 200))

    top.shapes(layout.layer(*ACTIV)).insert(kdb.Box(*ACTIV_SQUARE))
    layout.write(args.output)
    print("eco_layer_change: moved one Metal2 shape by 0.2 µm, added an Activ square, wrote %s" % args.output)


if __name__ == "__main__":
    main()
