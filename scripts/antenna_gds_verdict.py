#!/usr/bin/env python3
"""Verdict of the strict antenna deck on a GDS (mk/antenna_gds.mk).

Reads the deck's report database (lyrdb) and its log. Passes only when
the deck ran to its last rule and the report holds no marker. Prints,
for each rule with markers, the count and the first ten, each with its
gate's place and the cumulative ratio that the rule judged.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

LAST_STEP = "Executing rule Ant.i"

# The deck's name of the cumulative ratio that each rule judges
SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
        "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
        "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1", "Via2": "sum_v1_v2",
        "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
        "TopVia2": "sum_v1_tv2"}
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")


def describe(rule, values):
    """Place of a marker and, for a ratio rule, the ratio it judged."""
    place = next((v for v in values if v.startswith("polygon") or v.startswith("box")), "")
    figures = dict(m.groups() for m in map(VALUE.match, values) if m)
    layer = rule.split("_", 1)[1] if "_" in rule else ""
    if SUMS.get(layer) in figures:
        return f"{place}, ratio {float(figures[SUMS[layer]]):.1f}"
    return place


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
        found.setdefault(rule, []).append(describe(rule, values))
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
