Closure of slew, capacitance, the grid and the top's DRC
========================================================

Runs 27 to 31 rebuild the partition from its pins and the top from its
floorplan with the fixes below. Each follows from a finding of runs 24 and
25 (Second pass of both levels).

Wire estimate
-------------

The pins over the slew and capacitance limits in run 24 drove long nets
between the channels, and global route's estimate, on which the last repair
before routing runs, put them under the limits. The platform's wire values
were fitted on other designs. ``make rc-fit`` (``scripts/rc_fit.py``) fits
each routing layer's resistance and capacitance by least squares to run 24's
extraction of its own routed nets: 9,263 signal nets of 50 um and more, with
their length on each layer read from the routed DEF.

.. code-block:: text

   rc_fit: 9263 nets, routed/Steiner 1.090
   rc_fit: Metal2  0.1452 fF/um 0.4395 ohm/um, 307 mm routed
   rc_fit: Metal3  0.1549 fF/um 0.4470 ohm/um, 712 mm routed
   rc_fit: Metal4  0.1651 fF/um 0.4383 ohm/um, 329 mm routed
   rc_fit: Metal5  0.1758 fF/um 0.4414 ohm/um, 543 mm routed

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform (fF/um, ohm/um)
     - Fitted (fF/um, ohm/um)
   * - Metal2
     - 0.169, 2.54
     - 0.145, 0.44
   * - Metal3
     - 0.183, 1.54
     - 0.155, 0.45
   * - Metal4
     - 0.166, 0.63
     - 0.165, 0.44
   * - Metal5
     - 0.086, 0.68
     - 0.176, 0.44

The platform's Metal5 had half its extracted capacitance, and Metal2 to
Metal5 had 1.4 to 5.8 times their resistance. The via resistance is now the
technology LEF's 20 ohm, which sign-off's extraction also takes, in place of
the platform's 2 ohm. The fit (``flow/rc.tcl``, generated) serves every
stage. Clock nets keep the platform's values, with which the tree was built.

The longest nets, extracted against global route's estimate with the
platform's values and against the fit applied to their routed lengths:

.. code-block:: text

   net                                          um extracted     grt     fit   (pF)
   cfg_addr_q[0]                              2340    0.3060  0.3299  0.3906
   net20426                                   2167    0.3157  0.2919  0.3617
   net20168                                   1991    0.3220  0.2777  0.3343
   cfg_addr_q[6]                              1783    0.3242  0.2307  0.3021
   g_lane[2].u_lane.result_m_q[15]            1712    0.3226  0.2619  0.2739

Of the nets that global route's estimate puts over 0.1 pF, the extracted
capacitance was up to 2.30 times the estimate with the platform's values
(median 1.15, 90th percentile 1.62) and up to 1.46 times with the fit
(median 1.01, 90th percentile 1.26, 99th 1.40). Design-rule repair at global
route now keeps 30% below both limits (``DRV_MARGIN``). The placement
estimate, a Steiner tree, cannot see the detour of a net through the
passages between the channels (``g_lane[3].u_lane.result_s_q[15]``: 496 um
of Steiner length, 1,776 um routed), so the margin is applied where the
routes are known. The 40-minute stall of the first attempt does not recur:

.. code-block:: text

   run 24  [INFO RSZ-0034] Found 2 slew violations.    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   run 27  [INFO RSZ-0034] Found 179 slew violations.  [INFO RSZ-0036] Found 42 capacitance violations.
           [INFO RSZ-0038] Inserted 181 buffers in 180 nets.

Last pins in the ECO
--------------------

Run 27's sign-off left four memory input pins over their 0.595 ns limit
(worst ``g_lane[3].u_lane.u_coef.u_macro/A_DIN[44]`` 0.675 ns), one flop
output at 319 fF, and one register clock pin at 190.9 ps against 150 ps at
the typical corner (``g_lane[3].u_lane.rst_n``, hung on a trunk net). The
ECO's ``repair_design`` had seen them but judged its buffers by a wire-load
model (``EST-0027``) and put them beside the drivers, where they changed
nothing. The ECO now gives each such pin a buffer of its own, made inside the
incremental global route so that its net gets a guide: at the pin for a load
pin or a register clock pin (over 0.20 ns at the slow corner, which read
1.385 times the typical slew at that pin), beside the driver for the loads
beyond 100 um of a driver. In run 29 that mended those pins, and routing
every net again moved others just over:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 3 pins over; worst g_lane[1].u_lane.u_samp.u_macro/A_DIN[18] 0.6023 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place20721/X 302 fF (at most 300)

Run 31's ECO takes every pin within 5% of its limit on the flow's slow
extraction (``ECO_MARGIN``), which is itself 11% above the nominal one that
sign-off reads.

Grid via stacks beside pins
---------------------------

Runs 24 and 25 took out the 40 grid vias beside the partition's north pins,
which left the north boundary rail fed from fewer straps. The partition's
pins now stand off the columns of the TopMetal1 straps, with 1 um
clearance, three Metal2 tracks apart and without bus order inside each
group, and the grid stage fails on any grid via within 0.5 um of a signal
pin instead of removing it. On run 24's pins it fails:

.. code-block:: text

   Error: pdn.tcl, 57 pdn: 40 grid vias beside signal pins: {VSS via at 1578.40 1511.37} ...

and on run 27's it passes (``pdn: no grid via beside 168 signal pin shapes``).
The project's own IR now runs at 1.25 times the workload's sustained power,
with its activity (Static IR record in the README). On run 26's database,
with the vias removed, the partition's VSS dropped 0.714% at that condition
(limit 0.625%); on run 27's, with every stack, 0.201%.

