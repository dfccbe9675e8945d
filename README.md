# Quadrille-BZF

Quadrille-BZF is the blind-zone filler of a coastal surveillance radar. While
the 10 us long pulse is on air, the echoes of range gates 0 to 119 return
before the pulse compressor can form them. The block computes those gates from
a short pulse on a second frequency and from the received part of the long
pulse, and blends them into the range stream between the compressor and the
detector with a fixed latency of six core cycles. It is implemented in IHP
SG13G2 at 115 MHz, with five multiply-accumulate lanes and 12 SRAMs in a
switched partition on VDD_SW and an always-on top level on VDD.

![Routed partition bzf_sw after release 1.1's ECO; release 1.2 adds two Metal5 jumpers](doc/images/bzf_sw_eco_routed.png)

Release 1.4 is commit 28502c5, and the commits after it change only
documents, records and the wording of one row in signoff/pending. It is an ECO on release 1.3's top. Hold repair had
put a delay cell between each PRI number input (`rng_in_pri[1:0]`) and its
input buffer, for the hold of the PRI register, so the PRI compare on the
path to the predicted address waited 0.6 ns for it too. The ECO moves each
delay cell behind its input buffer, onto the branch to the register alone
(eco/pri.mk, eco/input_delay.tcl), and routes the six nets that change. No
cell is added, resized or moved. Flat timing then meets release 1.1's goals
of +0.20 ns setup and +0.05 ns hold, which release 1.3's top missed at
+0.167 ns. The testbench is back to twelve runs, since the locked
testbench's check of results used by one line only now ends run `late`.
`make signoff` gives SIGNOFF PASS for the partition and for the top, and
the project's own checks pass but upf-check, since no tool here reads the
UPF (runs 59 to 61 in runs/runs.rst, runs/30_release_1_4_pri.rst).

Releases 1.3 (commit d790b15), 1.2 (7b666b3), 1.1 (ca6cacd) and 1.0
(ca01183) rebuild and run their own sign-off with `make signoff` at their
own commits. Their sign-off scripts (scripts/signoff_arming.sh,
scripts/signoff_antenna.sh, scripts/signoff_eco.sh, scripts/signoff.sh,
scripts/top_unchanged.sh) and top-level configurations
(signoff/bzf_arming.toml, signoff/bzf_antenna.toml, signoff/bzf_eco.toml,
signoff/bzf.toml, and the partition's signoff/bzf_sw.toml and
signoff/bzf_sw_eco.toml) stay in the tree, outside the build and CI.
Release 1.3's layout is still built by `make antenna-layout`, since release
1.4 starts from it. After its sign-off by signoff/bzf_arming.toml, `make
arming-flat` times it against release 1.1's margins, which it fails.

RTL: commit 5dfc38a froze the RTL of releases 1.0 to 1.2. Release 1.3
changes rtl/bzf_stream.sv alone (commit d35d035), for the results that a
line has consumed, and release 1.4 changes no RTL.

## Targets and results

Release 1.4 (runs 59 to 61), with the figure of release 1.3 (runs 54 to
57) where the ECO changed it.

| Target | Specification | Result | Source |
|---|---|---|---|
| pri_cycles, five lanes | at most 2,300 | 2,005 | bench run workload, `signoff --only bench` |
| range-stream latency | 6 core cycles, every gate and power state | 6 | bench run latency |
| results used by one line only | a line after a consuming one passes unchanged | bench run late passes (it fails on release 1.2's RTL) | `signoff --only bench` |
| cells | about 31,000 (estimate) | 40,594 cells from synthesis without buffers (38,744 partition, 1,850 top), with scan, tree, repair, ties, diodes and port buffers added in layout; the partition's first ECO adds 3 buffers, 92 delay cells and 16 antenna diodes, its second none, and the top's ECO none | runs/01_first_synthesis.rst, runs/26_release_1_1_eco.rst, runs/29_release_1_3_arming.rst, runs/30_release_1_4_pri.rst |
| standard-cell and macro area | | cells 0.756 mm2 (partition 0.690, top 0.066), memories 1.628 mm2 | sign-off, runs 60 and 61 |
| utilization | 54% | 53.86% | flow/check_placed.tcl on the final databases |
| outline | 3:2, die at most 4,540,000 um2 | die 2,608.20 x 1,738.80 um (4,535,138 um2, ratio 1.5000), core 2,579.04 x 1,716.12 um; partition 2,420.64 x 1,512.00 um | sign-off, flow/check_placed.tcl |
| timing, every mode and corner | met; release 1.1's own goals setup +0.20 ns, hold +0.05 ns, at each level's sign-off and in flat timing | partition (sign-off): setup +0.353 ns, hold +0.091 ns; top (sign-off, partition by its views): setup +0.420 ns, hold +0.070 ns (release 1.3: +0.224, +0.070); flat, both levels' netlists on sign-off's extraction: setup +0.353 ns, hold +0.070 ns (release 1.3: +0.167, which fails, and +0.070) | signoff; make pri-flat |
| coverage | 90% of lines and branches | top 97.8% lines, 96.5% branches; partition 93.1% lines, 95.1% branches (91.8% and 91.5% with its own bench alone, which binds at a release) | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | top 30 of 30, 16 of 20 control; partition 29 of 30, 19 of 20 control with the partition's own bench (28 and 17 with the top's bench alone, which binds at a release) | `signoff --only mutants`, runs/20_mutant_tests.rst |
| static IR drop | 2% per rail at 1.25 times the full-rate workload's power: 1.1% top and 0.5% partition at the workload's own power; release 1.1's own goal 0.40% on the partition's rails at 1.25 times | at 1.25 times the sustained workload (typical corner): partition VDD_SW 0.179%, VSS 0.247% (limit 0.40%); top VDD 0.939%, VDD_SW 0.024%, VSS 0.313% (limit 1.375%); sign-off's IR passes at both levels at the workload's own power | make antenna-ir LEVEL=bzf_sw, make pri-ir, make pri-ir-maps; signoff ir |
| scan chains | eight, by location, balanced | 621 to 622 flops in chains 0 to 5, 471 and 111 in chains 6 and 7; all eight shift through the final netlists (1,276 cycles, no mismatch) | make pri-scan-shift |
| isolation | no output or always-on flop unknown, first PRI after reload matches the model | passes on the final netlists, two off periods, 80,884 beats compared, 158 blended | make pri-sim-isolation |
| sign-off, three top modes and two partition modes | SIGNOFF PASS | partition and top SIGNOFF PASS, [frozen] tables and goals included | runs/30_release_1_4_pri.rst |
| antenna ratio with a diode counted only on the layers that reach it | cumulative 200 (the kit's Ant.b) | no gate at or over 200 in the top's GDS (0 markers); release 1.1's partition, rebuilt, 243.6 | make pri-probe, the stand-in of a 'tool:' row |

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
| tb/ | self-checking testbench with twelve runs |
| constraints/ | SDC of each level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage, and each level's settings |
| eco/ | the partition's two ECOs, release 1.1's on `make layout`'s routed partition and release 1.2's antenna ECO on release 1.1's, and release 1.4's ECO on release 1.3's top: stage scripts and their make rules (eco/eco.mk, eco/antenna.mk, eco/pri.mk) |
| signoff/ | sign-off configuration of each level for release 1.4 (bzf_pri, bzf_sw_antenna), those of earlier releases (bzf and bzf_sw for 1.0, bzf_eco and bzf_sw_eco for 1.1, bzf_antenna for 1.2, bzf_arming for 1.3), locked limits and open items |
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
| `make pri-layout` | release 1.4: `make antenna-layout`, then the ECO on release 1.3's top (the PRI inputs' delay cells moved behind their input buffers by eco/input_delay.tcl, the changed nets routed, release 1.1's final stage), and its GDS with release 1.2's partition, in build/pri |
| `make signoff` | release 1.4: `make pri-layout`, then the sign-off command on the partition by signoff/bzf_sw_antenna.toml and on the top by signoff/bzf_pri.toml, the project's own checks, the strict antenna probe and flat timing against release 1.1's margins (scripts/signoff_pri.sh) |
| `make pri-views`, `make pri-check`, `make pri-ir`, `make pri-ir-maps`, `make pri-scan-shift`, `make pri-sim-fourstate`, `make pri-sim-isolation`, `make pri-probe`, `make pri-flat` | the hand-off views and the project's checks of release 1.4, on build/pri/bzf with release 1.2's partition in build/antenna/bzf_sw |
| `make antenna-views`, `make antenna-check`, `make antenna-ir`, `make antenna-ir-maps`, `make antenna-scan-shift`, `make antenna-sim-fourstate`, `make antenna-sim-isolation`, `make antenna-probe`, `make arming-flat` | the hand-off views and the project's checks of release 1.3, on build/antenna (`make antenna-picture` draws the partition's two jumpered nets); release 1.4 runs `make antenna-views` and, for the partition, `make antenna-check LEVEL=bzf_sw` and `make antenna-ir LEVEL=bzf_sw` |
| `make eco-views`, `make eco-check`, `make eco-ir`, `make eco-ir-maps`, `make eco-scan-shift`, `make eco-sim-fourstate`, `make eco-sim-isolation` | the same on build/eco, with the partition after release 1.1's ECO alone |
| `make scan-shift`, `make sim-fourstate`, `make sim-isolation` | the netlist simulations: every chain shifted, four-state reset, the partition switched off and on with its state unknown |
| `make flat` | timing of both final netlists and parasitics in one sta session per mode and corner |
| `make ir LEVEL=...`, `make ir-maps` | static drop of each rail at 1.25 times the sustained workload's power, with its activity from a gate-level run of the bench, and the maps of each rail |
| `make views` | hand-off views of each level in build/LEVEL/views: GDS, LEF, netlists, Liberty and SPEF of each corner, a standalone SDC of every mode and corner, and a README.rst that marks the slow and fast SPEF, and the views made from them, as estimates |
| `make upf-check` | power/bzf.upf read by OpenROAD's UPF commands, statement by statement |
| `make antenna-strict` | antenna ratios of build/eco's top GDS (release 1.1's partition) with a diode counted only on the layers that reach it (runs/27_antenna_probe.rst); `make antenna-probe` and `make pri-probe` run the same on the top's GDS of build/antenna and build/pri, and `make signoff` runs the second |
| `make rc-fit` | the flow's wire estimate fitted to a routed level's extraction (writes flow/rc.tcl) |
| `python3 model/gen_vectors.py --out tests/cases` | regenerates the vectors |
| `signoff run signoff/bzf_sw_antenna.toml`, then `signoff run signoff/bzf_pri.toml` | the whole sign-off of release 1.4's partition, then of its top |

