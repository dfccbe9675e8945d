#!/usr/bin/env python3
"""Metal5 jumpers that break the long Metal4 run between a memory input pin
and the Metal5 route to its driver.

Each listed pin's net is read from the routed DEF. The shapes on Metal1 to
Metal4 that reach the pin without Via4 are its pin side, which the strict
antenna deck judges alone up to Metal4 because the driver joins only through
Metal5. The longest Metal4 segment of that side is split near the pin end,
and a short Metal5 bridge with a Via4 at each end joins the two pieces. The
bridge is placed on the first Metal5 tracks from the pin end where the GDS
has no Metal5, Via4 or TopVia1 shape within the clearance, so no other net's
wiring changes. The net's routing is written back as a DEF statement.
"""

import argparse
import re
import sys

import klayout.db as kdb

# GDS layers of the kit's map: Metal5 drawing and pin, Via4, TopVia1
OBSTACLE_LAYERS = [(67, 0), (67, 2), (66, 0), (125, 0)]
LOWER_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4"]
JUMPER_VIA = {"vertical": "Via4_YY", "horizontal": "Via4_XX"}


def fail(message):
    sys.exit(f"antenna_jumpers: {message}")


def read_lef(paths):
    widths, pitches, vias, sizes = {}, {}, {}, {}
    for path in paths:
        layer = via = macro = None
        via_layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "END" and layer is not None and len(words) > 1 and words[1] == layer:
                layer = None
            elif layer is not None and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1])
            elif layer is not None and words[0] == "PITCH":
                pitches[layer] = float(words[1])
            elif words[0] in ("Via", "VIA") and len(words) >= 2 and macro is None:
                via = words[1]
                vias[via] = []
            elif via is not None and words[0] == "LAYER":
                via_layer = words[1]
            elif via is not None and words[0] == "RECT":
                vias[via].append((via_layer, tuple(float(value) for value in words[1:5])))
            elif via is not None and words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
            elif words[0] == "MACRO":
                macro = words[1]
            elif macro is not None and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro is not None and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return widths, pitches, vias, sizes


def def_name(name):
    return name.replace("[", r"\[").replace("]", r"\]")


def read_def(path, pins):
    """Units, the macros' placements and the nets on the listed pins, with
    each net's statement as written."""
    wanted = {}
    for pin in pins:
        instance, terminal = pin.rsplit("/", 1)
        wanted[(def_name(instance), terminal)] = pin
    units = None
    placements = {}
    nets = {}
    section = None
    statement = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            section = None
        elif section == "components" and line.lstrip().startswith("- "):
            words = line.split()
            if "PLACED" in words or "FIXED" in words:
                at = words.index("(")
                placements[words[1]] = (words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4])
        elif section == "nets":
            if statement is None and line.lstrip().startswith("- "):
                terminals = set(re.findall(r"\( (\S+) (\S+) \)", line.split("+", 1)[0]))
                hits = [wanted[key] for key in terminals if key in wanted]
                if hits:
                    statement = {"name": line.split()[1], "pins": hits, "lines": [line.rstrip("\n")]}
            elif statement is not None:
                statement["lines"].append(line.rstrip("\n"))
            if statement is not None and line.rstrip().endswith(";"):
                for pin in statement["pins"]:
                    nets[pin] = statement
                statement = None
    if units is None:
        fail(f"no UNITS in {path}")
    for pin in pins:
        if pin not in nets:
            fail(f"no net on {pin} in {path}")
    return units, placements, nets


def parse_routing(lines):
    """Elements of a ROUTED statement: (layer, points, via, rect), points
    as (x, y, ext or None)."""
    text = " ".join(lines)
    if "+ ROUTED" not in text:
        fail("the net has no routing")
    text = text.split("+ ROUTED", 1)[1]
    if re.search(r"\+ (FIXED|COVER|SHIELD|NOSHIELD)\b|\b(TAPER|TAPERRULE|STYLE|MASK|VIRTUAL)\b", text):
        fail("the net's routing has a wire type or option that this script does not write back")
    text = text.split(" + ", 1)[0].rstrip(" ;")
    elements = []
    for chunk in re.split(r"\bNEW\b", text):
        words = chunk.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        points, via, rect = [], None, None
        position = 1
        while position < len(words):
            word = words[position]
            if word == "(":
                end = words.index(")", position)
                values = words[position + 1:end]
                position = end + 1
                if rect == "pending":
                    rect = tuple(int(value) for value in values)
                    continue
                last = points[-1] if points else (None, None, None)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) > 2 else None
                points.append((x, y, ext))
            elif word == "RECT":
                rect = "pending"
                position += 1
            else:
                if via is not None:
                    fail(f"unexpected '{word}' in the routing")
                via = word
                position += 1
        elements.append({"layer": layer, "points": points, "via": via, "rect": rect})
    return elements


