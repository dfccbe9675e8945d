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

The design is not signed off. Both levels are routed to GDS (partition run
31, top run 32 in runs/runs.rst, both built from commit cb7b8ad). The
partition's sign-off run fails on one check only: one memory input pin whose
slew is 1.2% over its limit. The top's run, without its DRC, passes every
check but levels, which waits on the partition. The top's sign-off DRC
cannot finish on this machine (a 'tool:' row). The misses stand in
signoff/pending and under Status.

RTL freeze: commit 5dfc38a is the RTL of these layouts, and no RTL change
has been made since. A later RTL change needs a reason from a report, a
review or a failing test.

## Targets and results

| Target | Specification | Result | Source |
|---|---|---|---|
| pri_cycles, five lanes | at most 2,300 | 2,005 | bench run workload, `signoff --only bench` |
| range-stream latency | 6 core cycles, every gate and power state | 6 | bench run latency |
| cells | about 31,000 (estimate) | 40,599 logic cells from synthesis (38,744 partition, 1,855 top), with scan, tree, repair, ties, diodes and port buffers added in layout | runs/01_first_synthesis.rst |
| standard-cell and macro area | | cells 0.756 mm2 (partition 0.689, top 0.067), memories 1.628 mm2 | sign-off, runs 31 and 32 |
| utilization | 54% | 53.8% | flow/check_placed.tcl, run 25; outline unchanged since |
| outline | 3:2, die at most 4,540,000 um2 | die 2,608.20 x 1,738.80 um (4,535,138 um2, ratio 1.5000), core 2,579.04 x 1,716.12 um; partition 2,420.64 x 1,512.00 um | sign-off goals, run 32 |
| timing, every mode and corner | met | partition (sign-off, run 31): setup +0.422 ns, hold +0.033 ns; top (sign-off, run 32, partition by its views): setup +0.256 ns, hold +0.079 ns; flat, both levels' netlists, the partition on sign-off's extraction and the top on the flow's (an estimate): setup +0.158 ns, hold +0.014 ns | signoff; make flat |
| coverage | 90% of lines and branches | 97.8% lines, 96.5% branches | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | top 30 of 30, 16 of 20 control; partition 29 of 30, 19 of 20 control with the partition's own bench (28 and 17 with the top's bench alone, which binds at a release) | `signoff --only mutants`, runs/20_mutant_tests.rst |
| static IR drop | 2% per rail at 1.25 times the full-rate workload's power: 1.1% top and 0.5% partition at the workload's own power | at 1.25 times the sustained workload (partition 35.1 mW, whole block 42.6 mW, typical corner): partition VDD_SW 0.191%, VSS 0.227% (limit 0.625%); top VDD 1.198%, VDD_SW 0.024%, VSS 0.472% (limit 1.375%); sign-off's IR passes at both levels at the workload's own power | make ir, make ir-maps (runs 31 and 32); signoff ir |
| scan chains | eight, by location, balanced | 621 to 622 flops in chains 0 to 5, 471 and 111 in chains 6 and 7; all eight shift through the final netlists | make scan-shift |
| isolation | no output or always-on flop unknown, first PRI after reload matches the model | passes on the final netlists, two off periods | make sim-isolation |
| sign-off, three top modes and two partition modes | SIGNOFF PASS | not signed off: partition OPEN (one pin 1.2% over its slew limit), top FAIL only on a stale pending row, with one pin 5% over 300 fF and levels open; top DRC not finished by sign-off | signoff/pending |