## Status

Release 1.4 is commit 28502c5. Its layout is `make antenna-layout` started
in a fresh clone of commit 8dfdcc9 with build/ empty, which took 159
minutes at eight threads (run 59). `make signoff` then ran in the same clone
at 28502c5, whose changes since 8dfdcc9 are no input of release 1.3's
layout stages, took 113 minutes and was not resumed (runs 60 and 61,
runs/30_release_1_4_pri.rst). It ran the ECO on the top and signed both
levels off: the partition by signoff/bzf_sw_antenna.toml and the top by
signoff/bzf_pri.toml, each with SIGNOFF PASS in every mode and corner, DRC,
LVS, its [frozen] table and the goals included. The top's [frozen] table starts
from release 1.3's top, and its goals add the ECO's own: no cell added, removed,
resized or moved, and at most six nets routed again. Flat timing meets
release 1.1's margins, and the strict antenna probe finds no gate at or
over 200. The project's own checks pass but upf-check, which stays open, so
`make signoff` ends with that one step failed.

Open, in signoff/pending:

- upf-check: OpenROAD's UPF reader refuses power/bzf.upf (`make
  upf-check`), so no tool here reads the power intent. The isolation
  simulation and the LVS of each level judge the clamps and the supply of
  each cell.
- bzf*:antenna, a 'tool:' row: sign-off's antenna check does not see a gate
  whose driver joins only through a higher metal, and signoff 1.6d, the
  version installed here, still passes release 1.1's partition, which the
  strict probe puts at 243.6. The probe (`make pri-probe`,
  scripts/antenna_strict.sh) stands in for it. It runs the kit's antenna
  deck with a diode or driver counted only on the layers that already reach
  it, and fails at a cumulative ratio of 200.

Not checked: the kit's density rules, dynamic IR drop, and chip-level
timing with the chip's clock tree (doc/integration.rst, section Not
checked).

Six mutants survive: the lane clock gates held open (partition 6 and 93,
top 109), the clamps never raised (top 93, which only the netlist isolation
simulation shows), and two registers that processing always loads before
use (top 95 and 104). runs/20_mutant_tests.rst gives the reasons; release
1.3's RTL change moved lane 1's `result_has_mismatched` from number 96 to 95
in the top's draw.

Known weaknesses: eight gates of the partition read between 190 and 200 in
the strict probe, the highest at 199.6. One of them, lane 4's sample
buffer `A_ADDR[0]` at 198.3, has the cause that the antenna ECO mends for
its neighbour `A_ADDR[1]`, and is left as routed
(runs/28_release_1_2_antenna.rst). The probe's per-layer figures rest on a
copy of the kit's deck changed at run time. The port delays count from the
mean clock arrival at the registers, which the partition's registers raise
in flat timing. Flat timing therefore puts every core-clock input path
about 56 ps under the top's own sign-off, and the worst such path, from
`rng_in_valid` to the predicted address, has +0.36 ns flat. In the first ECO
the detailed router also rerouted neighbours of the touched nets, which
sign-off counts in `nets_rerouted`. Nine antenna diodes sit on one
rerouted net of lane 3, which the flow's report counts as fanout and
sign-off does not. The 0.40% drop goal on the partition's rails is held by
`make antenna-ir LEVEL=bzf_sw`, since sign-off's own limit is the specification's. The
tap currents on the IR maps count current that passes through a tap's box
as well as current into it. scripts/signoff_pri.sh repeats the shape of
release 1.3's scripts/signoff_arming.sh, and the check rules of eco/pri.mk
repeat those of eco/antenna.mk, which stay as they were.