def element_shapes(element, widths, vias, units):
    """(layer, box in DBU) of an element, vias per layer."""
    shapes = []
    points = element["points"]
    layer = element["layer"]
    if element["via"] is not None:
        x, y, _ = points[0]
        if element["via"] not in vias:
            fail(f"via {element['via']} is not in the LEF")
        for via_layer, (x1, y1, x2, y2) in vias[element["via"]]:
            shapes.append((via_layer, (x + round(x1 * units), y + round(y1 * units),
                                       x + round(x2 * units), y + round(y2 * units))))
    elif element["rect"] is not None:
        x, y, _ = points[0]
        dx1, dy1, dx2, dy2 = element["rect"]
        shapes.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
    else:
        half = round(widths[layer] * units / 2)
        for (x1, y1, ext1), (x2, y2, ext2) in zip(points, points[1:]):
            ext1 = half if ext1 is None else ext1
            ext2 = half if ext2 is None else ext2
            if x1 == x2:
                low, high = (y1, ext1), (y2, ext2)
                if y1 > y2:
                    low, high = high, low
                shapes.append((layer, (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1])))
            else:
                low, high = (x1, ext1), (x2, ext2)
                if x1 > x2:
                    low, high = high, low
                shapes.append((layer, (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half)))
    return shapes


def reaches_metal5(element, vias):
    return element["via"] is not None and any(layer == "Metal5" for layer, _ in vias[element["via"]])


