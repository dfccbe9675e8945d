Release 1.1 ECO
===============

Release 1.0 signs off with little margin in three places on the partition:
setup +0.052 ns at the slow corner, hold +0.021 ns at the fast corner, and a
VDD_SW drop of 0.524% at 1.25 times the workload's power against 0.625%.
Release 1.1 recovers that margin by an ECO on release 1.0's routed partition.
Release 1.0's RTL, constraints, stage scripts and configurations are
unchanged, and ``make layout`` rebuilds its databases (run 41). The ECO
stages are in eco/ and write build/eco; the top's layout is release 1.0's.

Extraction
----------

Run 41 is release 1.0's partition rebuilt by ``make layout`` in this session
and timed by sign-off (``--only timing``): setup +0.052 ns and hold +0.021
ns, as in run 39. The flow's final report on the same database read +0.087
ns. On the worst path the difference lies in one stage:

.. code-block:: text

   flow        1    0.123    1.868    1.688    9.957 ^ _148046_/Y (sg13g2_o21ai_1)
   sign-off    1  124.5783   1.8832   1.7231    9.9730 ^ _148046_/Y (sg13g2_o21ai_1)

Sign-off extracts with the same rules file and the same 20 ohm cuts as the
flow, and its typical SPEF equals the flow's typical SPEF line for line but
the date. Its slow and fast SPEF carry the same values under the headers
``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF`` with ``*R_UNIT 1 OHM``: only the
capacitance is scaled. The flow scales resistance and capacitance by 1.11
and 0.89. On the net of ``_148046_`` the flow has 495.9 ohm and 0.1206 pF,
sign-off 446.7 ohm and 0.1217 pF. With less resistance the weak o21ai_1
sees more of the wire's capacitance, so sign-off times it 35 ps slower.

The ECO therefore extracts with the flow's nominal rules and scales as
sign-off does (``ECO_RC_SLOW = 1.00 1.12``, ``ECO_RC_FAST = 1.00 0.88``,
resistance and capacitance). Its extraction of release 1.0's database
(``build/eco/bzf_sw/start.timing.rpt``) gives sign-off's figures exactly:

.. code-block:: text

   slow setup_wns 0.052 hold_wns 0.135
   fast setup_wns 2.932 hold_wns 0.021

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - start
     - eco/extract.tcl
     - release 1.0's final database extracted as sign-off extracts it
   * - place
     - eco/place.tcl
     - the three hot-spot clock buffers moved apart; every driver over 1.0
       ns of slew at the slow corner on a path with under 1.0 ns of setup
       slack sized up, or buffered where the kit has no larger size;
       changed cells legalized with all others locked; touched nets routed
       again
   * - place extraction
     - eco/extract.tcl
     - the place stage's database extracted
   * - route
     - eco/repair.tcl
     - on that extraction, every cell locked, ``repair_timing -setup``
       with a 0.35 ns margin and ``-hold`` with 0.10 ns; new and resized
       cells legalized, touched nets routed again
   * - final
     - eco/final.tcl
     - final database, DEF, netlists, parasitics of each corner, reports
   * - GDS, views
     - flow/gds.sh, flow/abstract.tcl
     - the partition's GDS and its views for the top, one corner a session;
       the top's GDS merged again with the new partition

A net is touched when a pin on it, or the master, place or orientation of a
cell on it, changed; it loses its wires, and the incremental global route
and detailed route route it again. Antenna repair adds diodes and routes
again, up to three rounds, and the stage fails if a violation remains.

Hot-spot clock buffers
----------------------

``clkbuf_3_4_0``, ``clkbuf_5_20_0`` and ``clkbuf_5_21_0`` (all buf_8) stood
within 7 um of one another at the bottom of channel A, in the passage between
the result buffer and sample buffer 1, beside ``clkbuf_3_5_0`` and a clock
load cell. ``clkbuf_3_4_0`` drove a single buffer 190 um to the west. Each is
moved to the middle of the way from its driver to the mean of its loads,
which keeps its wire length about as it was. The stage fails if a buffer
lands over 20 um from its target or within 30 um of another (seen to fail
with 200 um asked for: ``clkbuf_5_20_0_clk_core stands 49.74 um from
clkbuf_3_4_0_clk_core``).

