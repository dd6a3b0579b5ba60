#!/usr/bin/env python3
# ============================================================================
# worst_paths.py    Worst setup and hold paths of a sign-off run
# ============================================================================
# Usage: scripts/worst_paths.py OUT --mode func --corner slow --check setup
# OUT is the sign-off run's folder. Each endpoint is listed once, with its
# worst path.

import argparse
import glob
import os
import sys


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("--mode", action="append", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--check", choices=["setup", "hold"], required=True)
parser.add_argument("--count", type=int, default=10)
args = parser.parse_args()

# Slack rows: slack, max or min, check, group, slack in ns, endpoint, startpoint
direction = "max" if args.check == "setup" else "min"
worst = {}
for mode in args.mode:
    tables = glob.glob(os.path.join(args.out, "timing", mode, f"{args.corner}_*", "sta.tsv"))
    if len(tables) != 1:
        fail(f"{len(tables)} timing tables for mode {mode} at corner {args.corner} in {args.out}")
    rows = 0
    with open(tables[0]) as table:
        for line in table:
            row = line.rstrip("\n").split("\t")
            if row[0] != "slack" or row[1] != direction or row[2] != args.check:
                continue
            if len(row) < 7:
                fail(f"short slack row in {tables[0]}: {row}")
            slack = float(row[4])
            endpoint, startpoint = row[5], row[6]
            rows += 1
            if endpoint not in worst or slack < worst[endpoint][0]:
                worst[endpoint] = (slack, startpoint, mode)
    if rows == 0:
        fail(f"no {args.check} slack rows in {tables[0]}")


def unit(pin):
    parts = pin.split("/")[0].split(".")[:-1]
    return ".".join(parts[:2]) if parts else "top"


def register(pin):
    return pin.split("/")[0].replace("$_", " ").split(" ")[0] if "/" in pin else pin


print(f"{'Slack':>8}  {'Mode':<6}  {'Startpoint':<44}  {'Endpoint':<44}  Unit")
for endpoint, (slack, startpoint, mode) in sorted(worst.items(), key=lambda item: item[1][0])[:args.count]:
    print(f"{slack:+8.3f}  {mode:<6}  {register(startpoint):<44}  {register(endpoint):<44}  {unit(endpoint)}")
