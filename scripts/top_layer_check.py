#!/usr/bin/env python3
# ============================================================================
# top_layer_check.py    The block leaves TopMetal2 and TopVia2 to the chip
# ============================================================================
#
# top_layer_check.py --gds GDS [--top CELL]
#
# The specification gives the block Metal1 to TopMetal1 and leaves
# TopMetal2 to the chip, whose supply straps and fill run on it over the
# macro. The kit's density deck holds the block's TopMetal2 alone to the
# chip's global minimum (TM2.c), which the block cannot meet without
# taking the chip's layer, so this check stands in for that rule: no shape
# of any datatype on TopMetal2 (134) or TopVia2 (133) anywhere in the
# hierarchy, cells and macros included, so that the chip has the whole
# layer over the macro. TopMetal1 (126) must hold shapes, so that a wrong
# or empty file cannot pass.
#
# Prints one line per layer and datatype found, then TOP LAYER CHECK PASS
# or TOP LAYER CHECK FAIL. Exit 0 on pass, 1 on fail or on any error.

import argparse
import sys

import klayout.db as db

CHIP_LAYERS = {133: "TopVia2", 134: "TopMetal2"}
TOP_METAL1 = 126


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="dabchick_enc")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:  # a missing or unreadable file fails
        print(f"TOP LAYER CHECK FAIL: cannot read {args.gds}: {error}")
        return 1
    top = layout.cell(args.top)
    if top is None:
        print(f"TOP LAYER CHECK FAIL: no cell {args.top} in {args.gds}")
        return 1

    found = []
    top_metal1 = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != TOP_METAL1 and info.layer not in CHIP_LAYERS:
            continue
        count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        if info.layer == TOP_METAL1:
            top_metal1 += count
        elif count:
            found.append((info.layer, info.datatype, count))

    for layer, datatype, count in sorted(found):
        print(f"FOUND {CHIP_LAYERS[layer]} {layer}/{datatype}: {count} shapes")
    print(f"TopMetal1 {TOP_METAL1}/*: {top_metal1} shapes")
    if top_metal1 == 0:
        print("TOP LAYER CHECK FAIL: no TopMetal1 shape, so this is not the block's layout")
        return 1
    if found:
        print("TOP LAYER CHECK FAIL: the block draws on the chip's layers")
        return 1
    print(f"TOP LAYER CHECK PASS: no shape on TopMetal2 or TopVia2 in {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