.. code-block:: text

   eco: clkbuf_3_4_0_clk_core placed at 1566.72 1024.38, 4.4 um from its target
   eco: clkbuf_5_20_0_clk_core placed at 1558.56 1065.96, 7.7 um from its target
   eco: clkbuf_5_21_0_clk_core placed at 1678.56 1043.28, 7.8 um from its target

With only these moves (run 42), ``make ir`` on the partition gives VDD_SW
0.179% and VSS 0.247% at 1.25 times the workload's power, against 0.524% and
0.247% in release 1.0. The timing stayed as it was (+0.052 ns, +0.021 ns).

Weak drivers
------------

The worst path ends on ``_148046_`` (o21ai_1), which drives 0.124 pF, a
1.88 ns slew and a setup time of 0.66 ns at the flop. The kit has no larger
o21ai, so the ECO puts a buf_4 beside it for its load. The same rule (slew
over 1.0 ns on a path with under 1.0 ns of slack) finds eleven more drivers:

.. code-block:: text

   eco: _124690_/X (sg13g2_xor2_1, 1.03 ns) buffered for 1 loads
   eco: place17063/X (sg13g2_buf_1, 1.02 ns) sized to sg13g2_buf_2
   eco: _134174_/Y (sg13g2_nor3_1, 1.15 ns) sized to sg13g2_nor3_2
   eco: _137327_/Y (sg13g2_a21oi_1, 1.16 ns) sized to sg13g2_a21oi_2
   eco: _143071_/Y (sg13g2_a21oi_1, 1.04 ns) sized to sg13g2_a21oi_2
   eco: _148046_/Y (sg13g2_o21ai_1, 1.88 ns) buffered for 1 loads
   eco: _149442_/Y (sg13g2_a21oi_1, 1.29 ns) sized to sg13g2_a21oi_2
   eco: _149451_/Y (sg13g2_a21oi_1, 1.54 ns) sized to sg13g2_a21oi_2
   eco: _149465_/Y (sg13g2_a21oi_1, 1.42 ns) sized to sg13g2_a21oi_2
   eco: _149496_/Y (sg13g2_a21oi_1, 1.30 ns) sized to sg13g2_a21oi_2
   eco: _149507_/Y (sg13g2_o21ai_1, 1.00 ns) buffered for 8 loads
   eco: _149541_/Y (sg13g2_a21oi_1, 1.49 ns) sized to sg13g2_a21oi_2

Of the 411 drivers over 0.8 ns in the partition, the others have more than 1
ns of slack. After the place stage the partition's worst setup slack is
+0.211 ns on the ECO's extraction.

The first version of the ECO (run 42) had no weak-driver step. Its repair
stage lifted the worst path to +0.349 ns by an and2_1 sized up and a pin
swap on ``_148046_``, which still drove the long net at 1.89 ns. Run 45 adds
the step, so that the path is mended at its cause.

Setup and hold repair
---------------------

On the place stage's extraction, ``repair_timing`` works with every cell
locked, so that its own legalization moves none (with them free, it moved 100
cells by up to a site in a trial). Setup: two cells sized up (place18696
buf_1 to buf_2, ``u_collect.weight_data[8]`` sdfrbpq_1 to sdfrbpq_2) and one
pin swap (``_144811_`` B1 and B2). Hold: 92 dlygate4sd3_1 at the pins, most
of them on SRAM address and data inputs and on scan inputs. The tool counts
them in its own way (``RSZ-0032 Inserted 7 hold buffers``).

.. code-block:: text

   repair_before    slow setup_wns 0.211   fast hold_wns 0.021
   repair_estimate  slow setup_wns 0.354   fast hold_wns 0.100
   final            slow setup_wns 0.353   fast hold_wns 0.091

Antenna repair added 16 diodes over the two routing rounds, nine of them on
``g_lane[3].u_lane.coef_write``, a net of about 800 um from channel A to
channel B that a new hold cell split. The flow's report counts those diodes
as fanout (14 against a limit of 8); sign-off counts them as capacitance only
and passes the net.

Results
-------

The worst path of release 1.0, before and after, on the ECO's extraction,
which equals sign-off's:

