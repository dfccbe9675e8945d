# Quadrille-BZF

Quadrille-BZF is the blind-zone filler of a coastal surveillance radar. While
the 10 us long pulse is on air, the echoes of range gates 0 to 119 return
before the pulse compressor can form them. The block computes those gates from
a short pulse on a second frequency and from the received part of the long
pulse, and blends them into the range stream between the compressor and the
detector with a fixed latency of six core cycles. It is implemented in IHP
SG13G2 at 115 MHz, with five multiply-accumulate lanes and 12 SRAMs in a
switched partition on VDD_SW and an always-on top level on VDD.

![Routed partition bzf_sw, release 1.1; release 1.2 differs in two Metal5 jumpers](doc/images/bzf_sw_eco_routed.png)

Release 1.2 is commit 7b666b3. It is release 1.1 with a metal-only ECO on
the partition: two memory input pins whose nets reached their drivers only
through Metal5 each get a Metal5 jumper beside the pin, which takes their
antenna ratios from 243.6 and 204.4 to 62.5 and 59.3 against the kit's
limit of 200. No cell, no other net and no mask but Metal4, Via4 and Metal5
changed, and the top's layout is unchanged. `make signoff` in a clean clone
rebuilds release 1.0's databases, applies release 1.1's ECO and then this
one, and gives SIGNOFF PASS for the partition and the top on release 1.2's
configurations (runs 52 and 53 in runs/runs.rst). The project's own checks
pass but one, since no tool here reads the UPF, and the strict antenna probe
finds no gate at or over 200 (signoff/pending).

Release 1.1 is commit ca6cacd, an ECO on release 1.0's partition that
recovers timing and supply margin, signed off by runs 46 and 47 and again,
uninterrupted, by runs 48 and 49. Its configurations
(signoff/bzf_sw_eco.toml, signoff/bzf_eco.toml) and `make signoff-1.1`
still run on the databases that `make eco-layout` builds.

Release 1.0 is commit ca01183, signed off by runs 39 and 40; its
configurations (signoff/bzf_sw.toml, signoff/bzf.toml) and `make
signoff-1.0` still run on the databases that `make layout` builds.

RTL freeze: commit 5dfc38a is the RTL of these layouts, and no RTL change
has been made since. A later RTL change needs a reason from a report, a
review or a failing test.

## Targets and results

Release 1.2 (runs 52 and 53), with release 1.1's figure (runs 46 and 47)
and release 1.0's (runs 39 and 40) where an ECO changed it.

