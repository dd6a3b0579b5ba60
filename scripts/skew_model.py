#!/usr/bin/env python3
# ============================================================================
# skew_model.py    Bad timing model: one output's delays scaled
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Scale the delay tables of one output pin of a Liberty file.")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--scale", type=float, required=True)
    arguments = parser.parse_args()

    text = open(arguments.input).read()
    start = text.find(f'pin("{arguments.pin}")')
    if start < 0:
        print(f"skew_model: no pin {arguments.pin} in {arguments.input}", file=sys.stderr)
        return 1
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    block = text[start:end]
    block, count = re.subn(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)"',
                           lambda m: m.group(1) + ",".join(f"{float(v) * arguments.scale:.5f}"
                                                           for v in m.group(2).split(",")) + '"', block)
    if not count:
        print(f"skew_model: pin {arguments.pin} has no delay table", file=sys.stderr)
        return 1
    open(arguments.output, "w").write(text[:start] + block + text[end:])
    print(f"skew_model: {count} delay tables of {arguments.pin} scaled by {arguments.scale}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
