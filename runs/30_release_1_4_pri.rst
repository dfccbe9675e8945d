Release 1.4: twelve bench runs and the PRI inputs' delay cells
==============================================================

Release 1.4 settles the two items that kept release 1.3 from being signed
off as it should be. The locked testbench now runs its sequence for results
used by one line only at the end of run ``late``, so the bench is back to
twelve runs. Flat timing is held to release 1.1's +0.20 ns setup and
+0.05 ns hold again, which release 1.3's top missed, and an ECO on that top
meets it.

Twelve bench runs
-----------------

The locked testbench's ``test_once`` now follows ``test_late`` and starts
from the state that it leaves (``RUN`` and ``COEF_VALID`` set, coefficient
set 0 loaded). design.json drops ``+test=once``, signoff/pending drops the
row ``bzf_arming:design:bench/runs``, and the plan's row ``late`` takes the
check. ``signoff run signoff/bzf_arming.toml --only lock,design,bench`` in
the working tree, then the same bench with release 1.2's
rtl/bzf_stream.sv in a copy of the tree:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed

   release 1.2's rtl/bzf_stream.sv:
   FAIL  bench        15 of 16 items passed
         fail run/test=late: BENCH FAIL, after: 248183.8 ns cycle 28540 ERROR: line of PRI 1 two cycles after the blended one gate 0: rng_out df2eaff6a, expected d0456184f (input d0456184f at cycle 28534)

The first copy of the locked files skipped the new tb/bzf_tb_tests.svh,
which had the old file's size and a time that matched, and sign-off's lock
check reported it (``1 of 58 locked files are missing or changed``). A copy
that compares content took it.

Flat timing of release 1.3
--------------------------

``make arming-flat`` ran scripts/flat_timing.sh without release 1.1's
margins, so it passed at 0. With ``FLAT_SETUP_MIN=0.20 FLAT_HOLD_MIN=0.05``
again it fails on release 1.3's layout:

.. code-block:: text

   mode      corner setup_wns  setup_tns  hold_wns   hold_tns  cross_su  cross_ho  unann  uncon verdict
   func_on   slow      0.167      0.000     0.111      0.000     1.899     0.578      0      0 FAIL(setup)
   func_off  slow      0.167      0.000     0.111      0.000     1.987     0.578      0      0 FAIL(setup)
   shift     fast     17.193      0.000     0.070      0.000    17.254     0.183      0      0 PASS
   flat: FAIL

