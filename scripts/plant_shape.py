#!/usr/bin/env python3
# ============================================================================
# plant_shape.py    A copy of a GDS with one box added, as a bad input
# ============================================================================
#
# plant_shape.py --gds IN --out OUT --layer L/D --box X1,Y1,X2,Y2 [--top CELL]
#
# Writes a copy of IN whose top cell holds one more box (um) on layer L,
# datatype D. bad-top-layer-check uses it to put a TopMetal2 box into the
# final GDS.

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--box", required=True)
    parser.add_argument("--top", default="dabchick_enc")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"no cell {args.top} in {args.gds}")
        return 1
    layer, datatype = (int(part) for part in args.layer.split("/"))
    x1, y1, x2, y2 = (float(part) for part in args.box.split(","))
    top.shapes(layout.layer(layer, datatype)).insert(db.DBox(x1, y1, x2, y2))
    layout.write(args.out)
    print(f"wrote {args.out} with a box on {layer}/{datatype} at {args.box} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
