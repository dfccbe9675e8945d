# Quadrille-BZF

Quadrille-BZF is the blind-zone filler of a coastal surveillance radar. While
the 10 us long pulse is on air, the echoes of range gates 0 to 119 return
before the pulse compressor can form them. The block computes those gates from
a short pulse on a second frequency and from the received part of the long
pulse, and blends them into the range stream between the compressor and the
detector with a fixed latency of six core cycles. It is implemented in IHP
SG13G2 at 115 MHz, with five multiply-accumulate lanes and 12 SRAMs in a
switched partition on VDD_SW and an always-on top level on VDD.

![Routed partition bzf_sw](doc/images/bzf_sw_routed.png)

Release 1.0 is commit ca01183. One `make signoff` from a clean checkout
of it, with build/ empty, gives SIGNOFF PASS for the partition and the top
in every mode (runs 39 and 40 in runs/runs.rst), and the project's own
checks pass. One project check stays open: no tool here reads the UPF
(signoff/pending).

RTL freeze: commit 5dfc38a is the RTL of these layouts, and no RTL change
has been made since. A later RTL change needs a reason from a report, a
review or a failing test.

## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| pri_cycles, five lanes | at most 2,300 | 2,005 | bench run workload, `signoff --only bench` |
| range-stream latency | 6 core cycles, every gate and power state | 6 | bench run latency |
| cells | about 31,000 (estimate) | 40,599 logic cells from synthesis (38,744 partition, 1,855 top), with scan, tree, repair, ties, diodes and port buffers added in layout | runs/01_first_synthesis.rst |
| standard-cell and macro area | | cells 0.754 mm2 (partition 0.688, top 0.066), memories 1.628 mm2 | sign-off, runs 39 and 40 |
| utilization | 54% | 53.8% | flow/check_placed.tcl on the final database, run 40 |
| outline | 3:2, die at most 4,540,000 um2 | die 2,608.20 x 1,738.80 um (4,535,138 um2, ratio 1.5000), core 2,579.04 x 1,716.12 um; partition 2,420.64 x 1,512.00 um | sign-off goals, run 40 |
| timing, every mode and corner | met | partition (sign-off, run 39): setup +0.052 ns, hold +0.021 ns; top (sign-off, run 40, partition by its views): setup +0.270 ns, hold +0.073 ns; flat, both levels' netlists on sign-off's extraction: setup +0.052 ns, hold +0.021 ns | signoff; make flat |
| coverage | 90% of lines and branches | top 97.8% lines, 96.5% branches; partition 93.1% lines, 95.1% branches | `signoff --only coverage`, runs 39 and 40 |
| mutants | 26 of 30, 14 of 20 in control | top 30 of 30, 16 of 20 control; partition 29 of 30, 19 of 20 control with the partition's own bench (28 and 17 with the top's bench alone, which binds at a release) | `signoff --only mutants`, runs/20_mutant_tests.rst |
| static IR drop | 2% per rail at 1.25 times the full-rate workload's power: 1.1% top and 0.5% partition at the workload's own power | at 1.25 times the sustained workload (partition 34.9 mW, whole block 42.3 mW, typical corner): partition VDD_SW 0.524%, VSS 0.247% (limit 0.625%); top VDD 1.070%, VDD_SW 0.024%, VSS 0.421% (limit 1.375%); sign-off's IR passes at both levels at the workload's own power | make ir, make ir-maps (runs 39 and 40); signoff ir |
| scan chains | eight, by location, balanced | 621 to 622 flops in chains 0 to 5, 471 and 111 in chains 6 and 7; all eight shift through the final netlists | make scan-shift, runs 39 and 40 |
| isolation | no output or always-on flop unknown, first PRI after reload matches the model | passes on the final netlists, two off periods, 80,884 beats compared | make sim-isolation, runs 39 and 40 |
| sign-off, three top modes and two partition modes | SIGNOFF PASS | SIGNOFF PASS at both levels in one run (runs 39 and 40) | runs/25_release_1_0.rst |

