#!/usr/bin/env python3
"""Markers of a klayout antenna report, one line each, with the cumulative
ratio of the marker's rule and the ratio of each metal layer. A cumulative
metal marker fails at the limit and above; a marker of any other rule
fails. Markers under the limit appear only where the deck reports from a
lower ratio."""

import argparse
import sys
import xml.etree.ElementTree as ElementTree

CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
LAYERS = [("m1_ratio", "M1"), ("m2_ratio", "M2"), ("m3_ratio", "M3"), ("m4_ratio", "M4"), ("m5_ratio", "M5"),
          ("tm1_ratio", "TM1"), ("tm2_ratio", "TM2")]

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--limit", type=float, default=200.0)
arguments = parser.parse_args()

root = ElementTree.parse(arguments.report).getroot()
items = root.find("items")
if items is None:
    sys.exit("antenna_markers: the report has no items section")

markers = 0
failing = 0
worst = 0.0
for item in items.findall("item"):
    category = item.findtext("category", "").strip("'")
    polygon = None
    values = {}
    for value in item.find("values").findall("value"):
        text = value.text or ""
        if text.startswith("polygon:") or text.startswith("box:"):
            polygon = text.split("(", 1)[1].split(";", 1)[0]
        elif text.startswith("[#"):
            name = text[2:].split("]", 1)[0]
            values[name] = float(text.rsplit(":", 1)[1])
    if polygon is None:
        sys.exit(f"antenna_markers: a marker of {category} has no shape")
    markers += 1
    layer = category.split("_", 1)[1] if category.startswith("Ant.b_") else None
    if layer is not None:
        if CUMULATIVE.get(layer) not in values:
            sys.exit(f"antenna_markers: a marker of {category} has no cumulative ratio")
        ratio = values[CUMULATIVE[layer]]
        over = ratio >= arguments.limit
    else:
        ratio = max(values.values(), default=0.0)
        over = True
    worst = max(worst, ratio)
    failing += over
    per_layer = " ".join(f"{label} {values[name]:.1f}" for name, label in LAYERS if values.get(name))
    print(f"antenna_strict: {category} at ({polygon}) ratio {ratio:.1f} ({per_layer})"
          f"{' over the limit' if over else ''}")

print(f"antenna_strict: {markers} markers, {failing} at or over the limit, worst ratio {worst:.1f} "
      f"against {arguments.limit:.0f}")
sys.exit(1 if failing else 0)