.. code-block:: text

   release 1.0 (run 41)
     8    0.077    0.490    0.671    7.776 ^ _147555_/X (sg13g2_and2_1)
     3    0.090    0.516    0.463    8.248 v _147590_/Y (sg13g2_a21oi_2)
     1    0.123    1.868    1.688    9.957 ^ _148046_/Y (sg13g2_o21ai_1)
                   1.868    0.031    9.989 ^ g_lane[3].u_lane.result_m_q[11]$_SDFFCE_PN0P_/D (sg13g2_sdfrbpq_1)
                                     0.052   slack (MET)
   release 1.1 (run 46)
     8    0.077    0.493    0.678    7.783 ^ _147555_/X (sg13g2_and2_1)
     3    0.092    0.526    0.477    8.260 v _147590_/Y (sg13g2_a21oi_2)
     1    0.005    0.224    0.318    8.578 ^ _148046_/Y (sg13g2_o21ai_1)
     1    0.087    0.163    0.331    8.909 ^ eco_driver_221335/X (sg13g2_buf_4)
                   0.165    0.016    8.925 ^ g_lane[3].u_lane.result_m_q[11]$_SDFFCE_PN0P_/D (sg13g2_sdfrbpq_1)
                                     1.434   slack (MET)

The partition's worst setup path is now the collector's blend into
``u_collect.c4_high_i[22]``, a chain of 30 gates of which none drives over
0.07 pF, at +0.353 ns. The worst hold end of release 1.0,
``g_lane[3].u_lane.u_coef.u_macro/A_ADDR[7]``, went from +0.021 to +0.241
ns; the worst hold is now +0.091 ns, at lane 4's coefficient bank.

.. list-table:: Release 1.0 (runs 39 to 41) and release 1.1 (runs 46 and 47)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - partition setup, hold (sign-off, every mode and corner)
     - +0.052, +0.021 ns
     - +0.353, +0.091 ns
   * - top setup, hold (sign-off, partition by its views)
     - +0.270, +0.073 ns
     - +0.270, +0.073 ns
   * - flat setup, hold (both netlists on sign-off's extraction)
     - +0.052, +0.021 ns
     - +0.212, +0.073 ns
   * - partition drop at 1.25 times the workload's power, VDD_SW and VSS
     - 0.524%, 0.247%
     - 0.179%, 0.247%
   * - top drop, VDD, VDD_SW and VSS
     - 1.070%, 0.024%, 0.421%
     - 1.070%, 0.024%, 0.421%
   * - partition cell area, power (sign-off)
     - 687,993 um2, 27.98 mW
     - 689,680 um2, 27.99 mW
   * - top utilization (``make eco-check``)
     - 53.8%
     - 53.86%
   * - partition sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 31 checks
   * - top sign-off
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 32 checks

Sign-off's [frozen] figures for the partition: 95 cells added, 11 resized,
6 moved, none removed, 310 nets rerouted. The 95 are three buf_4 beside weak
drivers and 92 delay cells; the 16 antenna diodes are not counted there.
The ECO's own stages counted 38 and 194 touched nets; the rest of the 310 are
neighbours that the detailed router ripped up and routed again. No slew,
capacitance, fanout, DRC, LVS or antenna item is reported by sign-off at
either level.

Release run
-----------

Runs 46 and 47 are ``make signoff`` in a clean clone with build/ empty.
The first start, on commit f1302ee, built release 1.0's layout and the
partition's ECO and then stopped: the make rule that copies release 1.0's
kept files into build/eco had been lost in an edit (``No rule to make
target 'build/eco/bzf_sw/scan_order.tsv'``). Commit ca6cacd restores the
rule and changes nothing else. ``make signoff`` was started again in the
same clone and build/, and rebuilt nothing of the layout or the ECO, since
no stage's inputs had changed; every sign-off run and project check ran
afresh. Runs 48 and 49 below repeat it without a stop.

.. code-block:: text

   SIGNOFF PASS bzf_sw_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS bzf_eco: 32 passed; not applicable: rebuilt, faults
   mode      corner setup_wns  setup_tns  hold_wns   hold_tns  cross_su  cross_ho  unann  uncon verdict
   func_on   slow      0.212      0.000     0.111      0.000     1.899     0.574      0      0 PASS
   func_on   fast      1.738      0.000     0.091      0.000     3.273     0.181      0      0 PASS
   shift     fast     16.923      0.000     0.073      0.000    17.277     0.181      0      0 PASS
   parasitics: top from the signoff extraction, partition from the signoff extraction
   failed: upf-check
   13 passed, 1 failed

The first part took 88 minutes and the second 43, at eight threads. The
partition's ECO (extraction, both routing rounds, final stage, GDS and
views) took 24 minutes of the first. The ECO's place and route stages gave
the same counts and figures as run 45. The scan shift simulation moved 1,276
cycles through all eight chains with no mismatch; the isolation simulation
compared 80,884 beats over two off periods, 158 of them blended, and no
always-on register went unknown; the top's utilization is 53.86%. The
partition's figures were recorded again from this run's layout with
``--only slack,placement,routing --record``.