Placement and flow figures rest on the flow's own extraction, scaled by 11%
for the slow and fast corners; sign-off extracts afresh. The IR figures use
the typical corner, the workload's own activity from a gate-level run of the
bench on each final netlist, and each instance's power scaled by 1.25. The
maps in doc/images state that condition. The sign-off figures are on record in
runs/signoff.csv, and runs 37 to 40 match them. Sign-off reads the kit's cell
library of revision 0.1.4, which the flow implements with
(runs/24_cell_library.rst).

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
| signoff/ | sign-off configuration of each level, locked limits and open items |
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
| `make signoff` | `make layout`, then the sign-off command on both levels and the project's own checks (scripts/signoff.sh) |
| `make scan-shift`, `make sim-fourstate`, `make sim-isolation` | the netlist simulations: every chain shifted, four-state reset, the partition switched off and on with its state unknown |
| `make flat` | timing of both final netlists and parasitics in one sta session per mode and corner |
| `make ir LEVEL=...`, `make ir-maps` | static drop of each rail at 1.25 times the sustained workload's power, with its activity from a gate-level run of the bench, and the maps of each rail |
| `make views` | hand-off views of each level in build/LEVEL/views: GDS, LEF, netlists, Liberty and SPEF of each corner, a standalone SDC of every mode and corner, and a README.rst that marks the slow and fast SPEF, and the views made from them, as estimates |
| `make upf-check` | power/bzf.upf read by OpenROAD's UPF commands, statement by statement |
| `make rc-fit` | the flow's wire estimate fitted to a routed level's extraction (writes flow/rc.tcl) |
| `python3 model/gen_vectors.py --out tests/cases` | regenerates the vectors |
| `signoff run signoff/bzf_sw.toml`, then `signoff run signoff/bzf.toml` | the whole sign-off of the partition, then of the top |

## Status

Release 1.0 is commit ca01183, signed off by `make signoff` from a clean
checkout with build/ empty (runs 39 and 40, runs/25_release_1_0.rst). The
run took 105 minutes at eight threads. The same run on commit bbcff6b
(runs 37 and 38) gave the same netlists and figures. The partition's
sign-off gives SIGNOFF PASS in func and shift, and the top's in func_on,
func_off and shift, each at the slow, typical and fast corners, DRC and LVS included.
The project's own checks pass: the scan shift simulation through all eight
chains, the four-state reset simulation, the isolation simulation (two off
periods, 80,884 beats compared, no always-on flop unknown), flat timing of
both levels in every mode and corner, the IR at the specification's
condition on every rail of both levels, the taps held to sign-off's power
sources, the placed-design check (utilization, outline, macros, pin sides,
chains, mean hop) on both final databases, and `make views`. Each check was
seen to fail once on a bad input (runs/ and the scripts' options).

Open, in signoff/pending:

- upf-check: OpenROAD's UPF reader refuses power/bzf.upf (`make
  upf-check`), so no tool here reads the power intent. The isolation
  simulation and the LVS of each level judge the clamps and the supply of
  each cell.

Not checked: the kit's density rules, dynamic IR drop, and chip-level
timing with the chip's clock tree (doc/integration.rst, section Not
checked). In runs 37 and 38, flat timing ran before the top's
sign-off and so read the flow's extraction of the top. From commit ca01183
`make signoff` runs it last, and in runs 39 and 40 it read sign-off's
extraction of both levels, with the same worst figures.

Six mutants survive: the lane clock gates held open (partition 6 and 93,
top 109), the clamps never raised (top 93, which only the netlist isolation
simulation shows), and two registers that processing always loads before
use (top 96 and 104). runs/20_mutant_tests.rst gives the reasons.

Known weaknesses: the partition's worst setup path has 0.052 ns of margin.
It ends on an o21ai_1 that drives 0.124 pF with a 1.88 ns slew, so the
flop's setup time is 0.66 ns. The partition's VDD_SW drop of 0.524% comes
from three clock buffers placed together at a row end beside a memory,
where the rest of the rail stays under 2 mV. The tap currents on the IR
maps count current that passes through a tap's box as well as current into
it.
