#!/usr/bin/env python3
# ============================================================================
# compare_views.py    Timing model against the macro's extracted timing
# ============================================================================

import argparse
import csv
import sys

# A figure near zero, such as a hold time that changes sign along its
# table, has no useful percentage: 3% of 20 ps is 0.6 ps, finer than the
# interpolation that reads any table. So a difference up to 5 ps passes
# whatever the figure, which is 3% of 0.167 ns; above that the 3% bind.
# 5 ps is a tenth of the 0.05 ns hold uncertainty that the block's
# constraints and the pair check keep for clock and model error.
FLOOR_NS = 0.005

# A driver transition counts as covered by an index point this close.
COVER_NS = 0.0005

# Between the index points the output transitions are reported and not
# judged. The flat port transition jumps where the output driver's load
# crosses a point of its own Liberty table, by up to 13 ps at slow
# (flag_error falling: 0.1864 ns at 50 fF, 0.1959 ns at 59.8 fF, 0.1829 ns
# at 69.6 fF, on the main build of 9a759b2), and a table that is read by
# interpolation cannot follow a jump. At the index points they are judged.
REPORTED_BETWEEN = ("slew",)

COLUMNS = ("port", "figure", "clock", "clock_ns", "point", "value")


def read(path):
    figures, driven = {}, {}
    with open(path) as source:
        reader = csv.DictReader(source, delimiter="\t")
        if reader.fieldnames is None or tuple(reader.fieldnames) != COLUMNS:
            raise SystemExit(f"compare_views: {path} does not have the columns {' '.join(COLUMNS)}")
        for row in reader:
            try:
                value = float(row["value"])
            except (TypeError, ValueError):
                raise SystemExit(f"compare_views: unparsed row in {path}: {row}")
            if row["figure"].startswith("driven_"):
                driven[(row["port"], row["figure"])] = value
            else:
                figures[(row["port"], row["figure"], row["clock"], row["clock_ns"], row["point"])] = value
    if not figures:
        raise SystemExit(f"compare_views: no figures in {path}")
    return figures, driven


def read_points(path):
    points = {}
    with open(path) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            points[row["port"]] = (row["kind"], [float(value) for value in row["points"].split(",")])
    if not points:
        raise SystemExit(f"compare_views: no index points in {path}")
    return points


def label(key):
    port, figure, clock, clock_ns, point = key
    unit = "pF" if figure.startswith(("delay", "slew")) else "ns"
    return f"{port} {figure} {clock} {clock_ns} ns {point} {unit}"


def main():
    parser = argparse.ArgumentParser(description="Hold each port figure of the model to the flat one.")
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--points", required=True, help="index points of the model")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--percent", type=float, default=3.0)
    parser.add_argument("--between", action="store_true",
                        help="the points lie between the index points, so the driver's transitions are not among them")
    arguments = parser.parse_args()

    flat, driven = read(arguments.flat)
    model, _ = read(arguments.model)
    points = read_points(arguments.points)
    failures = 0

    # The index of every input that has loads must hold the driver's
    # transitions.
    if arguments.between:
        driven = {}
    elif not driven:
        print(f"FAIL  {arguments.flat} has no driver transitions")
        failures += 1
    for (port, figure), value in sorted(driven.items()):
        kind, values = points.get(port, ("", []))
        if len(values) < 2:
            continue
        if not any(abs(value - point) <= COVER_NS for point in values):
            print(f"FAIL  {port} {figure} {value:.4f} ns is not an index point of the model")
            failures += 1

    for key in sorted(set(flat) ^ set(model)):
        side = "flat" if key in flat else "model"
        print(f"FAIL  {label(key)}: only the {side} timing has it")
        failures += 1

    worst, reported = {}, {}
    for key in sorted(set(flat) & set(model)):
        difference = model[key] - flat[key]
        allowed = max(abs(flat[key]) * arguments.percent / 100.0, FLOOR_NS)
        ratio = abs(difference) / allowed
        group = key[1].rsplit("_", 1)[0]
        if group not in worst or ratio > worst[group][0]:
            worst[group] = (ratio, key, difference)
        if abs(difference) > allowed:
            if arguments.between and group in REPORTED_BETWEEN:
                reported[group] = reported.get(group, 0) + 1
                continue
            print(f"FAIL  {label(key)}: model {model[key]:.4f}, flat {flat[key]:.4f}")
            failures += 1

    compared = len(set(flat) & set(model))
    where = "between the index points" if arguments.between else "at the index points"
    print(f"{arguments.corner}: {compared} figures of {len(points)} pins {where}")
    print(f"{'figure':10} {'worst difference':>17}  {'of allowed':>10}  at")
    for group in sorted(worst):
        ratio, key, difference = worst[group]
        print(f"{group:10} {difference * 1000:+14.1f} ps  {ratio * 100:9.0f}%  {label(key)}")
    for group, count in sorted(reported.items()):
        print(f"NOTE  {count} {group} figures above the allowance, reported and not judged between the index points")
    if failures:
        print(f"VIEW CHECK FAIL ({failures}) at {arguments.corner}")
        return 1
    print(f"VIEW CHECK PASS at {arguments.corner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
