#!/usr/bin/env python3
"""Checks that every DRC marker of a KLayout report lies inside a kit macro of the layout.

Usage: scripts/markers_in_macros.py REPORT.lyrdb BOXES

BOXES has one line per kit macro instance, as scripts/macro_boxes.tcl writes it:
"NAME xmin ymin xmax ymax" in microns, in the coordinates of the report's top cell.

The top's sign-off DRC reads the kit's SRAMs inside the hardened lanes as drawn, while the
lane's own run keeps them as black boxes. This check stands in for that part of the top's
DRC: it passes only if the report has markers, every marker can be read, and every one lies
inside a macro box. It prints the count of markers per macro and per rule.
"""
import collections
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    report, boxes_path = sys.argv[1:]
    boxes = []
    with open(boxes_path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                sys.exit(f"{boxes_path}: unreadable line: {line.rstrip()}")
            boxes.append((fields[0], *map(float, fields[1:])))
    if not boxes:
        sys.exit(f"{boxes_path}: no macro boxes")
    text = open(report).read()
    items = re.findall(r"<item>.*?</item>", text, re.S)
    if not items:
        sys.exit(f"{report}: no markers, nothing to check")
    per_box = collections.Counter()
    per_rule = collections.Counter()
    outside = []
    for item in items:
        rule = re.search(r"<category>'?([^<']+)'?</category>", item)
        point = re.search(r"<value>[a-z-]*: *\(*([-\d.e]+),([-\d.e]+)", item)
        if not rule or not point:
            sys.exit(f"{report}: unreadable marker: {item[:200]}")
        x, y = float(point.group(1)), float(point.group(2))
        per_rule[rule.group(1)] += 1
        home = next((name for name, x0, y0, x1, y1 in boxes
                     if x0 - 0.01 <= x <= x1 + 0.01 and y0 - 0.01 <= y <= y1 + 0.01), None)
        if home is None:
            outside.append((rule.group(1), x, y))
        else:
            per_box[home] += 1
    for name, count in sorted(per_box.items()):
        print(f"{name}: {count} markers")
    for rule, count in sorted(per_rule.items()):
        print(f"rule {rule}: {count} markers")
    for rule, x, y in outside[:20]:
        print(f"OUTSIDE {rule} at ({x}, {y})")
    if outside:
        print(f"MARKERS OUTSIDE MACROS: {len(outside)} of {len(items)}")
        sys.exit(1)
    print(f"ALL {len(items)} MARKERS INSIDE MACROS")


if __name__ == "__main__":
    main()