| Target | Specification | Result | Source |
|---|---|---|---|
| pri_cycles, five lanes | at most 2,300 | 2,005 | bench run workload, `signoff --only bench` |
| range-stream latency | 6 core cycles, every gate and power state | 6 | bench run latency |
| cells | about 31,000 (estimate) | 40,599 logic cells from synthesis (38,744 partition, 1,855 top), with scan, tree, repair, ties, diodes and port buffers added in layout; release 1.1's ECO adds 3 buffers, 92 delay cells and 16 antenna diodes to the partition, release 1.2 adds none | runs/01_first_synthesis.rst, runs/26_release_1_1_eco.rst |
| standard-cell and macro area | | cells 0.756 mm2 (partition 0.690, top 0.066), memories 1.628 mm2 | sign-off, runs 52 and 53 |
| utilization | 54% | 53.86% (release 1.0: 53.8%) | flow/check_placed.tcl on the final databases, run 53 |
| outline | 3:2, die at most 4,540,000 um2 | die 2,608.20 x 1,738.80 um (4,535,138 um2, ratio 1.5000), core 2,579.04 x 1,716.12 um; partition 2,420.64 x 1,512.00 um | sign-off goals, run 53 |
| timing, every mode and corner | met; the ECOs' own goals setup +0.20 ns, hold +0.05 ns | partition (sign-off, run 52): setup +0.353 ns, hold +0.091 ns (release 1.1 the same; release 1.0: +0.052, +0.021); top (sign-off, run 53, partition by its views): setup +0.270 ns, hold +0.073 ns (every release); flat, both levels' netlists on sign-off's extraction: setup +0.212 ns, hold +0.073 ns (release 1.1 the same; release 1.0: +0.052, +0.021) | signoff; make antenna-flat |
| coverage | 90% of lines and branches | top 97.8% lines, 96.5% branches; partition 93.1% lines, 95.1% branches | `signoff --only coverage`, runs 52 and 53 |
| mutants | 26 of 30, 14 of 20 in control | top 30 of 30, 16 of 20 control; partition 29 of 30, 19 of 20 control with the partition's own bench (28 and 17 with the top's bench alone, which binds at a release) | `signoff --only mutants`, runs/20_mutant_tests.rst |
| static IR drop | 2% per rail at 1.25 times the full-rate workload's power: 1.1% top and 0.5% partition at the workload's own power; the ECOs' own goal 0.40% on the partition's rails at 1.25 times | at 1.25 times the sustained workload (typical corner): partition VDD_SW 0.179%, VSS 0.247% (release 1.0: 0.524%, 0.247%; limit 0.40%); top VDD 1.070%, VDD_SW 0.024%, VSS 0.421% (limit 1.375%); sign-off's IR passes at both levels at the workload's own power | make antenna-ir (runs 52 and 53), release 1.1's maps (make eco-ir-maps, runs 46 and 47); signoff ir |
| scan chains | eight, by location, balanced | 621 to 622 flops in chains 0 to 5, 471 and 111 in chains 6 and 7; all eight shift through the final netlists | make antenna-scan-shift, runs 52 and 53 |
| isolation | no output or always-on flop unknown, first PRI after reload matches the model | passes on the final netlists, two off periods, 80,884 beats compared | make antenna-sim-isolation, runs 52 and 53 |
| sign-off, three top modes and two partition modes | SIGNOFF PASS | SIGNOFF PASS at both levels in one run (runs 52 and 53), [frozen] and goals included | runs/28_release_1_2_antenna.rst |
| antenna ratio with a diode counted only on the layers that reach it | cumulative 200 (the kit's Ant.b) | no gate at or over 200 in the top's GDS; the partition's worst gate 199.6; the two jumpered pins 62.5 and 59.3 (release 1.1: 243.6 and 204.4) | make antenna-probe (run 53), the stand-in of a 'tool:' row; runs/28_release_1_2_antenna.rst |

Sign-off extracts afresh. The ECO extracts with the flow's nominal rules and
scales capacitance by 1.12 and 0.88 for the slow and fast corners with the
resistance kept, as sign-off does, and its figures equal sign-off's; release
1.0's flow scales both by 11% (runs/26_release_1_1_eco.rst). The IR figures
use the typical corner, the workload's own activity from a gate-level run of
the bench on each final netlist, and each instance's power scaled by 1.25.
The maps in doc/images state that condition. The sign-off figures are on
record in runs/signoff.csv. Sign-off reads the kit's cell library of
revision 0.1.4, which the flow implements with (runs/24_cell_library.rst).

## Layout of the repository

| Path | Contents |
|---|---|
| doc/ | interface specification, plan, partition budgets, integration notes, design review |
| rtl/ | SystemVerilog, one module per file; `bzf` is the top and `bzf_sw` the partition |
| power/ | UPF of the two supply domains |
| model/ | Python reference model and the generator of the test vectors |
| tests/cases/ | vectors written by model/gen_vectors.py |
| tb/ | self-checking testbench with thirteen runs |
| constraints/ | SDC of each level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage, and each level's settings |
| eco/ | release 1.1's ECO on release 1.0's routed partition and release 1.2's antenna ECO on release 1.1's: stage scripts and their make rules (eco/eco.mk, eco/antenna.mk) |
| signoff/ | sign-off configuration of each level for release 1.0 (bzf, bzf_sw), release 1.1 (bzf_eco, bzf_sw_eco) and release 1.2 (bzf_antenna, bzf_sw_antenna), locked limits and open items |
| runs/ | table of runs and the record of each run that decided something |

## Tools

The project needs the `signoff` command, which is its sign-off, and Yosys
with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3
on the path, with the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| Command | Result |
|---|---|
| `make ci` | the test command: model check, bench, coverage and mutants of both levels, the partition through placement, early sign-off of both levels and the floorplan and scan target check on the placed partition |
| `make synth` | netlists of both levels in build/ |
| `make layout` | both levels to GDS: scan, floorplan, grid, placement with chains stitched by location, clock tree, global and detailed routing, ECO and a second ECO round on the ECO's own routing, netlists, parasitics of each corner, GDS; the partition's views (LEF, Liberty of each corner, one corner a session) between them |
| `make eco-layout` | release 1.1: `make layout`, then the ECO on the partition (extraction scaled as sign-off scales it, hot-spot clock buffers moved apart and weak drivers sized or buffered, setup and hold repair, each round routing the touched nets), its GDS and views, and the top's GDS with the new partition, in build/eco |
| `make antenna-layout` | release 1.2: `make eco-layout`, then the antenna ECO on the partition (Metal5 jumpers placed by eco/antenna_jumpers.py, the two nets rewired by eco/antenna.tcl, release 1.1's final stage), its GDS and views, and the top's GDS with the new partition, in build/antenna |
| `make signoff` | release 1.2: `make antenna-layout`, then the sign-off command on both levels by signoff/bzf_sw_antenna.toml and signoff/bzf_antenna.toml, the project's own checks on build/antenna and the strict antenna probe (scripts/signoff_antenna.sh) |
| `make signoff-1.1` | release 1.1: `make eco-layout`, the sign-off command by signoff/bzf_sw_eco.toml and signoff/bzf_eco.toml, and the project's own checks on build/eco (scripts/signoff_eco.sh) |
| `make signoff-1.0` | release 1.0: `make layout`, the sign-off command by signoff/bzf_sw.toml and signoff/bzf.toml, and the project's own checks (scripts/signoff.sh) |
| `make antenna-views`, `make antenna-check`, `make antenna-ir`, `make antenna-ir-maps`, `make antenna-scan-shift`, `make antenna-sim-fourstate`, `make antenna-sim-isolation`, `make antenna-flat`, `make antenna-probe` | the views and the project's checks of release 1.2 (`make antenna-picture` draws the two rewired nets) |
| `make eco-views`, `make eco-check`, `make eco-ir`, `make eco-ir-maps`, `make eco-scan-shift`, `make eco-sim-fourstate`, `make eco-sim-isolation`, `make eco-flat` | the views and the project's checks of release 1.1 |
| `make scan-shift`, `make sim-fourstate`, `make sim-isolation` | the netlist simulations: every chain shifted, four-state reset, the partition switched off and on with its state unknown |
| `make flat` | timing of both final netlists and parasitics in one sta session per mode and corner |
| `make ir LEVEL=...`, `make ir-maps` | static drop of each rail at 1.25 times the sustained workload's power, with its activity from a gate-level run of the bench, and the maps of each rail |
| `make views` | hand-off views of each level in build/LEVEL/views: GDS, LEF, netlists, Liberty and SPEF of each corner, a standalone SDC of every mode and corner, and a README.rst that marks the slow and fast SPEF, and the views made from them, as estimates |
| `make upf-check` | power/bzf.upf read by OpenROAD's UPF commands, statement by statement |
| `make antenna-strict` | antenna ratios of release 1.1's top GDS with a diode counted only on the layers that reach it (runs/27_antenna_probe.rst); release 1.2's is `make antenna-probe`, which `make signoff` runs |
| `make rc-fit` | the flow's wire estimate fitted to a routed level's extraction (writes flow/rc.tcl) |
| `python3 model/gen_vectors.py --out tests/cases` | regenerates the vectors |
| `signoff run signoff/bzf_sw_antenna.toml`, then `signoff run signoff/bzf_antenna.toml` | the whole sign-off of release 1.2's partition, then of its top (release 1.1: bzf_sw_eco.toml, then bzf_eco.toml; release 1.0: bzf_sw.toml, then bzf.toml) |

## Status

Release 1.2 is commit 7b666b3, signed off by `make signoff` started once
in a clean clone with build/ empty (runs 52 and 53,
runs/28_release_1_2_antenna.rst). It took 137 minutes at eight threads.
The run rebuilt release 1.0's databases, applied release 1.1's ECO and the
antenna ECO, and signed both levels off by release 1.2's configurations:
SIGNOFF PASS for the partition and the top in every mode and corner, DRC,
LVS, the [frozen] tables and the goals included. The partition's [frozen]
table starts from release 1.1's final database and holds its ports, pins,
pin order, outline, netlist, base layers, clock tree and every mask but
Metal4, Via4 and Metal5. Sign-off counts no cell added, removed, resized or
moved and two nets rerouted. The top's table is release 1.1's. The
project's own checks pass on the antenna ECO's databases as they do on
release 1.1's, and the strict antenna probe finds no gate at or over 200 in
the top's GDS.

Sign-off's antenna check does not see a gate whose driver joins only through
a higher metal, because it counts the driver's diffusion on every layer.
That part of the check is open as a 'tool:' row in signoff/pending, and the
project's strict probe (`make antenna-probe`, scripts/antenna_strict.sh)
stands in for it. The probe runs the kit's antenna deck with a diode or
driver counted only on the layers that already reach it, and fails at a
cumulative ratio of 200.

Release 1.1 is commit ca6cacd, signed off by `make signoff` in a clean
clone (runs 46 and 47, runs/26_release_1_1_eco.rst). The run started with
build/ empty on commit f1302ee, built release 1.0's layout and the ECO, and
stopped at a make rule lost in an edit. Commit ca6cacd restores that rule
and changes nothing else, and `make signoff` run again in the same clone
and build/ rebuilt nothing of the layout or the ECO, whose stages' inputs
had not changed, and ran every sign-off run and check afresh. The two
parts took 131 (88 and 43) minutes at eight threads. Runs 48 and 49 are
`make signoff` started once in a clean clone of commit eae7906, which
differs from ca6cacd only in documents and pictures, with build/ empty. It
took 131 minutes and gave the same verdicts, the same recorded figures and
the same drop maps. The run rebuilt
release 1.0's databases (their sign-off timing in run 41 equals runs 39 and
40), applied the ECO and signed both levels off by their release 1.1
configurations: SIGNOFF PASS for the partition in func and shift and for
the top in func_on, func_off and shift, each at the slow, typical and fast
corners, DRC, LVS, the [frozen] tables and the goals included. The project's
own checks pass on the ECO's databases: the top's files equal release 1.0's
(scripts/top_unchanged.sh), the scan shift simulation through all eight
chains, the four-state reset simulation, the isolation simulation, flat
timing of both levels in every mode and corner against release 1.1's
margins, the IR at the specification's condition on every rail of both
levels and at 0.40% on the partition's, the taps held to sign-off's power
sources, the placed-design check on both final databases with the top's
utilization within 0.2 points of 53.8%, and the views. Each check was seen
to fail once on a bad input (runs/ and the scripts' options).

The ECO changes the partition only: three clock buffers moved apart, twelve
weak drivers sized up or buffered, two cells sized and one pin pair swapped
for setup, and 92 delay cells for hold, with antenna diodes where rerouted
nets needed them. The partition's [frozen] table keeps its ports, pins, pin
order, outline, logic, placement and clock tree against release 1.0, with
the six cells that moved listed. The top's database is release 1.0's byte
for byte, which sign-off refuses as its own [frozen] start. Its table
therefore starts from release 1.0's netlist (ports, netlist, clock tree,
logic), and scripts/top_unchanged.sh holds the rest of its layout.

Open, in signoff/pending:

- upf-check: OpenROAD's UPF reader refuses power/bzf.upf (`make
  upf-check`), so no tool here reads the power intent. The isolation
  simulation and the LVS of each level judge the clamps and the supply of
  each cell.
- bzf*:antenna, a 'tool:' row: sign-off's antenna check does not see a gate
  whose driver joins only through a higher metal. The strict probe stands
  in for it and passes on release 1.2 (no gate at or over 200).

Not checked: the kit's density rules, dynamic IR drop, and chip-level
timing with the chip's clock tree (doc/integration.rst, section Not
checked).

Six mutants survive: the lane clock gates held open (partition 6 and 93,
top 109), the clamps never raised (top 93, which only the netlist isolation
simulation shows), and two registers that processing always loads before
use (top 96 and 104). runs/20_mutant_tests.rst gives the reasons.

Known weaknesses: eight gates of the partition read between 190 and 200 in
the strict probe, all on nets routed as in release 1.1, the highest at 199.6. One of them,
lane 4's sample buffer `A_ADDR[0]` at 198.3, has the cause that release 1.2
mends for its neighbour `A_ADDR[1]`, and is left as routed
(runs/28_release_1_2_antenna.rst). The probe's per-layer figures rest on a
copy of the kit's deck changed at run time. Flat timing's worst setup path lies in the top, from
`rng_in_pri[1]` to `u_stream.address_q[5]`, at +0.212 ns against release
1.1's +0.20 ns; the top's layout is outside both ECOs. In release 1.1's
ECO the detailed router also rerouted neighbours of the touched nets, which sign-off counts in
`nets_rerouted`. Nine antenna diodes sit on one rerouted net of lane 3,
which the flow's report counts as fanout and sign-off does not. The ECOs'
0.40% drop goal is held by `make eco-ir` and `make antenna-ir`, since sign-off's own limit is the
specification's. The tap currents on the IR maps count current that passes
through a tap's box as well as current into it.
