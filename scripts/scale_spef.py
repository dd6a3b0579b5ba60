#!/usr/bin/env python3
# ============================================================================
# scale_spef.py    SPEF of one RC corner from the nominal extraction
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Scale the resistance and capacitance units of a SPEF file.")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--scale", type=float, required=True)
    arguments = parser.parse_args()

    # The header's units carry the scale, so no value in the body changes.
    found = {"C_UNIT": False, "R_UNIT": False}
    with open(arguments.input) as source, open(arguments.output, "w") as target:
        for line in source:
            match = re.match(r"\*(C_UNIT|R_UNIT)\s+([0-9.eE+-]+)\s+(\S+)\s*$", line)
            if match and not found[match.group(1)]:
                key, value, unit = match.groups()
                found[key] = True
                line = f"*{key} {float(value) * arguments.scale:g} {unit}\n"
            target.write(line)
    missing = [key for key, seen in found.items() if not seen]
    if missing:
        print(f"scale_spef: no {' or '.join(missing)} in {arguments.input}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
