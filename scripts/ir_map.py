#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib

import numpy

GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    "_": ["00000", "00000", "00000", "00000", "00000", "00000", "11111"],
    ":": ["00000", "01100", "01100", "00000", "01100", "01100", "00000"],
    " ": ["00000"] * 7,
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "N": ["10001", "11001", "10101", "10011", "10001", "10001", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "W": ["10001", "10001", "10001", "10101", "10101", "10101", "01010"],
    "B": ["11110", "10001", "10001", "11110", "10001", "10001", "11110"],
    "C": ["01110", "10001", "10000", "10000", "10000", "10001", "01110"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "F": ["11111", "10000", "10000", "11110", "10000", "10000", "10000"],
    "G": ["01110", "10001", "10000", "10111", "10001", "10001", "01111"],
    "H": ["10001", "10001", "10001", "11111", "10001", "10001", "10001"],
    "I": ["01110", "00100", "00100", "00100", "00100", "00100", "01110"],
    "J": ["00111", "00010", "00010", "00010", "00010", "10010", "01100"],
    "K": ["10001", "10010", "10100", "11000", "10100", "10010", "10001"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "Q": ["01110", "10001", "10001", "10001", "10101", "10010", "01101"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "U": ["10001", "10001", "10001", "10001", "10001", "10001", "01110"],
    "X": ["10001", "10001", "01010", "00100", "01010", "10001", "10001"],
    "Y": ["10001", "10001", "01010", "00100", "00100", "00100", "00100"],
    "Z": ["11111", "00001", "00010", "00100", "01000", "10000", "11111"],
    "j": ["00010", "00000", "00110", "00010", "00010", "10010", "01100"],
    "q": ["00000", "00000", "01101", "10011", "01111", "00001", "00001"],
    "z": ["00000", "00000", "11111", "00010", "00100", "01000", "11111"],
    "=": ["00000", "00000", "11111", "00000", "11111", "00000", "00000"],
    "+": ["00000", "00100", "00100", "11111", "00100", "00100", "00000"],
    "/": ["00000", "00001", "00010", "00100", "01000", "10000", "00000"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "b": ["10000", "10000", "10110", "11001", "10001", "10001", "11110"],
    "g": ["00000", "00000", "01111", "10001", "01111", "00001", "01110"],
    "k": ["10000", "10000", "10010", "10100", "11000", "10100", "10010"],
    "v": ["00000", "00000", "10001", "10001", "10001", "01010", "00100"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
    "c": ["00000", "00000", "01110", "10000", "10000", "10001", "01110"],
    "d": ["00001", "00001", "01101", "10011", "10001", "10001", "01111"],
    "e": ["00000", "00000", "01110", "10001", "11111", "10000", "01110"],
    "f": ["00110", "01001", "01000", "11100", "01000", "01000", "01000"],
    "h": ["10000", "10000", "10110", "11001", "10001", "10001", "10001"],
    "i": ["00100", "00000", "01100", "00100", "00100", "00100", "01110"],
    "l": ["01100", "00100", "00100", "00100", "00100", "00100", "01110"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
    "n": ["00000", "00000", "10110", "11001", "10001", "10001", "10001"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "p": ["00000", "00000", "11110", "10001", "11110", "10000", "10000"],
    "r": ["00000", "00000", "10110", "11001", "10000", "10000", "10000"],
    "s": ["00000", "00000", "01110", "10000", "01110", "00001", "11110"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
    "w": ["00000", "00000", "10001", "10001", "10101", "10101", "01010"],
    "y": ["00000", "00000", "10001", "10001", "01111", "00001", "01110"],
}

# blue through green and yellow to red
STOPS = numpy.array([[48, 18, 140], [40, 110, 230], [30, 190, 160], [120, 215, 60], [250, 210, 30], [215, 40, 30]], float)


def colour(values):
    position = numpy.clip(values, 0.0, 1.0) * (len(STOPS) - 1)
    low = numpy.minimum(position.astype(int), len(STOPS) - 2)
    fraction = (position - low)[..., None]
    return (STOPS[low] * (1 - fraction) + STOPS[low + 1] * fraction).astype(numpy.uint8)


def text(image, x, y, string, scale=2, ink=(0, 0, 0)):
    for character in string:
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    top = y + row * scale
                    left = x + column * scale
                    image[top:top + scale, left:left + scale] = ink
        x += 6 * scale


def box(image, x0, y0, x1, y1, ink, width=1):
    image[y0:y0 + width, x0:x1 + 1] = ink
    image[y1 - width + 1:y1 + 1, x0:x1 + 1] = ink
    image[y0:y1 + 1, x0:x0 + width] = ink
    image[y0:y1 + 1, x1 - width + 1:x1 + 1] = ink


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def read_report(path):
    report = {"taps": []}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "die_um":
                report["die"] = [float(word) for word in words[1:5]]
            elif words[0] == "partition_um":
                report["partition"] = (words[1], float(words[2]), float(words[3]))
            elif words[0] == "limit_pct":
                report["limit"] = float(words[1])
            elif len(words) > 1 and words[1] == "drop_mv":
                report.setdefault("nets", []).append(words[0])
            elif words[0] in ("condition", "workload", "window_ns", "scale"):
                report[words[0]] = line.split(None, 1)[1].strip()
            elif words[0] == "tap":
                report["taps"].append({"net": words[1], "side": words[2], "x": float(words[3]), "y": float(words[4]), "current_ma": float(words[6])})
    return report


def read_drops(path, supply, dx=0.0, dy=0.0, skip=None):
    points = []
    with open(path) as file:
        for row in csv.DictReader(file):
            if row["Instance"] == skip:
                continue
            drop = abs(float(row["Voltage"]) - supply)
            points.append((float(row["X location"]) + dx, float(row["Y location"]) + dy, drop))
    return numpy.array(points, float).reshape(-1, 3)


def main():
    parser = argparse.ArgumentParser(description="IR drop map of one supply net, from the voltage csv of make ir")
    parser.add_argument("--net", required=True)
    parser.add_argument("--top", required=True, help="the top's build folder (ir.rpt, ir.NET.csv)")
    parser.add_argument("--partition", help="the partition's build folder, whose drop adds to the top's at its pins")
    parser.add_argument("--volts", type=float, default=1.2, help="supply of a power net")
    parser.add_argument("--um_per_pixel", type=float, default=2.0)
    parser.add_argument("--note", default="", help="a line under the map, such as the database and activity")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    supply = 0.0 if args.net == "VSS" else args.volts
    report = read_report(f"{args.top}/ir.rpt")
    if "condition" not in report:
        sys.exit(f"ir_map: {args.top}/ir.rpt states no workload, scale and power")
    x0, y0, x1, y1 = report["die"]
    partition = report.get("partition")

    # the top joins the partition's pins in one node: its drop there is the
    # partition's offset
    skip = partition[0] if partition else None
    points = read_drops(f"{args.top}/ir.{args.net}.csv", supply, skip=skip)
    offset = 0.0
    inside = numpy.zeros((0, 3))
    if partition:
        with open(f"{args.top}/ir.{args.net}.csv") as file:
            for row in csv.DictReader(file):
                if row["Instance"] == partition[0]:
                    offset = abs(float(row["Voltage"]) - supply)
    if args.partition and partition:
        # the partition's drop adds to the top's only at the same workload and scale
        inner = read_report(f"{args.partition}/ir.rpt")
        for key in ("workload", "window_ns", "scale"):
            if inner.get(key) != report.get(key):
                sys.exit(f"ir_map: {key} of the partition ({inner.get(key)}) is not the top's ({report.get(key)})")
        # a rail of the top alone has no drop inside the partition
        if args.net in inner.get("nets", []):
            inside = read_drops(f"{args.partition}/ir.{args.net}.csv", supply, partition[1], partition[2])
            inside[:, 2] += offset
        points = numpy.vstack([points, inside])
    if not len(points):
        sys.exit(f"ir_map: no load pins on {args.net}")

    # worst drop in each pixel, spread a few pixels into empty neighbours
    scale = args.um_per_pixel
    width = int(numpy.ceil((x1 - x0) / scale)) + 1
    height = int(numpy.ceil((y1 - y0) / scale)) + 1
    grid = numpy.full((height, width), -1.0)
    columns = numpy.clip(((points[:, 0] - x0) / scale).astype(int), 0, width - 1)
    rows = numpy.clip(((y1 - points[:, 1]) / scale).astype(int), 0, height - 1)
    numpy.maximum.at(grid, (rows, columns), points[:, 2])
    for _ in range(3):
        padded = numpy.pad(grid, 1, constant_values=-1.0)
        neighbours = numpy.max([padded[1 + dr:1 + dr + height, 1 + dc:1 + dc + width] for dr in (-1, 0, 1) for dc in (-1, 0, 1)], axis=0)
        grid = numpy.where(grid < 0, neighbours, grid)

    worst = float(points[:, 2].max())
    full = worst if worst > 0 else 1.0
    margin = 40
    legend = 190
    image = numpy.full((height + 2 * margin + 50, width + 2 * margin + legend, 3), 255, numpy.uint8)
    area = image[margin + 30:margin + 30 + height, margin:margin + width]
    area[:] = 225
    filled = grid >= 0
    area[filled] = colour(grid[filled] / full)

    # outlines, partition and taps
    top = margin + 30
    box(image, margin, top, margin + width - 1, top + height - 1, (0, 0, 0), 2)
    if partition and args.partition:
        _, px, py = partition
        px0, py0, px1, py1 = read_report(f"{args.partition}/ir.rpt")["die"]
        box(image, margin + int((px - x0) / scale), top + int((y1 - py - (py1 - py0)) / scale),
            margin + int((px + px1 - px0 - x0) / scale), top + int((y1 - py) / scale), (90, 90, 90), 1)
    for tap in report["taps"]:
        if tap["net"] != args.net:
            continue
        cx = margin + int((tap["x"] - x0) / scale)
        cy = top + int((y1 - tap["y"]) / scale)
        image[cy - 6:cy + 7, cx - 6:cx + 7] = (0, 0, 0)
        image[cy - 3:cy + 4, cx - 3:cx + 4] = (255, 255, 255)
        text(image, cx + 12, cy - 7, f"{tap['current_ma']:.1f} mA", 2, (0, 0, 0))

    # title and scale
    limit = report.get("limit")
    title = f"{args.net}  worst drop {1000 * worst:.2f} mV ({100 * worst / args.volts:.3f}%)"
    if len(inside):
        title += ", top and partition"
    text(image, margin, 8, title, 2)
    text(image, margin, 28, report["condition"], 2)
    bar_x = margin + width + 40
    for row in range(height):
        image[top + row, bar_x:bar_x + 24] = colour(numpy.array([1.0 - row / max(height - 1, 1)]))[0]
    box(image, bar_x, top, bar_x + 23, top + height - 1, (0, 0, 0), 1)
    for step in range(5):
        value = full * (4 - step) / 4
        row = top + int(step * (height - 1) / 4)
        image[row, bar_x + 24:bar_x + 30] = (0, 0, 0)
        text(image, bar_x + 34, max(row - 7, 0), f"{1000 * value:.2f} mV", 2)
    caption = "taps: white, with current in mA"
    if limit is not None:
        caption += f"   limits at {report['scale']} x power: {limit:.3f}% top"
    if args.partition and partition:
        caption += f", {read_report(f'{args.partition}/ir.rpt')['limit']:.3f}% partition"
    text(image, margin, top + height + 12, caption, 2)
    text(image, margin, top + height + 32, args.note, 2)

    write_png(args.png, image)
    print(f"ir_map: {args.net} worst {1000 * worst:.2f} mV, {args.png}")


if __name__ == "__main__":
    main()