The top's DRC
-------------

The 4,472 metal1_pin_Offgrid markers that the stand-in counted outside the
memories on run 25's GDS are inside them. A hierarchical run reports a marker
in the cell where it finds it: these are in cell ``bzf_sw``, in the
partition's frame, on the kit's pin shapes of ``RM_IHPSG13_1P_BLDRV`` inside
the 512x64 banks (a box from x = 1 nm). The stand-in compared them with the
memories' boxes in the top's frame. With each cell's own boxes:

.. code-block:: text

   drc_main: 12 memories in bzf
   drc_main: metal1_pin_Offgrid       0 outside the memories,    5376 inside
   drc_main: PASS, 0 markers outside the memories

It still fails on its ``--broken`` layout (``M2.b 1 outside the
memories``). The partition's own sign-off DRC takes the kit's memories as
black boxes, which is why it found none.

Sign-off's own DRC was run once more on run 25's top GDS, alone at the start
of the session with ``patience = 6`` and two cores (``signoff run
signoff/bzf.toml --only drc -j 2``). Sign-off counts 3,297 instances at the
top and so runs the extra rules:

.. list-table::
   :header-rows: 1

   * - Deck
     - Time
     - Peak memory
     - Result
   * - wells (nwell, nbulay)
     - 2,503 s
     - 2.1 GB
     - passed
   * - front end, tiled
     - 4,357 s
     - 9 GB
     - passed
   * - back end (main), tiled
     - 4,117 s
     - 5.3 GB
     - passed
   * - extra rules (sg13g2_maximal.drc, flat, one thread)
     - killed after 7,600 s
     - 31.4 GB
     - no output

.. code-block:: text

   Out of memory: Killed process 18246 (klayout.bin) total-vm:36217120kB, anon-rss:31398752kB ... oom_score_adj:500
   OPEN  drc          2 of 3 items passed, 11265 s
           error run: klayout exited with -9: no output

The extra deck grew past the 47 GB machine's room while the partition's
sign-off ran beside it. The kit's main rules pass on the top in sign-off's
own run. The 'tool:' row stays with this evidence.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Slew pins over
     - Capacitance pins over
     - Clocks
     - Setup (ns)
     - Hold (ns)
   * - 24
     - bzf_sw
     - 11 (3.394 ns)
     - 5 (348 fF)
     - pass
     - +0.319
     - +0.032
   * - 27
     - bzf_sw
     - 4 (0.675 ns, memory pins)
     - 1 (319 fF)
     - 1 pin at 190.9 ps typical
     - +0.379
     - +0.031
   * - 29
     - bzf_sw
     - 3 (0.602 ns, memory pins)
     - 2 (302 fF)
     - pass
     - +0.471
     - +0.028
   * - 31
     - bzf_sw
     - 1 (0.602 ns, memory pin)
     - 0
     - pass
     - +0.422
     - +0.033
   * - 25
     - bzf
     - 0
     - 10 (372 fF)
     - pass
     - +0.246
     - +0.063
   * - 28
     - bzf
     - 0
     - 0
     - pass
     - +0.236
     - +0.078
   * - 32
     - bzf
     - 0
     - 1 (315.6 fF)
     - pass
     - +0.256
     - +0.079

Runs 28 and 32 pass LVS at the top; levels waits on the partition. Run
31's ECO buffered 18 load pins and 3 drivers, and the one pin left,
``g_lane[1].u_lane.u_samp.u_macro/A_DIN[18]``, is the same as in run 29 at
the same slew: on the routed database's extraction it stood under 95% of its
limit, and the ECO's own routing of every net took its 1,230 um write-bus
net over. The top's run 32 ECO put one buffer beside a driver, and
``place1387/X`` was 315.6 fF after it; that net was not read further in this
session. Three fixes of this class are now in (the fitted estimate with its
margin at global route, the ECO's buffers, and their margin). The next is a
check after the ECO's own routing, on a second extraction, in a stage of its
own.

Sign-off's power, and the project's IR, now take the window of sustained
processing (``steady_from_ns`` to ``steady_to_ns``): the partition draws
27.6 mW there (run 31), against 12.8 mW over the whole run, half of which
loads coefficients. At 1.25 times that power, with the workload's activity
from a gate-level run on each final netlist:

.. list-table::
   :header-rows: 1

   * - Level, rail
     - Drop at 1.25 x power
     - Limit
   * - bzf_sw VDD_SW
     - 0.191%
     - 0.625%
   * - bzf_sw VSS
     - 0.227%
     - 0.625%
   * - bzf VDD
     - 1.198%
     - 1.375%
   * - bzf VDD_SW
     - 0.024%
     - 1.375%
   * - bzf VSS
     - 0.472%
     - 1.375%

The tap currents on the maps count current that passes through a tap's box
as well as current into it, so at the top the VDD and VSS taps read more
than the rail draws; the drops are not affected.

Flat timing of both final netlists (partition on sign-off's extraction of
run 31, top on the flow's, so an estimate) meets every mode and corner:
setup +0.158 ns, hold +0.014 ns. The scan shift, four-state and isolation
simulations pass on runs 31 and 32.

Not run in this session: sign-off's DRC on run 32's top GDS (a 'tool:'
row) and the stand-in to its end on that GDS, ``make views`` and ``make
upf-check`` on the final databases of runs 31 and 32 (both were run on
copies of runs 25 and 26), and the placed-design check on the final
databases.
