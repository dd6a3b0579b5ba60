#!/usr/bin/env python3
# ============================================================================
# plant_view_miss.py    Bad timing model: one check entry 4% off flat
# ============================================================================
#
# Moves one entry of a setup or hold table of the model, at the first
# clock and first pin index point, by 4% of its flat figure, where that
# is less than 5 ps: the first figure (in sorted order) between 50 and
# 120 ps whose table entry equals the flat figure. views-check must find
# it beyond 3%. The line that views-check prints for it goes to --line.

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import model_tables  # noqa: E402

SHARE = 0.04
SMALLEST_NS = 0.050
LARGEST_NS = 0.120
AGREE_NS = 0.00005


def main():
    parser = argparse.ArgumentParser(description="Move one setup or hold entry of a model by 4% of flat.")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--flat", required=True, help="flat figures at the model's index points")
    parser.add_argument("--out", required=True)
    parser.add_argument("--line", required=True, help="file for the line that views-check must print")
    arguments = parser.parse_args()

    library = model_tables.read_liberty(arguments.lib)
    cell = model_tables.macro_cell(library)
    flat = {key: float(value) for key, value in model_tables.read_figures(arguments.flat).items()}

    candidates = []
    for pin in model_tables.pins_of(cell):
        port = pin.name()
        for timing in pin.groups("timing"):
            kind = timing.attribute("timing_type")
            if kind not in model_tables.CONSTRAINTS:
                continue
            check, edge = model_tables.CONSTRAINTS[kind]
            related = timing.attribute("related_pin")
            for position, group in enumerate(timing.items):
                if not isinstance(group, model_tables.Group) or group.kind() not in ("rise_constraint",
                                                                                      "fall_constraint"):
                    continue
                index_1, index_2 = group.index(1), group.index(2)
                if not index_1 or not index_2:
                    continue
                key = (port, f"{check}_{group.kind().split('_')[0]}", f"{related}_{edge}", index_1[0], index_2[0])
                if key not in flat or not SMALLEST_NS <= abs(flat[key]) <= LARGEST_NS:
                    continue
                values = next(item for item in group.items if isinstance(item, str) and item.startswith("values"))
                first = float(values.split('"')[1].split(",")[0])
                if abs(first - flat[key]) <= AGREE_NS:
                    candidates.append((key, timing, position, group))
    if not candidates:
        print(f"plant_view_miss: no setup or hold entry of {SMALLEST_NS}-{LARGEST_NS} ns equal to flat",
              file=sys.stderr)
        return 1

    key, timing, position, group = sorted(candidates, key=lambda candidate: candidate[0])[0]
    figure = flat[key]
    moved = float(f"{figure + SHARE * abs(figure):.4f}")
    difference = moved - figure
    if not (0.03 * abs(figure) < abs(difference) < 0.005):
        print(f"plant_view_miss: {difference * 1000:.2f} ps is not beyond 3% and within 5 ps", file=sys.stderr)
        return 1
    for number, item in enumerate(group.items):
        if isinstance(item, str) and item.startswith("values"):
            head, first_row, rest = item.split('"', 2)
            entries = first_row.split(",")
            entries[0] = f"{moved:.4f}"
            group.items[number] = head + '"' + ",".join(entries) + '"' + rest
    model_tables.write_liberty(library, arguments.out)

    port, figure_name, clock, clock_ns, point = key
    line = f"FAIL  {port} {figure_name} {clock} {clock_ns} ns {point} ns: model {moved:.4f}, flat {figure:.4f}"
    open(arguments.line, "w").write(line + "\n")
    print(f"plant_view_miss: {port} {figure_name} at {clock_ns} / {point} ns moved from {figure:.4f} to "
          f"{moved:.4f} ns ({difference * 1000:+.1f} ps, {abs(difference) / abs(figure) * 100:.1f}% of flat)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