def point(xy, ext=None):
    return f"( {xy[0]} {xy[1]}{'' if ext is None else ' ' + str(ext)} )"


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def pin_side(elements, widths, vias, units, outline):
    """Indices of the elements that reach the macro's outline on Metal1 to
    Metal4 without passing a Via4."""
    shapes = []
    for index, element in enumerate(elements):
        for layer, box in element_shapes(element, widths, vias, units):
            if layer in LOWER_LAYERS or layer.startswith("Via") and layer != "Via4":
                shapes.append((index, layer, box))
    parent = list(range(len(elements)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(shapes)):
        for second in range(first + 1, len(shapes)):
            index_a, layer_a, box_a = shapes[first]
            index_b, layer_b, box_b = shapes[second]
            if layer_a == layer_b and touches(box_a, box_b):
                parent[root(index_a)] = root(index_b)
    # a Via4's Metal4 landing joins the Metal4 below it, never the Metal5
    # above, so a Via4 element counts with its Metal4 rectangle alone
    at_macro = {root(index) for index, layer, box in shapes if layer in LOWER_LAYERS and touches(box, outline)}
    if len(at_macro) != 1:
        fail(f"{len(at_macro)} pieces of the net reach the macro, one expected")
    side = at_macro.pop()
    return [index for index in range(len(elements)) if root(index) == side]


def obstacles(gds, window):
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    region = kdb.Region()
    box = kdb.Box(*window)
    for number, datatype in OBSTACLE_LAYERS:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec_overlapping(index, box))
    return region.merged()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pins", nargs="+", required=True)
    parser.add_argument("--clearance", type=float, required=True, help="um around the bridge")
    parser.add_argument("--reach", type=float, required=True, help="longest Metal4 left on the pin side, um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    widths, pitches, vias, sizes = read_lef(arguments.lef)
    units, placements, nets = read_def(arguments.def_file, arguments.pins)
    layout_window = None
    plans = []
    for pin in arguments.pins:
        net = nets[pin]
        instance = def_name(pin.rsplit("/", 1)[0])
        master, x, y, orient = placements[instance]
        if orient not in ("N", "S", "FN", "FS"):
            fail(f"{instance} is rotated ({orient})")
        width, height = sizes[master]
        outline = (x, y, x + round(width * units), y + round(height * units))
        elements = parse_routing(net["lines"])
        side = pin_side(elements, widths, vias, units, outline)
        runs = [index for index in side
                if elements[index]["layer"] == "Metal4" and elements[index]["via"] is None
                and elements[index]["rect"] is None and len(elements[index]["points"]) == 2]
        if not runs:
            fail(f"the pin side of {net['name']} has no Metal4 run")

        def run_length(index):
            (x1, y1, _), (x2, y2, _) = elements[index]["points"]
            return abs(x2 - x1) + abs(y2 - y1)

        run = max(runs, key=run_length)
        (x1, y1, ext1), (x2, y2, ext2) = elements[run]["points"]
        # the pin end is the one that the rest of the pin side reaches
        # (Via4 landings left out: the far end carries one)
        others = [box for index in side if index != run and not reaches_metal5(elements[index], vias)
                  for layer, box in element_shapes(elements[index], widths, vias, units) if layer == "Metal4"]
        first_end = any(touches(box, (x1, y1, x1, y1)) for box in others)
        second_end = any(touches(box, (x2, y2, x2, y2)) for box in others)
        if first_end == second_end:
            fail(f"the pin end of the Metal4 run of {net['name']} is not clear")
        if not first_end:
            (x1, y1, ext1), (x2, y2, ext2) = (x2, y2, ext2), (x1, y1, ext1)
        direction = "vertical" if x1 == x2 else "horizontal"
        plans.append({"pin": pin, "net": net, "elements": elements, "run": run, "pin_end": (x1, y1, ext1),
                      "far_end": (x2, y2, ext2), "direction": direction, "length": run_length(run)})
        reach = round(arguments.reach * units)
        box = (min(x1, x2) - reach, min(y1, y2) - reach, max(x1, x2) + reach, max(y1, y2) + reach)
        layout_window = box if layout_window is None else (
            min(layout_window[0], box[0]), min(layout_window[1], box[1]),
            max(layout_window[2], box[2]), max(layout_window[3], box[3]))

    # the window holds the nets' own Via4 and Metal5, so a read that finds
    # nothing means the layers were not read
    blocked = obstacles(arguments.gds, layout_window)
    if blocked.is_empty():
        fail(f"no Metal5, Via4 or TopVia1 shape read from {arguments.gds}")
    clearance = round(arguments.clearance * units)
    with open(arguments.out, "w") as out, open(arguments.report, "w") as report:
        report.write("pin\tnet\tmetal4_run_um\tpin_side_metal4_um\tjumper_from\tjumper_to\n")
        for plan in plans:
            x1, y1, ext1 = plan["pin_end"]
            x2, y2, _ = plan["far_end"]
            direction = plan["direction"]
            via = JUMPER_VIA[direction]
            # the bridge spans two Metal5 pitches: the Metal4 gap between the
            # Via4 landings is then 0.55 um, over the 0.21 um spacing
            pitch = round(pitches["Metal5"] * units)
            span = 2 * pitch
            # the pin-side piece keeps two pitches at least, over Metal4's
            # minimum area
            sign = 1 if (y2 > y1 if direction == "vertical" else x2 > x1) else -1
            via_boxes = [box for layer, box in
                         element_shapes({"layer": "Metal4", "points": [(0, 0, None)], "via": via, "rect": None},
                                        widths, vias, units) if layer == "Metal5"]
            enclosure = max(box[3] for box in via_boxes) if direction == "vertical" else max(box[2] for box in via_boxes)
            half = round(widths["Metal5"] * units / 2)
            chosen = None
            step = 2
            while step * pitch <= round(arguments.reach * units):
                start = step * pitch
                end = start + span
                if end + 2 * pitch > plan["length"]:
                    break
                if direction == "vertical":
                    low, high = sorted((y1 + sign * start, y1 + sign * end))
                    bridge = (x1 - half, low - enclosure, x1 + half, high + enclosure)
                else:
                    low, high = sorted((x1 + sign * start, x1 + sign * end))
                    bridge = (low - enclosure, y1 - half, high + enclosure, y1 + half)
                keep_out = kdb.Box(bridge[0] - clearance, bridge[1] - clearance,
                                   bridge[2] + clearance, bridge[3] + clearance)
                if blocked.interacting(kdb.Region(keep_out)).is_empty():
                    chosen = (start, end)
                    break
                step += 1
            if chosen is None:
                fail(f"no free Metal5 within {arguments.reach} um of the pin end of {plan['net']['name']}")
            start, end = chosen
            if direction == "vertical":
                near, far = (x1, y1 + sign * start), (x1, y1 + sign * end)
            else:
                near, far = (x1 + sign * start, y1), (x1 + sign * end, y1)

            plan["split"] = [
                f"Metal4 {point((x1, y1), ext1)} {point(near)}",
                f"Metal4 {point(far)} {point((x2, y2), plan['far_end'][2])}",
                f"Metal5 {point(near)} {point(far)}",
                f"Metal4 {point(near)} {via}",
                f"Metal4 {point(far)} {via}",
            ]
            report.write(f"{plan['pin']}\t{plan['net']['name']}\t{plan['length'] / units:.2f}\t"
                         f"{start / units:.2f}\t({near[0] / units:.3f}, {near[1] / units:.3f})\t"
                         f"({far[0] / units:.3f}, {far[1] / units:.3f})\n")

        # one statement a net, with the splits of every listed pin on it
        written = []
        for plan in plans:
            name = plan["net"]["name"]
            if name in written:
                continue
            written.append(name)
            splits = {}
            for other in plans:
                if other["net"]["name"] == name:
                    if other["run"] in splits:
                        fail(f"two pins of {name} share one Metal4 run")
                    splits[other["run"]] = other["split"]
            out.write(f"{name}\n")
            for index, element in enumerate(plan["elements"]):
                if index in splits:
                    lines = splits[index]
                else:
                    text = element["layer"] + " " + " ".join(point(p[:2], p[2]) for p in element["points"])
                    if element["via"] is not None:
                        text += " " + element["via"]
                    if element["rect"] is not None:
                        text += " RECT ( " + " ".join(str(value) for value in element["rect"]) + " )"
                    lines = [text]
                for line in lines:
                    out.write(f"  {line}\n")
            out.write(";\n")

if __name__ == "__main__":
    main()
