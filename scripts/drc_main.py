#!/usr/bin/env python3
"""The kit's main DRC rules on one GDS, markers inside the kit's memories aside.

Stands in at the top for sign-off's drc, whose extra rules cannot finish on
the whole die in a session (signoff/pending, bzf:drc). Fails on any marker
outside a memory, and on a run that leaves no report.
"""
import argparse
import fnmatch
import glob
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds", nargs="?")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--parts", type=int, default=2)
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--memories", default="RM_IHPSG13_*_bm_bist")
parser.add_argument("--reuse", action="store_true", help="judge the reports already in OUT, without running the deck")
parser.add_argument("--broken", action="store_true",
                    help="check instead a layout of two Metal2 shapes 0.1 um apart, which must fail")
args = parser.parse_args()
if not args.gds and not args.broken:
    parser.error("a GDS, or --broken")

if args.broken:
    broken = db.Layout()
    broken.dbu = 0.001
    cell = broken.create_cell(args.top)
    metal2 = broken.layer(10, 0)
    cell.shapes(metal2).insert(db.DBox(0.0, 0.0, 1.0, 1.0))
    cell.shapes(metal2).insert(db.DBox(1.1, 0.0, 2.1, 1.0))
    os.makedirs(args.out, exist_ok=True)
    args.gds = os.path.join(args.out, "broken.gds")
    broken.write(args.gds)

deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
os.makedirs(args.out, exist_ok=True)
status = 0
if not args.reuse:
    for old in glob.glob(os.path.join(args.out, "*.lyrdb")):
        os.remove(old)
    command = [sys.executable, deck, f"--path={os.path.abspath(args.gds)}", f"--topcell={args.top}",
               f"--run_dir={os.path.abspath(args.out)}", f"--mp={args.parts}",
               f"--density_thr={args.threads}", "--disable_extra_rules", "--no_density"]
    print(" ".join(command), flush=True)
    status = subprocess.run(command).returncode
reports = glob.glob(os.path.join(args.out, "*.lyrdb"))
# the deck exits with 1 when it finds any marker, inside the memories too
if status not in (0, 1) or not reports:
    print(f"drc_main: FAIL, the deck exited with {status} and left {len(reports)} reports")
    sys.exit(1)

# boxes of the kit's memories, in microns, in the frame of each cell that
# holds them: a hierarchical run reports a marker in the cell where it is
# found, which for shapes of a memory inside the partition is the partition
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
memories = {}


def memories_in(name):
    if name not in memories:
        boxes = []
        cell = layout.cell(name)
        if cell is not None:
            instances = cell.begin_instances_rec()
            while not instances.at_end():
                if fnmatch.fnmatch(instances.inst_cell().name, args.memories):
                    boxes.append(instances.inst_cell().dbbox().transformed(instances.dtrans() * instances.inst_dtrans()))
                instances.next()
            if fnmatch.fnmatch(name, args.memories):
                boxes.append(cell.dbbox())
        memories[name] = boxes
    return memories[name]


print(f"drc_main: {len(memories_in(args.top))} memories in {args.top}")


def inside_memory(cell, points):
    return any(all(box.contains(point) for point in points) for box in memories_in(cell))


def marker_points(value):
    """Corner points of a marker value such as 'box: (x,y;x,y)' or 'edge-pair: (...)|(...)'."""
    points = []
    text = value.split(":", 1)[-1]
    for pair in text.replace("(", " ").replace(")", " ").replace("|", ";").replace("/", ";").split(";"):
        pair = pair.strip()
        if "," in pair:
            x, y = pair.split(",")[:2]
            try:
                points.append(db.DPoint(float(x), float(y)))
            except ValueError:
                pass
    return points


counts = {}
unparsed = 0
for report in sorted(reports):
    tree = ElementTree.parse(report)
    for item in tree.getroot().iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or args.top).split(":")[0]
        values = [value.text or "" for value in item.iter("value")]
        points = [point for value in values for point in marker_points(value)]
        if not points:
            unparsed += 1
            counts.setdefault(rule, [0, 0])[0] += 1
            continue
        counts.setdefault(rule, [0, 0])[1 if inside_memory(cell, points) else 0] += 1

outside = 0
for rule, (out_count, in_count) in sorted(counts.items()):
    print(f"drc_main: {rule:16s} {out_count:7d} outside the memories, {in_count:7d} inside")
    outside += out_count
if unparsed:
    print(f"drc_main: {unparsed} markers could not be placed and count as outside")
print(f"drc_main: {'PASS' if outside == 0 else 'FAIL'}, {outside} markers outside the memories")
sys.exit(0 if outside == 0 else 1)
