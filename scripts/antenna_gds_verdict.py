#!/usr/bin/env python3
"""Verdict of the strict antenna deck on a GDS (mk/antenna_gds.mk).

Reads the deck's report database (lyrdb) and its log. Passes only when
the deck ran to its last rule and the report holds no marker. Prints,
for each rule with markers, the count and the first places.
"""
import argparse
import sys
import xml.etree.ElementTree as ET

LAST_STEP = "Executing rule Ant.i"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    try:
        log = open(args.log, encoding="utf-8", errors="replace").read()
    except OSError as error:
        print(f"ANTENNA GDS CHECK FAIL: no log ({error})")
        return 1
    if LAST_STEP not in log:
        print(f"ANTENNA GDS CHECK FAIL: the log lacks '{LAST_STEP}', so the deck did not finish")
        return 1
    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"ANTENNA GDS CHECK FAIL: report unreadable ({error})")
        return 1
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        print("ANTENNA GDS CHECK FAIL: report has no categories or items section")
        return 1

    rules = [c.findtext("name") for c in root.find("categories").findall("category")]
    found = {}
    for item in root.find("items").findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = [v.text or "" for v in item.iter("value")]
        found.setdefault(rule, []).append(values[0] if values else "")
    print(f"Antenna deck: {len(rules)} rules, {sum(len(v) for v in found.values())} markers")
    for rule in sorted(found):
        places = found[rule]
        print(f"FOUND {rule}: {len(places)} markers")
        for place in places[:10]:
            print(f"  {place}")
    if found:
        print(f"ANTENNA GDS CHECK FAIL: {sum(len(v) for v in found.values())} markers")
        return 1
    print("ANTENNA GDS CHECK PASS: no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
