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


def main():
    parser = argparse.ArgumentParser(description="Judge the pair timing tables of views-check.")
    parser.add_argument("--check", required=True, help="folder with pair_{model,flat}_{slow,fast}.tsv")
    arguments = parser.parse_args()

    failures = 0
    print(f"{'timing':8} {'corner':6} {'chain':6} {'check':6} {'slack ns':>9}")
    for kind in ("model", "flat"):
        for corner in ("slow", "fast"):
            path = os.path.join(arguments.check, f"pair_{kind}_{corner}.tsv")
            if not os.path.exists(path):
                print(f"FAIL  {path} is missing")
                failures += 1
                continue
            rows = list(csv.DictReader(open(path), delimiter="\t"))
            found = {(row["chain"], row["check"]) for row in rows}
            for chain in ("pix", "code"):
                for check in ("setup", "hold"):
                    if (chain, check) not in found:
                        print(f"FAIL  {path} has no {chain} {check} row")
                        failures += 1
            for row in rows:
                slack = float(row["slack_ns"])
                judged = (corner, row["check"]) in JUDGED
                mark = "FAIL" if judged and slack < 0 else ("ok" if judged else "")
                failures += mark == "FAIL"
                print(f"{kind:8} {corner:6} {row['chain']:6} {row['check']:6} {slack:9.3f}  {mark}")
    if failures:
        print(f"PAIR CHECK FAIL ({failures})")
        return 1
    print("PAIR CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