The worst path runs from ``rng_in_pri[1]`` through the PRI compare to the
predicted address. At the top's sign-off it has +0.224 ns, and flat 57 ps
less, because the port delays count from the mean clock arrival at the
registers, which the partition's later registers raise from 2.347 to
2.40 ns. The path spends 0.62 ns in a hold delay cell in front of the
input buffer (sign-off's slow corner, release 1.3):

.. code-block:: text

   5.6521    7.9991 ^ input external delay
   0.0061    8.0052 ^ rng_in_pri[1] (in)
   0.6200    8.6252 ^ hold1941/X (sg13g2_dlygate4sd3_1)
   0.1879    8.8131 ^ input1609/X (sg13g2_buf_4)
   0.1720    8.9851 ^ _1555_/Y (sg13g2_xnor2_1)
   0.2337    9.2188 v _1557_/Y (sg13g2_nand4_1)
   0.2137    9.4325 v rebuffer2028/X (sg13g2_buf_4)
   0.2208    9.6533 v place1400/X (sg13g2_buf_1)
   0.2416    9.8949 ^ _1575_/Y (sg13g2_a21oi_1)
                      0.2236   slack (MET)

``rng_in_pri[0]`` has the same structure (``hold1871``) at +0.210 ns flat.
The input buffer drives the PRI register ``u_stream.in_pri_q[n]`` and the
compare. Only the register needs the delay. Its flat hold is +0.27 ns at
the fast corner with the cell, whose delay there is 0.24 ns, while every
hold path from these ports through the compare has +0.46 ns or more. Hold repair put the
cell on the port's net, which both branches share.

The ECO
-------

eco/pri.mk and eco/input_delay.tcl, on release 1.3's routed top: for each
port in ``PRI_DELAY_PORTS`` the script checks the chain port, delay cell,
input buffer, and moves the delay cell behind the buffer onto the register
pins that match ``PRI_DELAY_LOADS``. The cells keep their masters and
places, and the nets that changed are routed again:

.. code-block:: text

   input_delay: rng_in_pri[0] drives input1608, which drives hold1871 and 1 other loads; hold1871 drives u_stream.in_pri_q\[0\]$_DFF_P_/D
   input_delay: rng_in_pri[1] drives input1609, which drives hold1941 and 1 other loads; hold1941 drives u_stream.in_pri_q\[1\]$_DFF_P_/D
   eco: 0 cells added, 0 resized, 0 moved, 0 removed; 6 nets touched

Run on the ECO's own database, where the chain has already changed, the
script stops before any edit:

.. code-block:: text

   Error: input_delay.tcl, 72 input_delay: rng_in_pri[0] drives input1608, which is no delay cell

A larger repair was not needed. The next paths, from ``rng_in_valid`` and
inside the partition, have +0.36 ns flat, and sizing them would have moved
cells for no target. The trial ran on release 1.3's build (run 58): the
ECO's own extraction gives setup +0.420 ns and hold +0.071 ns, a second run
of the edit stage wrote the same database byte for byte, and sign-off by
signoff/bzf_pri.toml gives SIGNOFF PASS with 30 checks, [frozen] 11 of 11
(0 cells added, removed, resized or moved, 6 nets rerouted) and the
figures recorded with ``--record``. The hold of the moved paths at the fast
corner, from its sta.tsv: ``in_pri_q[0]`` +0.267 ns, ``in_pri_q[1]``
+0.257 ns, and ``address_q[6]`` from ``rng_in_pri[0]``, now without the
delay, +0.202 ns. Flat timing on sign-off's extraction:

.. code-block:: text

   mode      corner setup_wns  setup_tns  hold_wns   hold_tns  cross_su  cross_ho  unann  uncon verdict
   func_on   slow      0.353      0.000     0.111      0.000     1.899     0.578      0      0 PASS
   func_off  slow      0.353      0.000     0.111      0.000     1.987     0.578      0      0 PASS
   shift     fast     17.193      0.000     0.070      0.000    17.254     0.183      0      0 PASS
   flat: PASS

Its worst endpoint is ``u_sw/u_collect.c4_high_i[22]`` (+0.35 ns), and the
range stream's is ``u_stream.address_q[2]`` from ``rng_in_valid`` (+0.36 ns).

.. list-table:: Release 1.3 against the trial of release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4 trial
   * - top sign-off setup (ns)
     - +0.224
     - +0.420
   * - top sign-off hold (ns)
     - +0.070
     - +0.070
   * - flat setup (ns)
     - +0.167
     - +0.353
   * - flat hold (ns)
     - +0.070
     - +0.070
   * - top cells (placed)
     - 3,345
     - 3,345

Release run
-----------

``make antenna-layout`` ran in a fresh clone of commit 8dfdcc9 with build/
empty, in 159 minutes at eight threads with other runs beside it (run 59).
Release 1.3's final DEFs of both levels came out identical to run 54's.
``make signoff`` then ran in the same clone at commit 28502c5, whose changes
since 8dfdcc9 are no input of release 1.3's layout stages, and was not
resumed (runs 60 and 61). No layout stage ran again, since the script's
makes no longer inherit the partition's settings. The ECO wrote the same
route database as the trial, byte for byte. The run took 113 minutes:

.. code-block:: text

   SIGNOFF PASS bzf_sw_antenna: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS bzf_pri: 31 passed; not applicable: lock, rebuilt, faults
   antenna_strict: 0 markers, 0 at or over the limit, worst ratio 0.0 against 200
   flat: PASS
   failed: upf-check
   15 passed, 1 failed

Flat timing is the trial's, +0.353 ns setup and +0.070 ns hold, and the
top's sign-off has +0.420 ns and +0.070 ns, with [frozen] at 0 cells added,
removed, resized or moved and 6 nets rerouted. Its record check, which the
trial wrote, passes 18 of 18. upf-check fails as in every release
(signoff/pending), so the script ends with one step failed. The other
checks give release 1.3's figures. IR at 1.25 times the workload is 0.179%
(VDD_SW) and 0.247% (VSS) in the partition, and 0.939% (VDD), 0.024%
(VDD_SW) and 0.313% (VSS) at the top. Utilization is 53.86%. All eight
chains shift, with 621 to 622 flops in chains 0 to 5 and 471 and 111 in
chains 6 and 7. The isolation simulation compares 80,884 beats, 158 of
them blended, and no always-on flop goes unknown. In the clone sign-off reports the lock as not
applicable, and ``signoff --only lock,design`` passed in the working tree.
