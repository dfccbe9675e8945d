#!/usr/bin/env python3
import argparse
import datetime
import os
import re
import sys


def fail(message):
    sys.exit("views_readme: " + message)


def read(path):
    if not os.path.isfile(path):
        fail("missing view " + path)
    return open(path).read()


def conditions(lib):
    text = read(lib)
    voltage = re.search(r"nom_voltage\s*:\s*([-0-9.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-0-9.]+)", text)
    if not voltage or not temperature:
        fail("no nominal voltage or temperature in " + lib)
    return f"{float(voltage.group(1)):g} V, {float(temperature.group(1)):g} C"


def abstract(lef):
    text = read(lef)
    signals = 0
    supplies = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        body = match.group(2)
        if re.search(r"USE (POWER|GROUND) ;", body):
            layers = sorted(set(re.findall(r"LAYER (\S+) ;", body)))
            supplies[match.group(1)] = layers
        else:
            signals += 1
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    if not obstruction or not supplies:
        fail("no obstructions or no supply pins in " + lef)
    blocked = list(dict.fromkeys(re.findall(r"LAYER (\S+) ;", obstruction.group(1))))
    return signals, supplies, blocked


def table(rows):
    width = [max(len(row[column]) for row in rows) for column in range(2)]
    rule = "  ".join("=" * size for size in width)
    lines = [rule, "  ".join(rows[0][column].ljust(width[column]) for column in range(2)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(row[column].ljust(width[column]) for column in range(2)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--partition", default="")
    parser.add_argument("--timing-mode", required=True)
    args = parser.parse_args()
    level = args.level
    modes = args.modes.split()
    corners = args.corners.split()

    database = os.path.join(args.source, "final.odb")
    if not os.path.isfile(database):
        fail("missing database " + database)
    written = datetime.datetime.fromtimestamp(os.path.getmtime(database)).strftime("%Y-%m-%d %H:%M")

    def view(name):
        return os.path.join(args.views, name)

    signals, supplies, blocked = abstract(view(level + ".lef"))
    supply_text = ", ".join(f"{net} on {' and '.join(layers)}" for net, layers in supplies.items())
    rows = [("File", "Contents")]
    rows.append((level + ".gds", "layout with the kit's cell and memory layouts merged"))
    rows.append((level + ".lef", f"abstract with {signals} signal pins and the supply pins ({supply_text}), "
                 f"{blocked[0]} to {blocked[-1]} obstructed except around the signal pins"))
    rows.append((level + ".v", "netlist for simulation and timing, without physical-only cells"))
    rows.append((level + "_pg.v", "netlist with supply connections and physical-only cells, for layout checks"))
    notes = {}
    for corner in corners:
        rows.append((f"{level}_{corner}.lib", f"timing model, {corner} corner ({conditions(view(f'{level}_{corner}.lib'))})"))
        spef = read(view(f"{level}_{corner}.spef"))
        note = re.match(r"// (.*)\n", spef)
        if not note:
            fail(f"no extraction note at the head of {level}_{corner}.spef")
        notes[corner] = note.group(1)
        rows.append((f"{level}_{corner}.spef", "parasitics, " + notes[corner]))
    for mode in modes:
        for corner in corners:
            read(view(f"{level}_{mode}_{corner}.sdc"))
            rows.append((f"{level}_{mode}_{corner}.sdc", f"constraints of mode {mode}, port delays for the {corner} corner"))

    estimated = [corner for corner in corners if "estimate" in notes[corner]]
    print(f"{level} views")
    print("=" * len(f"{level} views"))
    print()
    print(f"These views of {level} were written by ``make views`` from the final database in {args.source}, "
          f"dated {written}. They are generated files and are written again with the database.")
    print()
    print(table(rows))
    print()
    print("Timing models")
    print("-------------")
    print()
    print(f"Each model was written by OpenSTA's write_timing_model in a session of its own corner, from the "
          f"routed netlist with its SPEF and propagated clocks, in mode {args.timing_mode} and with no driving cell "
          f"on any input, so that the integrating level's own drivers time the inputs.")
    if args.partition:
        print(f"The partition {args.partition} was timed by the models in its own views.")
    print()
    print("Constraints")
    print("-----------")
    print()
    print("Each SDC was read from the mode's constraints and written again by OpenSTA, one corner a session. "
          "The project's port delays count from the mean clock arrival at the registers, given as a reference "
          "register's clock pin. Here that pin's arrival at the file's corner is added to every input delay "
          "and taken from every output delay (late arrival for -max, early for -min), and the pin and both "
          "arrivals are noted at the head of the file. Each file therefore holds for its own corner only, "
          "and it sources no other file.")
    if estimated:
        names = " and ".join(estimated)
        print()
        print("Estimates")
        print("---------")
        print()
        print(f"The {names} SPEF are estimates: the flow's nominal extraction, scaled as noted at the head of "
              f"each file. Sign-off extracts every corner again with its own rules. The {names} timing models "
              f"and the {names} constraints were computed with these SPEF and rest on the same estimate.")


if __name__ == "__main__":
    main()
