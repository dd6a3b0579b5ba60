#!/usr/bin/env python3
# ============================================================================
# compare_views.py    Timing model against the macro's extracted timing
# ============================================================================

import argparse
import csv
import sys

# Every figure, setup, hold, delay and output transition, at the index
# points and between them, is held to the percentage of the statement of
# work (3% of the flat figure) and to nothing looser.

# A driver transition counts as covered by an index point this close.
COVER_NS = 0.0005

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

    # Each kind reports its largest difference as a share of the flat
    # figure (a difference on a flat figure of 0 counts as infinite) and
    # its largest difference in picoseconds.
    worst, largest, beyond, counted = {}, {}, {}, {}
    for key in sorted(set(flat) & set(model)):
        difference = model[key] - flat[key]
        allowed = abs(flat[key]) * arguments.percent / 100.0
        share = abs(difference) / abs(flat[key]) if flat[key] else (0.0 if not difference else float("inf"))
        group = key[1].rsplit("_", 1)[0]
        counted[group] = counted.get(group, 0) + 1
        if group not in worst or share > worst[group][0]:
            worst[group] = (share, key, difference)
        if group not in largest or abs(difference) > abs(largest[group][2]):
            largest[group] = (share, key, difference)
        if abs(difference) > allowed:
            beyond[group] = beyond.get(group, 0) + 1
            print(f"FAIL  {label(key)}: model {model[key]:.4f}, flat {flat[key]:.4f}, "
                  f"{difference * 1000:+.1f} ps")
            failures += 1

    compared = len(set(flat) & set(model))
    where = "between the index points" if arguments.between else "at the index points"
    print(f"{arguments.corner}: {compared} figures of {len(points)} pins {where}")
    print(f"{'figure':10} {'compared':>8} {'beyond':>7}  {'worst':>8} {'difference':>12}  at")
    for group in sorted(worst):
        for name, (share, key, difference) in (("share", worst[group]), ("ps", largest[group])):
            print(f"{group if name == 'share' else '':10} {counted[group] if name == 'share' else '':>8} "
                  f"{beyond.get(group, 0) if name == 'share' else '':>7}  {name:>8} "
                  f"{difference * 1000:+9.1f} ps  {share * 100:.1f}% of flat {flat[key] * 1000:+.1f} ps, "
                  f"{label(key)}")
    if failures:
        print(f"VIEW CHECK FAIL ({failures}) at {arguments.corner}, {where}")
        return 1
    print(f"VIEW CHECK PASS at {arguments.corner}, {where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
