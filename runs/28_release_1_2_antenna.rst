Release 1.2 antenna ECO
=======================

The strict antenna probe of :doc:`27_antenna_probe` found two memory input
pins of release 1.1's partition over the kit's cumulative ratio of 200
(Ant.b). Each net reaches its driver only through Metal5, so while Metal4 is
etched the gate sees 185 um (lane 4's sample buffer ``A_ADDR[1]``) and 147
um (the weight table's ``A_DIN[15]``) of Metal4 with no discharge path.
Release 1.2 fixes both by a metal-only ECO on release 1.1's routed
partition. No cell is added, removed, moved or resized, and no other net is
touched. Release 1.0's and release 1.1's RTL, constraints, stage and ECO
scripts and configurations are unchanged, and ``make layout`` and ``make
eco-layout`` still rebuild their databases.

Jumpers
-------

A jumper breaks the long Metal4 run a few tracks from the pin and joins the
two pieces with a short Metal5 bridge, a Via4 at each end. Up to Metal4 the
gate then sees only the short stub at the pin, and at Metal5 the whole net,
the driver included, is joined. The bridge lies along the Metal4 run, so on
Metal5 it runs against the preferred direction for 0.84 um (two tracks),
which leaves 0.55 um between the two Metal4 ends against a spacing of 0.21
um and keeps both pieces over Metal4's minimum area.

The detailed router was not used. It does not know the rule, so it gives no
reason to route these nets differently, and on a routed database it also
rips up and reroutes neighbours and clock trunks (310 nets for release
1.1's 38 touched ones). The change is a geometric edit instead, made by two
scripts that ``make antenna-layout`` runs on ``build/eco/bzf_sw``:

* ``eco/antenna_jumpers.py`` reads each listed pin's net from release 1.1's
  DEF. The net's shapes on Metal1 to Metal4 that reach the memory without a
  Via4 are the pin's side. Its longest Metal4 run is split, and the bridge
  goes on the first Metal5 tracks from the pin end whose surroundings, 0.30
  um around the bridge, hold no Metal5, Via4 or TopVia1 shape in release
  1.1's GDS (the widest Metal5 spacing is 0.24 um). It writes each net's
  routing back in DEF terms.
* ``eco/antenna.tcl`` replaces the two nets' wires in release 1.1's
  database with OpenROAD's wire encoder, element by element as the DEF
  reader builds them, reads each wire back and stops unless it holds
  exactly the elements asked for. Release 1.1's ``eco/final.tcl`` then
  writes the final database, netlists and parasitics, extracted and scaled
  as release 1.1 extracts.

.. code-block:: text

   pin                                        net       metal4_run_um  pin_side_metal4_um  jumper_from           jumper_to
   g_lane[4].u_lane.u_samp.u_macro/A_ADDR[1]  net20091  184.80         2.94                (2094.720, 224.700)   (2094.720, 225.540)
   u_weight.u_macro/A_DIN[15]                 net21132  146.58         0.84                (1344.000, 1364.580)  (1344.000, 1363.740)

At lane 4 the Metal5 track 2.1 um above the pin carries ``net20088``
(``A_ADDR[2]``), so the first free position is 2.94 um from the pin end.
``doc/images/antenna_net20091_route.png`` and
``doc/images/antenna_net21132_route.png`` show each whole net (Metal2
blue, Metal3 green, Metal4 orange, Metal5 purple, vias black, wires drawn 3
um wide), and ``doc/images/antenna_net20091_jumper.png`` and
``doc/images/antenna_net21132_jumper.png`` a 5 um window at the jumper,
release 1.1 on the left and release 1.2 on the right, other nets' shapes
faint.

Routing of the two nets
-----------------------

.. list-table:: Wire length per layer (um) and vias, from the final DEF of each release
   :header-rows: 1

   * - Net
     - Release
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Via4
   * - net20091
     - 1.1
     - 2.10
     - 0.10
     - 298.20
     - 841.92
     - 4
   * - net20091
     - 1.2
     - 2.10
     - 0.10
     - 297.36
     - 842.76
     - 6
   * - net21132
     - 1.1
     - 27.93
     - 19.20
     - 147.84
     - 540.00
     - 4
   * - net21132
     - 1.2
     - 27.93
     - 19.20
     - 147.00
     - 540.84
     - 6

The final DEF of release 1.2 differs from release 1.1's in ten lines, the
two nets' Metal4 runs, each replaced by two runs, a Metal5 bridge and two
Via4. An XOR of the two partition GDS files, layer by layer over all 36
layers that they hold, finds differences on three only:

.. code-block:: text

   50/0 Metal4 xor_polygons 10 area_um2 0.2316
   66/0 Via4 xor_polygons 4 area_um2 0.1444
   67/0 Metal5 xor_polygons 6 area_um2 0.4520

Metal4 loses the 0.55 um gap of each run and gains the Via4 landings, which
are 5 nm wider than the wire; Via4 gains four cuts and Metal5 the two
bridges with their landings. Metal1 to Via3, TopVia1, TopMetal1, TopVia2
and TopMetal2 keep every shape, as do the base layers.

Antenna ratios
--------------

The probe's lines before (release 1.1's top GDS, run 49) and after
(release 1.2's partition GDS, reporting from a ratio of 40 with
``scripts/antenna_strict.sh GDS bzf_sw OUT 40``). Each memory input is a
gate of two fingers, so each appears twice; one line a layer is shown.

.. code-block:: text

   release 1.1
   antenna_strict: Ant.b_Metal4 at (2092.11,178.295) ratio 243.6 (M1 0.9 M2 57.7 M3 0.7 M4 184.3) over the limit
   antenna_strict: Ant.b_Metal4 at (1325.655,1398.51) ratio 204.4 (M1 0.9 M2 37.1 M3 19.4 M4 147.0) over the limit
   release 1.2
   antenna_strict: Ant.b_Metal2 at (2092.11,178.295) ratio 58.6 (M1 0.9 M2 57.7 M3 0.7 M4 3.2)
   antenna_strict: Ant.b_Metal3 at (2092.11,178.295) ratio 59.3 (M1 0.9 M2 57.7 M3 0.7 M4 3.2)
   antenna_strict: Ant.b_Metal4 at (2092.11,178.295) ratio 62.5 (M1 0.9 M2 57.7 M3 0.7 M4 3.2)
   antenna_strict: Ant.b_TopMetal2 at (2092.11,178.295) ratio 62.5 (M1 0.9 M2 57.7 M3 0.7 M4 3.2)
   antenna_strict: Ant.b_Metal3 at (1325.655,1398.51) ratio 57.5 (M1 0.9 M2 37.1 M3 19.4 M4 1.9)
   antenna_strict: Ant.b_Metal4 at (1325.655,1398.51) ratio 59.3 (M1 0.9 M2 37.1 M3 19.4 M4 1.9)
   antenna_strict: Ant.b_TopMetal2 at (1325.655,1398.51) ratio 59.3 (M1 0.9 M2 37.1 M3 19.4 M4 1.9)
   antenna_strict: 14480 markers, 0 at or over the limit, worst ratio 199.6 against 200

.. list-table:: Cumulative ratio of each pin after each layer (Ant.b)
   :header-rows: 1

   * - Pin
     - Release
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5 to TopMetal2
   * - lane 4 sample buffer ``A_ADDR[1]``
     - 1.1
     - 0.9
     - 58.6
     - 59.3
     - 243.6
     - 243.6
   * - lane 4 sample buffer ``A_ADDR[1]``
     - 1.2
     - 0.9
     - 58.6
     - 59.3
     - 62.5
     - 62.5
   * - weight table ``A_DIN[15]``
     - 1.1
     - 0.9
     - 38.0
     - 57.5
     - 204.4
     - 204.4
   * - weight table ``A_DIN[15]``
     - 1.2
     - 0.9
     - 38.0
     - 57.5
     - 59.3
     - 59.3

From Metal5 on the driver is joined, so the cumulative ratio stops
growing. Both pins are now under the issue's goal of 150 on every layer.
Most of what is left is the memory's own Metal2 inside its layout (57.7 and
37.1), which the ECO cannot change.

Nothing in the partition is at or over 200 any more. Eight gates read
between 190 and 200, as they did in release 1.1, since the flow's antenna
repair aims at the kit's limit: the highest is a standard-cell input at
(980.4, 1244.5) at 199.6 after Metal3 (M3 189.3). One of them has the cause
that the ECO mends, lane 4's sample buffer ``A_ADDR[0]`` (``net20047``), at
198.3 after Metal4 (M4 149.6), whose driver too joins only through Metal5.
Both pass the kit's limit and are left as routed in releases 1.0 and 1.1.
Adding ``A_ADDR[0]`` to the ECO's pins (``ANTENNA_PINS``) would give it a
jumper the same way.

Timing of the rewired nets
--------------------------

On the ECO's extraction (slow corner setup, fast corner hold), from an
OpenROAD session on each release's final database and parasitics:

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.1
     - Release 1.2
   * - ``channel_addr[10]`` to lane 4 sample buffer ``A_ADDR[1]``, setup
     - +6.594 ns
     - +6.593 ns
   * - same, hold
     - +0.332 ns
     - +0.333 ns
   * - ``cfg_data_q[15]`` to weight table ``A_DIN[15]``, setup
     - +6.611 ns
     - +6.612 ns
   * - same, hold
     - +0.416 ns
     - +0.415 ns
   * - ``net20091`` wire capacitance (slow)
     - 0.136 pF
     - 0.136 pF
   * - ``net21132`` wire capacitance (slow)
     - 0.114 pF
     - 0.113 pF

The partition's worst setup and hold are release 1.1's, +0.353 and +0.091
ns, on the flow's report and in sign-off.

Checks of the scripts
---------------------

Each of the ECO's own checks was seen to fail on a bad input.
``antenna_jumpers.py`` stops with ``no free Metal5 within 2.0 um of the pin
end of net20091`` when the reach is cut to 2 um, with ``no Metal5, Via4 or
TopVia1 shape read`` on a copy of the GDS without those layers, and with
``no net on u_weight.u_macro/A_DIN[99]`` for a pin that does not exist.
``antenna.tcl`` stops with ``net20091 was not encoded as written`` on a
copy that drops the extension of the pin's Metal2 point. The probe's
report reader fails on release 1.1's report (16 markers at or over the
limit) and passes on release 1.2's.

