Release 1.3: range-stream arming and the routing-layer test
===========================================================

Release 1.3 mends two faults of the top level. The range stream could blend
a line with results that a line two cycles earlier had already consumed,
and the placed-design check's routing-layer test read only special wires,
so it counted nothing on any routed database. The RTL change is laid out by
a new run of the top's flow, and the partition is release 1.2's, rebuilt
unchanged from the same scripts.

Results used by a second line
-----------------------------

The stream arms a first beat for blending one edge ahead, from
results-ready:

.. code-block:: systemverilog

   assign armed_next = ready && run && coef_valid && !window_done && !blending_next;

A first beat that starts a blended line consumes the results, and
``bzf_proc`` clears results-ready one edge after that beat's capture. On
the edge that captures a second first beat right behind it, which does not
blend, ``blending_next`` is 0 and results-ready is still 1, so the stream
armed again and a third first beat one cycle later was blended with the
same results. The consuming beat's ``consume`` now also disarms:

.. code-block:: systemverilog

   assign armed_next = ready && run && coef_valid && !window_done && !blending_next && !consume;

``consume`` comes from the input registers (``in_valid_q``, ``in_first_q``,
``in_use_q``), so the added term is early and the path from the range
stream's input ports to ``armed_q`` gains one gate input at most.

The other readers of results-ready were read for the same pattern. The
overrun term ``window_done && ready_q`` of ``bzf_proc`` can see a consume
still pending, but a consuming beat always has ``blending_q`` set, so
``line_overrun`` sets ``OVERRUN`` in the same cycle and the outcome is the
same. ``READY`` in ``STATUS`` can read 1 for one core cycle after the edge
that captures the consuming beat, which is a bus read against a beat in
the same cycle and is left as it is. Nothing else in the RTL changed.

The locked testbench's new run ``once`` drives one-beat lines with PRI
numbers 1, 0, 1 and 1, 1, 1, the third first beat two cycles after the
consuming one. ``signoff --only bench`` on the RTL:

.. code-block:: text

   before  FAIL  bench  16 of 17 items passed
           fail run/test=once: BENCH FAIL, after: 47480.2 ns cycle 5460 ERROR: line of PRI 1 two cycles after the blended one gate 0: rng_out d1219f1dd, expected d1971e642 (input d1971e642 at cycle 5454)
   after   PASS  bench  17 of 17 items passed

Sign-off's design check allows twelve bench runs, and ``once`` is the
thirteenth. It stays in design.json, so that it runs on the RTL and on both
netlists as the other runs do, and the bar's miss is open in
signoff/pending (``bzf_arming:design:bench/runs``).

Routing-layer test
------------------

``flow/check_placed.tcl`` counted signal wiring above Metal5 by walking
``getSWires`` of each signal net. A routed net's segments and vias are in
its regular wire, which the loop never read, so the test printed ``ok`` on
every final database whatever the routing. It now decodes each signal
net's wire (``dbWireDecoder``) and counts every segment on a layer above
Metal5 and every via that reaches one, with special wires as before, and
the routing-layer setting check is kept.

``scripts/top_metal_net.tcl`` makes the bad input: a copy of a routed
database in which the first routed signal net by name is rewired as one
TopMetal1 segment with the wire encoder. On a copy of the partition's
``route.odb`` from the release run's build (in a scratch folder), the
previous check passed it and the mended one fails it, and the mended check
passes the unchanged ``route.odb``:

.. code-block:: text

   top_metal_net: _001000_ rewired on TopMetal1 from 1141440 981540

   previous check, bad copy
   check: ok   signals routed on Metal2 to Metal5
   check: every floorplan and scan target met

   mended check, bad copy
   check: _001000_ has 1 segments or vias above Metal5
   check: FAIL 1 signal segments and vias above Metal5, on 1 nets
   Error: check_placed.tcl, 256 check: 1 targets missed

   mended check, route.odb as routed
   check: ok   signals of 50946 routed nets on Metal2 to Metal5
   check: every floorplan and scan target met

Layout
------

Run 54 is ``make antenna-layout`` in a fresh clone of commit d35d035 (the
RTL change and the testbench) with build/ empty, at eight threads. It
rebuilt the partition as ``make layout``, release 1.1's ECO and release
1.2's antenna ECO build it, and laid the top out from the mended RTL in
106 minutes. The partition's synthesis reads only its own files, so its
layout does not depend on the change. The antenna ECO placed the same two
jumpers at the same points as release 1.2, and the partition's sign-off
(below) held every recorded figure of release 1.2 within 2%.

Run 55 is the top of the same build. Synthesis gives 1,962 cells (1,848
logic cells, 112 buffers, 2 ties) where release 1.0 had 1,958, and the
layout has 582 scan flops in chains of 471 and 111, as before. The flow's
slack after each stage (slow corner setup, fast corner hold, ns):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
   * - clock tree
     - +0.032
     - +0.047
   * - global route
     - +0.191
     - +0.076
   * - detailed route, extracted
     - +0.227
     - +0.007
   * - after the flow's two ECO rounds
     - +0.226
     - +0.071

Against release 1.0's top (sign-off, runs 40 and 53):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 to 1.2
     - Release 1.3
   * - setup slack (sign-off, slow)
     - +0.270 ns
     - +0.224 ns
   * - hold slack (sign-off, fast)
     - +0.073 ns
     - +0.070 ns
   * - cell area
     - 65,875 um2
     - 66,195 um2
   * - signal wire length
     - 225,536 um
     - 225,720 um
   * - utilization, both levels as if flat
     - 53.86%
     - 53.86%

