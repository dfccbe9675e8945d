#!/usr/bin/env python3
"""Markers of a klayout antenna report, one line each, with the largest
ratio that the marker carries."""

import sys
import xml.etree.ElementTree as ElementTree

LIMIT = 200.0

root = ElementTree.parse(sys.argv[1]).getroot()
items = root.find("items")
if items is None:
    sys.exit("antenna_markers: the report has no items section")

markers = 0
worst = 0.0
for item in items.findall("item"):
    category = item.findtext("category", "").strip("'")
    polygon = None
    ratio = None
    for value in item.find("values").findall("value"):
        text = value.text or ""
        if text.startswith("polygon:") or text.startswith("box:"):
            polygon = text.split("(", 1)[1].split(";", 1)[0]
        elif text.startswith("[#") and not text.startswith("[#has_diode]"):
            number = float(text.rsplit(":", 1)[1])
            ratio = number if ratio is None else max(ratio, number)
    if polygon is None:
        sys.exit(f"antenna_markers: a marker of {category} has no shape")
    markers += 1
    shown = "unknown" if ratio is None else f"{ratio:.1f}"
    if ratio is not None:
        worst = max(worst, ratio)
    print(f"antenna_strict: {category} at ({polygon}) ratio {shown}")

print(f"antenna_strict: {markers} markers, worst ratio {worst:.1f} against {LIMIT:.0f}")
sys.exit(1 if markers else 0)
