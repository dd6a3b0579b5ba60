#!/usr/bin/env python3
# ============================================================================
# skew_model.py    Bad timing model: one output's delays scaled
# ============================================================================

import argparse
import re
import sys


def scale_values(match, scale):
    rows = re.findall(r'"([^"]*)"', match.group(2))
    scaled = ['"' + ", ".join(f"{float(value) * scale:.4f}" for value in row.split(",")) + '"' for row in rows]
    return match.group(1) + ", \\\n".join(scaled) + ");"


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
    end = re.compile(r"\n\s*(pin|bus)\(").search(text, start + 1)
    end = len(text) if end is None else end.start()
    block = text[start:end]
    block, count = re.subn(r'(cell_(?:rise|fall)\(\w+\) \{[^}]*?values\()([^)]*)\);',
                           lambda match: scale_values(match, arguments.scale), block, flags=re.S)
    if not count:
        print(f"skew_model: pin {arguments.pin} has no delay table", file=sys.stderr)
        return 1
    open(arguments.output, "w").write(text[:start] + block + text[end:])
    print(f"skew_model: {count} delay tables of {arguments.pin} scaled by {arguments.scale}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