Sign-off
--------

Run 50 is the ECO in the working build, on release 1.1's databases of run
48, and sign-off of the partition on ``signoff/bzf_sw_antenna.toml``. Its
first sign-off run failed on ``record`` alone, because runs/signoff.csv had
no figures for the new configuration; the second, with ``--record``, wrote
them. Run 51 is the top on ``signoff/bzf_antenna.toml`` with the new
partition merged into its GDS and timed by the new views, also with
``--record``.

.. code-block:: text

   SIGNOFF FAIL bzf_sw_antenna (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   SIGNOFF PASS bzf_sw_antenna: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS bzf_antenna: 31 passed; not applicable: rebuilt, faults, record

Sign-off's [frozen] figures for the partition are no cell added, removed,
resized or moved and two nets rerouted, and every held layer (Metal1 to
Via3, TopVia1 to TopMetal2), the base layers, netlist, clock tree, pins and
outline report no change. Setup and hold are +0.353 and +0.091 ns in the
partition and +0.270 and +0.073 ns at the top, as in release 1.1, and no
slew, capacitance, fanout, DRC, LVS or antenna item is reported at either
level. On run 50's and 51's databases the project's checks gave release
1.1's figures: the top's files equal release 1.0's, the placed-design
check (utilization 53.86%), all eight chains shift with no mismatch, the
four-state reset in both phases and power states, the isolation simulation
(80,884 beats compared, 158 blended, no always-on flop unknown), the drop
at 1.25 times the workload (partition VDD_SW 0.179%, VSS 0.247%; top VDD
1.070%, VDD_SW 0.024%, VSS 0.421%) and flat timing (+0.212 ns setup, +0.073
ns hold). The strict probe on run 51's top GDS reported no marker.

Review
------

A reviewer who had no part in the ECO read the requirements, the plan and
the ECO's files, and worked cases on copies of run 50's files and clips of
its GDS. The findings are A1 to A6 in doc/design_review.rst. The one of
high severity was in the probe: with relative paths KLayout wrote no
report and exited 0, so a clean build failed and an old report could pass
a failing layout. All six are fixed in the release commit. The reviewer's
own DRC of 30 um clips around each jumper, with the kit's main deck, gave
the same markers before and after, all at the clips' edges, and the strict
probe on clips that hold each whole net gave the same ratios as above.

Release run
-----------

Runs 52 and 53 are ``make signoff`` started once in a fresh clone of
commit 7b666b3 with build/ empty, and not resumed. It rebuilt release 1.0's
databases, applied release 1.1's ECO and then this one, and took 137
minutes at eight threads:

.. code-block:: text

   SIGNOFF PASS bzf_sw_antenna: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS bzf_antenna: 31 passed; not applicable: lock, rebuilt, faults
   antenna_strict: 0 markers, 0 at or over the limit, worst ratio 0.0 against 200
   flat: PASS
   failed: upf-check
   14 passed, 1 failed

The clone stands outside the project's usual place, where sign-off finds
no locked files to compare, so ``lock`` is not applicable there; runs 50
and 51 in the working tree passed it. Every figure recorded from runs 50
and 51 was compared and held (``record``). Release 1.0's and release 1.1's
partition netlists equal those of run 48 byte for byte, and the jumpers
and the final DEF equal run 50's. The figures are run 50's and 51's: setup
+0.353 and hold +0.091 ns in the partition, +0.270 and +0.073 ns at the
top, flat +0.212 and +0.073 ns, [frozen] no cell changed and two nets
rerouted, drop at 1.25 times the workload 0.179% (VDD_SW) and 0.247% (VSS)
in the partition and 1.070% (VDD) at the top, top utilization 53.86%. All
eight chains shifted 1,276 cycles with no mismatch, and the isolation
simulation compared 80,884 beats with no always-on flop unknown.
``make signoff`` exits 1 because upf-check fails, which stays open in
signoff/pending, as in releases 1.0 and 1.1.

Open
----

* upf-check: no tool here reads the UPF (signoff/pending).
* ``bzf*:antenna``, a 'tool:' row: sign-off's antenna check does not see a
  gate whose driver joins only through a higher metal; the strict probe
  stands in and passes. Sign-off notes that nothing fails under the row,
  which is the tool's limit and not a mended fault.
* Eight partition gates at 190 to 200 in the strict probe, one of them
  (``A_ADDR[0]``, 198.3) with the same cause as the pins mended here.
* The probe rests on a copy of the kit's deck changed at run time, and
  takes 16 to 25 minutes on one thread.
