#!/usr/bin/env python3
# ============================================================================
# compare_views.py    Timing model against the macro's extracted timing
# ============================================================================

import argparse
import csv
import sys

# The tables hold 0.01 ps steps and the figures are compared at 0.1 ps,
# so a difference below half a picosecond is rounding.
FLOOR_NS = 0.0005


def read(path):
    figures = {}
    with open(path) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            figures[(row["port"], row["figure"])] = float(row["ns"])
    if not figures:
        raise SystemExit(f"compare_views: no figures in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Hold each port figure of the model to the flat one.")
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--percent", type=float, default=3.0)
    arguments = parser.parse_args()

    flat = read(arguments.flat)
    model = read(arguments.model)
    failures = 0
    for key in sorted(set(flat) ^ set(model)):
        side = "flat" if key in flat else "model"
        print(f"FAIL  {key[0]} {key[1]}: only the {side} timing has it")
        failures += 1

    worst = None
    for key in sorted(set(flat) & set(model)):
        difference = model[key] - flat[key]
        allowed = max(abs(flat[key]) * arguments.percent / 100.0, FLOOR_NS)
        ratio = abs(difference) / allowed
        if worst is None or ratio > worst[0]:
            worst = (ratio, key, difference)
        if abs(difference) > allowed:
            print(f"FAIL  {key[0]} {key[1]}: model {model[key]:.4f} ns, flat {flat[key]:.4f} ns")
            failures += 1

    compared = len(set(flat) & set(model))
    ratio, key, difference = worst
    print(f"{arguments.corner}: {compared} port figures, worst {key[0]} {key[1]} "
          f"{difference * 1000:+.1f} ps ({ratio * arguments.percent:.2f}% where {arguments.percent:g}% is allowed)")
    if failures:
        print(f"VIEW CHECK FAIL ({failures}) at {arguments.corner}")
        return 1
    print(f"VIEW CHECK PASS at {arguments.corner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