Placement and flow figures rest on the flow's own extraction, scaled by 11%
for the slow and fast corners; sign-off extracts afresh. The IR figures use
the typical corner, the workload's own activity from a gate-level run of the
bench on each final netlist, and each instance's power scaled by 1.25. The
maps in doc/images state that condition. The partition's sign-off run 31 is
on record in runs/signoff.csv; the top's run 32 was made without --record,
and its figures here are from its log.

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
| `make layout` | both levels to GDS: scan, floorplan, grid, placement with chains stitched by location, clock tree, global and detailed routing, ECO, netlists, parasitics of each corner, GDS; the partition's views (LEF, Liberty of each corner, one corner a session) between them |
| `make signoff` | `make layout`, then the sign-off command on both levels and the project's own checks (scripts/signoff.sh) |
| `make scan-shift`, `make sim-fourstate`, `make sim-isolation` | the netlist simulations: every chain shifted, four-state reset, the partition switched off and on with its state unknown |
| `make flat` | timing of both final netlists and parasitics in one sta session per mode and corner |
| `make drc-main LEVEL=bzf` | the kit's main DRC rules on the level's GDS, markers inside the memories aside (stands in for sign-off's DRC at the top) |
| `make ir LEVEL=...`, `make ir-maps` | static drop of each rail at 1.25 times the sustained workload's power, with its activity from a gate-level run of the bench, and the maps of each rail |
| `make views` | hand-off views of each level in build/LEVEL/views: GDS, LEF, netlists, Liberty and SPEF of each corner, a standalone SDC of every mode and corner, and a README.rst that marks the slow and fast SPEF, and the views made from them, as estimates |
| `make upf-check` | power/bzf.upf read by OpenROAD's UPF commands, statement by statement |
| `make rc-fit` | the flow's wire estimate fitted to a routed level's extraction (writes flow/rc.tcl) |
| `python3 model/gen_vectors.py --out tests/cases` | regenerates the vectors |
| `signoff run signoff/bzf_sw.toml`, then `signoff run signoff/bzf.toml` | the whole sign-off of the partition, then of the top |

## Status

Both levels are routed to GDS and have a sign-off run in every mode (func
and shift, func_on, func_off and shift) at the slow, typical and fast
corners: partition run 31 (on record in runs/signoff.csv) and top run 32.
Every miss stands in signoff/pending with its figure and cause:

- partition: `g_lane[1].u_lane.u_samp.u_macro/A_DIN[18]` at 0.6023 ns
  against its 0.5952 ns slew limit. Every other check passes, DRC, LVS,
  IR and clocks among them. Run 24 had 16 pins over slew or capacitance.
- top: `place1387/X` at 315.6 fF against 300 fF, and levels, which waits on
  the partition. LVS passes; the run's one failed line is a pending row
  that the run had already outlived.
- top DRC: sign-off counts the top's own 3,297 instances, under its 10,000
  cell bar, and so runs the kit's extra rules on the whole die. On run 25's
  GDS, with `patience = 6` and the machine otherwise idle, its wells, front
  end and back end decks passed, and the extra deck was killed by the kernel
  at 31.4 GB after two hours (runs/21_closure.rst). This is listed as a fault
  of the command ('tool:' in signoff/pending). `make drc-main LEVEL=bzf`
  (scripts/drc_main.py), which runs the kit's main rules on the top's GDS
  and leaves out markers inside the kit's memories, stands in. It fails on
  its `--broken` layout and passes on run 25's GDS. It was not run to its end
  on run 32's GDS in this session.
- upf-check: OpenROAD's UPF reader refuses power/bzf.upf (`make
  upf-check`); no tool here reads the power intent.

The slew and capacitance misses share one cause. The wire estimate is now
fitted to the extraction (flow/rc.tcl, `make rc-fit`), design-rule repair at
global route keeps 30% below the limits, and the ECO buffers each pin within
5% of a limit on the routed database's extraction. The ECO then routes every
net again, which moves a few nets from under 95% of a limit to just over it.
A check after the ECO's own routing is the next step (runs/21_closure.rst).

The project's own checks on the final layouts pass: the scan shift
simulation through all eight chains, the four-state reset simulation, the
isolation simulation (two off periods, 80,884 beats compared, no always-on
flop unknown), flat timing of both levels in every mode and corner, the IR
at the specification's condition on every rail of both levels, and the taps
held to sign-off's power sources. The placed-design check (utilization,
outline, macros, pin sides, chains, mean hop) passes in CI; it was not run
on the final databases of runs 31 and 32. `make views` was run on copies of
runs 25 and 26's databases, not on runs 31 and 32. Each check was seen to
fail once on a bad input (runs/ and the scripts' options).

The design review of the partition's new pin placement (T1 to T3 in
doc/design_review.rst) found a Metal5 track above the partition's north
edge that lies 0.01 um from a grid via pad, unordered bus pins that lengthen
one net of the range stream, and a pin group with no spare slot. They are
open with their fixes.

Six mutants survive: the lane clock gates held open (partition 6 and 93,
top 109), the clamps never raised (top 93, which only the netlist isolation
simulation shows), and two registers that processing always loads before
use (top 96 and 104). runs/20_mutant_tests.rst gives the reasons.
