#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
WRAPPER = Path(__file__).with_name("activity_window.sv")


def fail(message):
    sys.exit(f"activity: FAIL {message}")


# The kit's sequential primitives become processes. Verilator evaluated their
# tables after the clock tree's buffers, so a flop behind more buffers than
# its driver took the driver's new value, and the workload failed on the
# partition's netlist.
STATE = {
    "ihp_dff_r": (("v", "clk", "d", "r", "xcr"), "always_ff @(posedge {clk} or posedge {r}) {q}_state <= {r} ? 1'b0 : {d};"),
    "ihp_dff_sr_1": (("v", "clk", "d", "s", "r", "xcr"),
                     "always_ff @(posedge {clk} or posedge {s} or posedge {r}) {q}_state <= {s} ? 1'b1 : {r} ? 1'b0 : {d};"),
    "ihp_latch": (("v", "clk", "d"), "always_latch if ({clk}) {q}_state <= {d};"),
    "ihp_latch_r": (("v", "clk", "d", "r"), "always_latch if ({r}) {q}_state <= 1'b0; else if ({clk}) {q}_state <= {d};"),
}


def functional_cells(target):
    # The kit's models clock their primitives from the delayed copies that the
    # timing checks of their specify blocks drive. Verilator skips specify, so
    # each delayed copy is tied to its pin, or every flop would stay in reset.
    text = (KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v").read_text()
    counts = {"tied": 0, "state": 0}

    def process(match):
        name, pins = match.group(2), [pin.strip() for pin in match.group(3).split(",")]
        names, template = STATE[name]
        counts["state"] += 1
        values = dict(zip(("q",) + names, pins))
        return (f"{match.group(1)}logic {values['q']}_state;\n{match.group(1)}" + template.format(**values) +
                f"\n{match.group(1)}assign {values['q']} = {values['q']}_state;")

    # only the pins of a cell are traced, its inner nets not
    def cell(match):
        body = re.sub(r"\n\s*specify\b.*?\bendspecify", "\n", match.group(0), flags=re.S)
        body = re.sub(r"^(\s*)(" + "|".join(STATE) + r")\s*\(([^;]*)\);", process, body, flags=re.M)
        if re.search(r"^\s*ihp_(dff|latch)", body, re.M):
            fail(f"no process for a primitive of {body.split()[1]}")
        pins = sorted(set(re.findall(r"\bdelayed_(\w+)", body)))
        counts["tied"] += len(pins)
        body = re.sub(r"^(\s*(?:reg|wire)\b)", r"// verilator tracing_off\n\1", body, count=1, flags=re.M)
        ties = "".join(f"  assign delayed_{pin} = {pin};\n" for pin in pins)
        return body.replace("endmodule", ties + "// verilator tracing_on\nendmodule")
    text = re.sub(r"^module\b.*?^endmodule", cell, text, flags=re.S | re.M)
    if counts["tied"] < 20 or counts["state"] < 10:
        fail("kit cell models not recognised")
    target.write_text(text)


def module_file(files, module):
    found = [name for name in files if re.search(rf"^\s*module\s+{module}\b", Path(name).read_text(), re.M)]
    if len(found) != 1:
        fail(f"module {module} is defined in {len(found)} RTL files")
    return found[0]


def instance_path(files, top, module):
    # path of the one instance of the level's module below the design's top
    if module == top:
        return []
    for name in files:
        text = Path(name).read_text()
        for match in re.finditer(rf"^\s*{module}\s+(?:#\(.*?\)\s*)?(\w+)\s*\(", text, re.M | re.S):
            owner = re.findall(r"^\s*module\s+(\w+)", text[:match.start()], re.M)[-1]
            return instance_path(files, top, owner) + [match.group(1)]
    fail(f"no instance of {module} in the RTL")


def workload_plusargs(bench, power):
    # a run's name ("test=stalls,seed=2"), its plusargs, or both; by default
    # the run named *workload*, else the first
    runs = bench["plusargs"]
    names = {entry: ",".join(word.lstrip("+") for word in entry.split()) for entry in runs}
    wanted = power.get("workload")
    if wanted is None:
        chosen = [entry for entry in runs if "workload" in names[entry]][:1] or runs[:1]
        return chosen[0].split()
    words = wanted.split()
    if words and not words[0].startswith("+"):
        matches = [entry for entry in runs if names[entry] == words[0]]
        if len(matches) != 1:
            fail(f"no bench run named {words[0]}")
        return matches[0].split() + words[1:]
    return words


def window_ns(power, figures, end_ns):
    # a time, or the name of a figure that the run prints; the sustained
    # processing unless the sign-off configuration names another window
    bounds = []
    for key, default in (("from_ns", "steady_from_ns"), ("to_ns", "steady_to_ns")):
        value = power.get(key, default)
        if isinstance(value, str):
            if value not in figures:
                fail(f"the workload printed no FIGURE {value}")
            value = figures[value]
        bounds.append(float(value))
    if not 0 <= bounds[0] < bounds[1] <= end_ns:
        fail(f"window {bounds[0]} to {bounds[1]} ns outside the run of {end_ns} ns")
    return bounds


def run(command, log, cwd):
    with open(log, "w") as file:
        status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, cwd=cwd).returncode
    return status, Path(log).read_text()