The worst setup path is the range stream's, from ``rng_in_pri[1]`` to the
predicted address ``u_stream.address_q[2]``, as in release 1.0 (to
``address_q[5]`` there), and the worst hold is the shift mode's
``rst_bus_n`` to ``u_rst_bus.meta_q``. The router reported no violation
after either ECO round of the flow, and the placed-design check passes on
both final databases (utilization 53.86% within release 1.1's band of 53.6
to 54.0%, 51,116 routed nets of the partition and 3,349 of the top on
Metal2 to Metal5).

Sign-off
--------

Sign-off's bar of twelve bench runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 55's configuration, ``signoff/bzf_arming.toml``, is release 1.2's top
configuration without its [frozen] table, since the top is a new layout
and not an ECO, with release 1.1's goals kept. Its design check fails one
item:

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail bench/runs: 13 runs (at most 12)

The locked testbench selects one test a run by ``+test``, and ``once`` is
its thirteenth, so no two runs can share an entry without editing it.
The item is open in signoff/pending, and the top's verdict is therefore
OPEN where it would otherwise be PASS.

Sign-off's antenna check, tried again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 'tool:' row for the antenna check was tried again with signoff 1.6d,
on release 1.1's partition as this build rebuilt it (``build/eco``), which
still holds the two gates that release 1.2 mends:

.. code-block:: text

   signoff run signoff/bzf_sw_eco.toml --only antenna
   PASS  antenna      1 of 1 items passed, 56 s
           note: nothing fails under the pending row bzf*:antenna in signoff 1.6d: remove the row if its fault is mended

   scripts/antenna_strict.sh build/eco/bzf/final.gds
   antenna_strict: Ant.b_TopMetal2 at (2092.11,178.295) ratio 243.6 (M1 0.9 M2 57.7 M3 0.7 M4 184.3) over the limit
   antenna_strict: 16 markers, 16 at or over the limit, worst ratio 243.6 against 200

Sign-off still passes a gate that the strict probe puts at 243.6, so the
row stays and the probe still stands in for it.

Release run
-----------

Runs 56 and 57 are ``make signoff`` in run 54's clone, updated to commit
d790b15 and started once, not resumed. The commits after d35d035 change
checks, scripts, configurations and records, and no input of a layout
stage. Under ``make signoff`` the partition's settings stand in the
environment, so the top's floorplan, pin, macro and grid stages saw other
settings in their stamps and ran again. Their grid database was the same,
so no later stage ran, and the top's final DEF kept its checksum. The run
took 110 minutes:

.. code-block:: text

   SIGNOFF PASS bzf_sw_antenna: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF OPEN bzf_arming (not signed off): 29 passed; open: design; not applicable: lock, frozen, rebuilt, faults
   antenna_strict: 0 markers, 0 at or over the limit, worst ratio 0.0 against 200
   flat: PASS
   failed: upf-check
   13 passed, 1 failed

Both levels' recorded figures held (``record``, 17 and 18 items). The
partition's [frozen] table against release 1.1's partition reports no cell
changed and two nets rerouted, as in release 1.2. The top's gate-level
runs, 26 of them, are the thirteen bench runs on the synthesized and the
final netlist, ``once`` among them. Flat timing, on sign-off's extraction
of both levels:

.. code-block:: text

   mode      corner setup_wns  setup_tns  hold_wns   hold_tns  cross_su  cross_ho  unann  uncon verdict
   func_on   slow      0.167      0.000     0.111      0.000     1.899     0.578      0      0 PASS
   func_on   fast      1.717      0.000     0.091      0.000     3.271     0.183      0      0 PASS
   shift     fast     17.193      0.000     0.070      0.000    17.254     0.183      0      0 PASS

The flat worst setup endpoint is ``u_stream.address_q[2]`` at +0.167 ns,
57 ps under the top's own sign-off, as release 1.2's was 58 ps under its
own. That is below release 1.1's goal of +0.20 ns, which the sign-off of
each level meets, and flat timing is held to the specification's 0. The
stream's ``armed_q``, whose input the RTL change extends, is at +0.23 ns
in flat timing.

.. list-table:: Project checks on the release build
   :header-rows: 1

   * - Check
     - Release 1.2 (run 53)
     - Release 1.3 (run 57)
   * - drop at 1.25 times the workload, top VDD, VDD_SW, VSS
     - 1.070%, 0.024%, 0.421%
     - 0.939%, 0.024%, 0.313%
   * - drop at 1.25 times the workload, partition VDD_SW, VSS
     - 0.179%, 0.247%
     - 0.179%, 0.247%
   * - scan shift
     - 1,276 cycles, no mismatch
     - 1,276 cycles, no mismatch
   * - isolation
     - 80,884 beats, 158 blended
     - 80,884 beats, 158 blended
   * - utilization
     - 53.86%
     - 53.86%

The lock is not applicable in the clone, which stands outside the
project's usual place. In the working tree ``signoff --only lock,design``
on the top's configuration passed the lock. ``make signoff`` exits 1
because upf-check fails, which stays open in signoff/pending as in every
release. The mutant draw of the top moved by one number with the RTL
change: lane 1's ``result_has_mismatched`` without its reset, number 96
before, is now 95, and the top's survivors are the same four mutants.
Not run for this release: the probe's reporting of gates under 200, whose
release 1.2 figures (eight partition gates between 190 and 200) stand for
the same partition.
