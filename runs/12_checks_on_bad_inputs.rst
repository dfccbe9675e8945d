The flow's checks on bad inputs
===============================

Each check of the flow was run once on an input made wrong on purpose, in a
scratch folder under ``build/bzf_sw/bad``.

The placed-design check (``make check``, ``flow/check_placed.tcl``) on a copy
of the placed partition with bank 3 turned from MX to R0:

.. code-block:: text

   check: FAIL bank3 g_lane\[3\].u_lane.u_coef.u_macro is R0 at 818.08 191.34, planned MX at 818.08 0.0
   check: ok   no cell inside a macro keep-out of 10 um
   ...
   exit 2

Its routing-layer test, which reads each signal net's regular wire, fails
on a routed partition with one net rewired on TopMetal1
(:doc:`29_release_1_3_arming`).

Flat timing's margins (``FLAT_SETUP_MIN``, ``FLAT_HOLD_MIN``) fail release
1.3's layout at +0.167 ns against +0.20 ns, and the chain check of the ECO
on the PRI inputs (``eco/input_delay.tcl``) fails on the ECO's own database,
where the delay cell already sits behind the buffer
(:doc:`30_release_1_4_pri`).

The CI check (``flow/ci.tcl`` and ``flow/sdc_matches.sh``) with constraints
that give the outputs no delay and name a port that does not exist:

.. code-block:: text

   [WARNING STA-0366] port 'xf_rd_adress' not found.
   Warning: There are 34 unconstrained endpoints.
     proc_busy
     proc_done
     xf_out_i[0]
   Error: ci.tcl, 12 ci: unconstrained endpoints
   sdc_matches: constraints above match nothing in build/bzf_sw/bad/ci.log

The macro check inside the CI check has not seen an illegal macro yet; the
supply check failed on a real fault (:doc:`07_unconnected_buffers`).

The chain check's rule that every chain ends on a register with an
asynchronous reset was run on the top's placed database of run 23, which was
stitched before the rule:

.. code-block:: text

   check: chain 6 ends on u_stream.delay_q_q\[26\]$_DFF_P_, which has no reset
   check: chain 7 ends on u_loader.data_q\[7\]$_DFFE_PP_, which has no reset
   check: FAIL 2 scan faults

The stand-in for the top's DRC (``scripts/drc_main.py --broken``) on a
layout of two Metal2 shapes 0.1 um apart:

.. code-block:: text

   drc_main: M2.b                   1 outside the memories,       0 inside
   drc_main: FAIL, 1 markers outside the memories
