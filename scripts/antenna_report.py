#!/usr/bin/env python3
"""Verdict of an antenna deck's report database: every item is a violation.

Usage: scripts/antenna_report.py REPORT.lyrdb GDS SECONDS
A missing or unreadable report, one without the deck's categories, or any item fails.
"""
import collections
import sys
import xml.etree.ElementTree as ET


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    path, gds, seconds = sys.argv[1:4]
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"antenna_report: FAIL, no readable report {path}: {error}")
        sys.exit(1)
    categories = [category.findtext("name") for category in root.iter("category")]
    rules = [name for name in categories if name and name.startswith("Ant.")]
    if not any(name.startswith("Ant.b_") for name in rules) or not any(name.startswith("Ant.d_") for name in rules):
        print(f"antenna_report: FAIL, the report has no metal or via ratio rules ({len(rules)} categories)")
        sys.exit(1)
    items = root.find("items")
    if items is None:
        print("antenna_report: FAIL, the report has no items section")
        sys.exit(1)
    counts = collections.Counter(item.findtext("category") for item in items)
    print(f"antenna_report: {gds}: {len(rules)} rules, {sum(counts.values())} violations, {seconds} s")
    for rule, count in sorted(counts.items()):
        print(f"antenna_report:   {rule}: {count}")
    if counts:
        print("antenna_report: FAIL")
        sys.exit(1)
    print("antenna_report: PASS, no antenna violation under the stricter deck")


if __name__ == "__main__":
    main()
