#!/usr/bin/env python3
"""Pictures of the nets that the antenna ECO rewires: each whole net as
routed, and the jumper's surroundings before and after side by side, the
net's own shapes solid and every other shape faint."""

import argparse
import os
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import antenna_jumpers as jumpers  # noqa: E402

# layer, GDS layer, colour of the net's shapes
LAYERS = [
    ("Metal2", (10, 0), 0x3b7dd8),
    ("Metal3", (30, 0), 0x2e9e4f),
    ("Metal4", (50, 0), 0xe08a1e),
    ("Metal5", (67, 0), 0x8e44ad),
    ("Via3", (49, 0), 0x333333),
    ("Via4", (66, 0), 0x000000),
]
WINDOW_UM = 5.0
GAP_UM = 1.0


def net_region(elements, widths, vias, units):
    regions = {name: kdb.Region() for name, _, _ in LAYERS}
    for element in elements:
        for layer, box in jumpers.element_shapes(element, widths, vias, units):
            if layer in regions:
                regions[layer].insert(kdb.Box(*box))
    return regions


def context(gds, window):
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    regions = {}
    for name, (number, datatype), _ in LAYERS:
        index = layout.find_layer(number, datatype)
        region = kdb.Region()
        if index is not None:
            region.insert(top.begin_shapes_rec_overlapping(index, window))
        regions[name] = region & kdb.Region(window)
    return regions


def render(panels, window, png, width, outlines=()):
    """panels: list of (offset, regions of the net, regions of the rest)."""
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layer_index = {}
    for name, (number, datatype), _ in LAYERS:
        layer_index[(name, "net")] = layout.layer(number, 100 + datatype)
        layer_index[(name, "rest")] = layout.layer(number, 200 + datatype)
    frame = layout.layer(1, 0)
    for offset, own, rest in panels:
        shift = kdb.Trans(offset, 0)
        for name, _, _ in LAYERS:
            top.shapes(layer_index[(name, "rest")]).insert(rest.get(name, kdb.Region()).transformed(shift))
            top.shapes(layer_index[(name, "net")]).insert(own[name].transformed(shift))
        top.shapes(frame).insert(kdb.Box(window).transformed(shift))
    for outline in outlines:
        top.shapes(frame).insert(outline)

    view = klay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for kind, dither in (("rest", 2), ("net", 0)):
        for name, (number, datatype), color in LAYERS:
            properties = klay.LayerPropertiesNode()
            base = 100 if kind == "net" else 200
            properties.source = f"{number}/{base + datatype}@1"
            shade = color if kind == "net" else 0xc8c8c8
            properties.fill_color = shade
            properties.frame_color = shade
            properties.dither_pattern = dither
            view.insert_layer(view.end_layers(), properties)
    outline = klay.LayerPropertiesNode()
    outline.source = "1/0@1"
    outline.frame_color = 0x808080
    outline.dither_pattern = 1
    view.insert_layer(view.end_layers(), outline)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    box = top.dbbox()
    view.zoom_box(box.enlarged(box.width() * 0.02, box.height() * 0.02))
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(png, width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before-def", required=True)
    parser.add_argument("--after-def", required=True)
    parser.add_argument("--before-gds", required=True)
    parser.add_argument("--after-gds", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pins", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    widths, pitches, vias, sizes = jumpers.read_lef(arguments.lef)
    units, placements, before_nets = jumpers.read_def(arguments.before_def, arguments.pins)
    _, _, after_nets = jumpers.read_def(arguments.after_def, arguments.pins)
    for pin in arguments.pins:
        name = after_nets[pin]["name"]
        before = net_region(jumpers.parse_routing(before_nets[pin]["lines"]), widths, vias, units)
        after = net_region(jumpers.parse_routing(after_nets[pin]["lines"]), widths, vias, units)

        # the whole net as routed after the ECO, its wires drawn 3 um wide,
        # with the memory's outline
        master, x, y, _ = placements[jumpers.def_name(pin.rsplit("/", 1)[0])]
        width, height = sizes[master]
        memory = kdb.Box(x, y, x + round(width * units), y + round(height * units))
        drawn = {key: region.sized(round(1.4 * units)) for key, region in after.items()}
        whole = kdb.Region()
        for region in drawn.values():
            whole += region
        render([(0, drawn, {})], whole.bbox().enlarged(round(10 * units)),
               os.path.join(arguments.out, f"antenna_{name}_route.png"), 1000, [memory])

        # the jumper: Metal5 that the net holds after and not before
        added = after["Metal5"] - before["Metal5"]
        if added.is_empty():
            sys.exit(f"antenna_picture: {name} has no new Metal5")
        centre = added.bbox().center()
        half = round(WINDOW_UM * units / 2)
        window = kdb.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
        clip = kdb.Region(window)
        step = 2 * half + round(GAP_UM * units)
        render([(0, {key: region & clip for key, region in before.items()}, context(arguments.before_gds, window)),
                (step, {key: region & clip for key, region in after.items()}, context(arguments.after_gds, window))],
               window, os.path.join(arguments.out, f"antenna_{name}_jumper.png"), 900)


if __name__ == "__main__":
    main()
