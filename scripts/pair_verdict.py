#!/usr/bin/env python3
# ============================================================================
# pair_verdict.py    Chain slack between two abutted instances
# ============================================================================

import argparse
import csv
import os
import sys

# Setup is judged at slow and hold at fast, with the models and flat.
JUDGED = {("slow", "setup"), ("fast", "hold")}

# Slack moves with the skew to within rounding of the tables.
SHIFT_NS = 0.0005


def read(path):
    rows = {}
    with open(path) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            rows[(round(float(row["skew_ns"]), 4), row["chain"], row["check"])] = float(row["slack_ns"])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Judge the pair timing tables of views-check.")
    parser.add_argument("--check", required=True, help="folder with pair_{model,flat}_{slow,fast}.tsv")
    parser.add_argument("--skew", type=float, required=True, help="skew applied each way after equal arrival, ns")
    arguments = parser.parse_args()

    skews = (0.0, round(arguments.skew, 4), round(-arguments.skew, 4))
    failures = 0
    tolerated = {"setup": {}, "hold": {}}
    print(f"{'timing':8} {'corner':6} {'chain':6} {'check':6} "
          + " ".join(f"{f'skew {skew:+.3f}':>12}" for skew in skews))
    for kind in ("model", "flat"):
        for corner in ("slow", "fast"):
            path = os.path.join(arguments.check, f"pair_{kind}_{corner}.tsv")
            if not os.path.exists(path):
                print(f"FAIL  {path} is missing")
                failures += 1
                continue
            rows = read(path)
            for chain in ("pix", "code"):
                for check in ("setup", "hold"):
                    if any((skew, chain, check) not in rows for skew in skews):
                        print(f"FAIL  {path} lacks a {chain} {check} row at some skew")
                        failures += 1
                        continue
                    slacks = [rows[(skew, chain, check)] for skew in skews]
                    judged = (corner, check) in JUDGED
                    marks = []
                    for skew, slack in zip(skews, slacks):
                        # A later u_east clock gives setup the skew and takes it from hold.
                        expected = slacks[0] + (skew if check == "setup" else -skew)
                        if abs(slack - expected) > SHIFT_NS:
                            print(f"FAIL  {kind} {corner} {chain} {check}: slack {slack:.4f} at skew "
                                  f"{skew:+.3f}, {expected:.4f} expected")
                            failures += 1
                        if judged and slack < 0:
                            marks.append("FAIL")
                            failures += 1
                    if judged:
                        tolerated[check][(kind, chain)] = slacks
                    mark = " ".join(marks) if marks else ("ok" if judged else "")
                    print(f"{kind:8} {corner:6} {chain:6} {check:6} "
                          + " ".join(f"{slack:12.3f}" for slack in slacks) + f"  {mark}")

    # The slack at equal arrival is the skew that the chains tolerate: a
    # later u_east clock eats the hold slack at fast, a later u_west clock
    # the setup slack at slow. The margin is what is left with the skew of
    # this run applied that way.
    for check, direction, corner, position in (("hold", "u_east", "fast", 1), ("setup", "u_west", "slow", 2)):
        figures = []
        for kind in ("model", "flat"):
            rows = [(slacks, chain) for (owner, chain), slacks in tolerated[check].items() if owner == kind]
            if rows:
                zero = min(rows, key=lambda row: row[0][0])
                skewed = min(rows, key=lambda row: row[0][position])
                figures.append(f"{kind} {zero[0][0]:.3f} ns ({zero[1]}), margin {skewed[0][position]:+.3f} ns "
                               f"({skewed[1]}) at {abs(skews[position]):.3f} ns")
        if figures:
            print(f"tolerated skew, {direction} clock later ({check} at {corner}): {'; '.join(figures)}")
    if failures:
        print(f"PAIR CHECK FAIL ({failures})")
        return 1
    print("PAIR CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