Runs 48 and 49 are ``make signoff`` in a fresh clone of commit eae7906,
which differs from ca6cacd only in documents and pictures, with build/
empty, started once and not resumed. It took 131 minutes at eight threads
and ended as the first run did:

.. code-block:: text

   SIGNOFF PASS bzf_sw_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS bzf_eco: 32 passed; not applicable: rebuilt, faults
   failed: upf-check
   13 passed, 1 failed
   real    130m43.730s

Release 1.0's netlists of both levels equal, byte for byte, those of the
build that runs 42 to 45 started from. Every figure that runs/signoff.csv
records for bzf_sw_eco and bzf_eco, taken from run 46, is the same in this
run's reports, among them setup +0.353289 and hold +0.090756 ns in the
partition and +0.270222 and +0.072599 ns at the top. The [frozen] counts
are run 46's (95 added, 11 resized, 6 moved, 310 nets rerouted). Flat
timing, the drop on every rail, the scan shift, four-state and isolation
simulations and the placed-design checks gave the figures above, and the
drop maps that the run wrote equal the committed ones. The partition's
views were written one corner a session, as before, so the fast view's
clock-to-output is the fast corner's (1.12 ns on the first arc of
bzf_sw_fast.lib against 2.79 ns in bzf_sw_slow.lib).

Checks
------

The partition's [frozen] table keeps ports, pins, pin order, outline,
logic, placement and the clock tree against release 1.0's final database,
with the three clock buffers and three sized-up a21oi cells, which
legalization moved to the nearest free sites, listed under ``except``. A
first trial of the table failed on those three cells:

.. code-block:: text

   fail placement: 3 changes: _137327_ (was 1668.96 895.86 MX, is 1669.44 899.64 R0), _149451_ (was 1672.8 495.18 MX, is 1672.8 491.4 R0), _149465_ (was 1650.24 495.18 MX, is 1648.8 495.18 MX)

The top's database is release 1.0's byte for byte, and sign-off refuses it
as its own start (``frozen.start is the final layout itself``, run 44). The
top's [frozen] table therefore starts from release 1.0's netlist and keeps
ports, netlist, clock tree and logic; ``scripts/top_unchanged.sh`` holds the
database, DEF, netlists, parasitics, scan order and taps to release 1.0's,
and was seen to fail on the partition's folders. A DEF start was tried and
does not load in sign-off (``ODB-0167 cannot find VIA GENERATE rule``).

The ECO's own limits were seen to fail on release 1.0: ``make ir`` at the
ECO's limit (``ir: FAIL``, ``VDD_SW drop 0.524% over 0.4%``), and flat timing
with ``FLAT_SIGNOFF_ONLY`` where no sign-off extraction of the level exists.

Open
----

The detailed router also rips up and reroutes neighbours of the touched nets
to clear its own violations. Sign-off's ``nets_rerouted`` counts them, and
the partition's table keeps no wiring layers for that reason. Flat timing's
worst setup path is now in the top, from ``rng_in_pri[1]`` to
``u_stream.address_q[5]`` at +0.212 ns, against the ECO's +0.20; the top's
layout is outside this ECO. ``eco/final.tcl`` repeats the netlist and report
lines of ``flow/final.tcl``, which stays as release 1.0 ran it.