def main():
    parser = argparse.ArgumentParser(description="the workload's activity on a level's final netlist, as a VCD of its window")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--config", help="sign-off configuration with the [power] table; default signoff/LEVEL.toml")
    parser.add_argument("--jobs", default="4")
    arguments = parser.parse_args()

    root = Path.cwd()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    (out / "activity.txt").unlink(missing_ok=True)
    design = json.loads(Path(arguments.design).read_text())
    bench = design["bench"]
    config_path = Path(arguments.config or f"signoff/{arguments.level}.toml")
    power = tomllib.loads(config_path.read_text()).get("power", {})
    netlist = Path(arguments.netlist).resolve()
    if not re.search(rf"^\s*module\s+{arguments.level}\b", netlist.read_text(), re.M):
        fail(f"{netlist} has no module {arguments.level}")

    # the level's module from its netlist, the rest of the design from RTL
    rtl = [name for name in design["files"] if name != module_file(design["files"], arguments.level)]
    path = ["activity_window", "bench", "dut"] + instance_path(design["files"], design["top"], arguments.level)
    functional_cells(out / "cells.v")
    memories = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist.read_text() + "".join(Path(name).read_text() for name in rtl), re.M)))
    memory_models = [KIT / f"sg13g2_sram/verilog/{name}.v" for name in memories]
    memory_models += [KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                      KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

    # Only the level's netlist is traced, and the RTL would only add size. A
    # hardened block inside the level stays in RTL and is traced at its pins.
    # Verilator 5.046 stops with an internal error in V3Localize when a net
    # that the bench drives is traced, so at the design's top its gate
    # optimization is turned off, which doubles the time of a run.
    scope = ".".join(path)
    blocks = [instance for cell, instance in re.findall(r"^\s*(\w+)\s+(\S+)\s*\(", netlist.read_text(), re.M)
              if cell != "module" and not re.match(r"sg13g2_|RM_IHPSG13_", cell)]
    rules = [f'tracing_off -scope "{path[0]}*"', f'tracing_on -scope "{scope}*"']
    rules += [f'tracing_off -scope "{scope}.{instance}.*.*"' for instance in blocks]
    (out / "trace.vlt").write_text("`verilator_config\n" + "\n".join(rules) + "\n")

    # cells and memories functional only
    command = ["verilator", "--binary", "--timing", "--trace-vcd", "--trace-underscore", "-j", arguments.jobs,
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
               "-DFUNCTIONAL", f"-DACTIVITY_BENCH={bench['top']}", f"-DACTIVITY_SCOPE={'.'.join(path[1:])}",
               "--top-module", "activity_window", "--Mdir", str(out / "obj"), "-o", "bench"]
    if arguments.level == design["top"]:
        command.append("-fno-gate")
    command += [f"-I{root / name}" for name in bench.get("inc", [])] + [str(out / "trace.vlt")]
    command += [str(root / name) for name in rtl]
    command += [str(netlist), str(out / "cells.v"), str(KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v")]
    command += [str(name) for name in memory_models]
    command += [str(root / name) for name in bench["files"]] + [str(WRAPPER)]
    status, log = run(command, out / "build.log", root)
    if status:
        print(log[-3000:])
        fail(f"the bench does not build on {netlist}, log in {out / 'build.log'}")

    # the workload once to its end, for its figures and its verdict
    period = design["clocks"][0]["period_ns"]
    plusargs = workload_plusargs(bench, power) + [f"+period_ns={period}"]
    status, log = run([str(out / "obj/bench")] + plusargs, out / "run.log", root)
    lines = [line for line in log.splitlines() if line.strip() and not line.startswith("- ")]
    if status or "BENCH FAIL" in log or not lines or lines[-1].strip() != "BENCH PASS":
        print("\n".join(lines[-20:]))
        fail(f"the workload does not pass on {netlist}, log in {out / 'run.log'}")
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)", log, re.M)}
    end = re.search(r"\$finish at ([0-9.]+)(ps|ns|us|ms)", log)
    if not end:
        fail("the workload's end time is not in its log")
    end_ns = float(end.group(1)) * {"ps": 1e-3, "ns": 1.0, "us": 1e3, "ms": 1e6}[end.group(2)]
    from_ns, to_ns = window_ns(power, figures, end_ns)

    # again, with its window traced
    vcd = out / "activity.vcd"
    vcd.unlink(missing_ok=True)
    window = [f"+activity_file={vcd}", f"+activity_from_ns={from_ns}", f"+activity_to_ns={to_ns}"]
    status, log = run([str(out / "obj/bench")] + plusargs + window, out / "trace.log", root)
    if status or "BENCH FAIL" in log or not re.search(r"^ACTIVITY WINDOW", log, re.M) or not vcd.exists():
        fail(f"the traced workload did not reach {to_ns} ns, log in {out / 'trace.log'}")

    summary = {
        "level": arguments.level,
        "netlist": netlist,
        "workload": " ".join(plusargs),
        "from_ns": from_ns,
        "to_ns": to_ns,
        "vcd": vcd,
        "scope": "/".join(path),
    }
    (out / "activity.txt").write_text("".join(f"{key} {value}\n" for key, value in summary.items()))
    print(f"activity: {arguments.level} workload {summary['workload']}, window {from_ns:.0f} to {to_ns:.0f} ns, "
          f"{vcd.stat().st_size / 1e6:.0f} MB in {vcd}")


if __name__ == "__main__":
    main()
