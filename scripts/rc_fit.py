#!/usr/bin/env python3
import argparse
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
HORIZONTAL = ["Metal3", "Metal5"]
VERTICAL = ["Metal2", "Metal4"]
VIA_OHMS = {"Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0}


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    names = {}
    nets = {}
    section = None
    current = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                current = plain(names.get(key, key))
                nets[current] = [float(cap), 0.0]
                section = None
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
                continue
            if line.startswith("*END"):
                section = None
                current = None
                continue
            fields = line.split()
            if section == "map" and len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = fields[1]
            elif section == "map" and fields and not fields[0].startswith("*"):
                section = None
            elif section == "res" and current and len(fields) == 4:
                nets[current][1] += float(fields[3])
    if not nets:
        sys.exit(f"rc_fit: no net in {path}")
    return nets


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_routes(path):
    routes = {}
    units = None
    in_nets = False
    net = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                net = plain(stripped.split()[1])
                routes[net] = dict({layer: 0.0 for layer in LAYERS}, vias=0, ohms=0.0)
                continue
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)", stripped)
            if not match or net is None:
                continue
            layer, rest = match.groups()
            if "RECT" in rest:
                continue
            points = POINT.findall(rest)
            via = rest.split(")")[-1].strip(" ;")
            if via:
                cut = re.match(r"(Via\d)", via)
                if cut:
                    routes[net]["vias"] += 1
                    routes[net]["ohms"] += VIA_OHMS[cut.group(1)]
            last = None
            for x, y in points:
                if last is None:
                    last = (float(x), float(y))
                    continue
                here = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                if layer in routes[net]:
                    routes[net][layer] += (abs(here[0] - last[0]) + abs(here[1] - last[1])) / units
                last = here
    if units is None or not routes:
        sys.exit(f"rc_fit: no routed net in {path}")
    return routes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--routed-def", required=True)
    parser.add_argument("--steiner", required=True)
    parser.add_argument("--global-route", required=True)
    parser.add_argument("--min-um", type=float, default=50.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--show", type=int, default=8)
    args = parser.parse_args()

    extracted = read_spef(args.extracted)
    steiner = read_spef(args.steiner)
    global_route = read_spef(args.global_route)
    routes = read_routes(args.routed_def)

    names = [name for name in routes
             if name in extracted and name in steiner and name in global_route
             and not name.startswith("clknet") and not name.startswith("clk")
             and sum(routes[name][layer] for layer in LAYERS) >= args.min_um]
    if len(names) < 100:
        sys.exit(f"rc_fit: only {len(names)} nets matched in all four files")

    lengths = numpy.array([[routes[name][layer] for layer in LAYERS] for name in names])
    caps = numpy.array([extracted[name][0] for name in names])
    ohms = numpy.array([extracted[name][1] - routes[name]["ohms"] for name in names])

    # per layer, pF and ohm per um, least squares with no offset
    cap_per_um, *_ = numpy.linalg.lstsq(lengths, caps, rcond=None)
    ohm_per_um, *_ = numpy.linalg.lstsq(lengths, ohms, rcond=None)
    if (cap_per_um <= 0).any() or (ohm_per_um <= 0).any():
        sys.exit(f"rc_fit: a fitted value is not positive: {cap_per_um} {ohm_per_um}")

    # placement estimate: per direction, the layers' mean by routed use,
    # scaled by how much longer routed wires run than the Steiner tree
    used = lengths.sum(axis=0)
    routed = lengths.sum(axis=1)
    steiner_um = numpy.array([1e3 * steiner[name][0] for name in names])
    detour = routed.sum() / steiner_um.sum()

    def mean(values, layers):
        index = [LAYERS.index(layer) for layer in layers]
        return float((values[index] * used[index]).sum() / used[index].sum())

    wire = {
        "h_cap": detour * mean(cap_per_um, HORIZONTAL),
        "v_cap": detour * mean(cap_per_um, VERTICAL),
        "h_ohm": detour * mean(ohm_per_um, HORIZONTAL),
        "v_ohm": detour * mean(ohm_per_um, VERTICAL),
    }

    with open(args.out, "w") as out:
        out.write("# generated by scripts/rc_fit.py (make rc-fit) from a routed level's\n")
        out.write(f"# extracted parasitics: {len(names)} signal nets of {args.min_um:.0f} um and more\n")
        for layer, cap, ohm in zip(LAYERS, cap_per_um, ohm_per_um):
            out.write(f"set_layer_rc -layer {layer} -resistance {ohm / 1e3:.5E} -capacitance {cap:.5E}\n")
        out.write("set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10\n")
        out.write(f"# routed wires run {detour:.3f} times the Steiner length\n")
        out.write(f"set_wire_rc -signal -h_resistance {wire['h_ohm'] / 1e3:.5E} -h_capacitance {wire['h_cap']:.5E}"
                  f" -v_resistance {wire['v_ohm'] / 1e3:.5E} -v_capacitance {wire['v_cap']:.5E}\n")
        out.write("# clock nets keep the platform's correlation, which the tree was built with\n")
        out.write("set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04\n")
        for via, ohm in VIA_OHMS.items():
            out.write(f"set_layer_rc -via {via} -resistance {ohm / 1e3:.1E}\n")
        out.write("set_layer_rc -via TopVia1 -resistance 0.4E-3\n")
        out.write("set_layer_rc -via TopVia2 -resistance 0.22E-3\n")

    # the longest nets: each estimate against extraction
    print(f"rc_fit: {len(names)} nets, routed/Steiner {detour:.3f}")
    for layer, cap, ohm in zip(LAYERS, cap_per_um, ohm_per_um):
        print(f"rc_fit: {layer:7s} {1e3 * cap:.4f} fF/um {ohm:.4f} ohm/um, {used[LAYERS.index(layer)] / 1e3:.0f} mm routed")
    order = numpy.argsort(-routed)
    placement_per_um = (wire["h_cap"] + wire["v_cap"]) / 2
    print(f"{'net':40s} {'um':>6s} {'extracted':>9s} {'grt':>7s} {'place':>7s} {'fit':>7s}   (pF)")
    for index in order[:args.show]:
        name = names[index]
        fitted = float(lengths[index] @ cap_per_um)
        print(f"{name[:40]:40s} {routed[index]:6.0f} {caps[index]:9.4f} {global_route[name][0]:7.4f}"
              f" {steiner_um[index] * placement_per_um:7.4f} {fitted:7.4f}")
    ratio = caps / numpy.array([global_route[name][0] for name in names])
    heavy = numpy.array([global_route[name][0] > 0.1 for name in names])
    print(f"rc_fit: extracted over global route estimate, nets estimated over 0.1 pF ({heavy.sum()}):"
          f" median {numpy.median(ratio[heavy]):.3f}, 90th percentile {numpy.percentile(ratio[heavy], 90):.3f},"
          f" highest {ratio[heavy].max():.3f}")


if __name__ == "__main__":
    main()
