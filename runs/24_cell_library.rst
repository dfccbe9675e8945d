Cell library revision
=====================

Run 36 is sign-off's timing, power and IR on run 34's layout with the kit's
own cell library in place of the copy that sign-off reads by default. It
explains the gap between flat timing and the partition's sign-off that
:doc:`22_release_run` left open.

Cause
-----

The worst flat path (+0.052 ns) starts at lane 3's ``acc_q[8]``, while the
partition's sign-off names ``acc_q[9]`` (+0.315 ns) as the worst start for
the same endpoint ``result_m_q[11]``. The path from ``acc_q[8]`` was timed
on its own in the partition, on sign-off's database, extraction and SDC,
once with each Liberty file:

.. code-block:: text

   library                                  arrival   CRPR    slack
   flow platform's copy, revision 0.1.3      9.734    0.144   +0.317
   kit's libs.ref, revision 0.1.4           10.001    0.168   +0.052

With revision 0.1.4 the partition alone gives the flat figure exactly. The
flow (synthesis, placement, clock tree, repair), the views and flat timing
read the kit's ``sg13g2_stdcell`` Liberty files of revision 0.1.4. Sign-off
by default reads the flow platform's copies, revision 0.1.3, in which most
cells on this path are a few per cent faster. The clock trees, the top's
latency and the extraction play no part.

Fix
---

Each level's sign-off configuration now names the kit's Liberty file of
revision 0.1.4 for each of its three corners, so that sign-off judges the
library that the design was built with. The figures were recorded with
``--record`` on run 34's layout (``--only timing,power`` for the partition,
``--only timing,power,ir`` for the top):

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 0.1.3 (runs 33 to 35)
     - Revision 0.1.4 (run 36)
   * - partition setup, hold
     - +0.315, +0.045 ns
     - +0.052, +0.021 ns
   * - partition power
     - 27.49 mW
     - 27.98 mW
   * - top setup, hold
     - +0.328, +0.081 ns
     - +0.270, +0.073 ns
   * - top power
     - 33.30 mW
     - 33.34 mW

Every timing, electrical, power and IR check passes at both levels with the
new library. The margin of the partition's worst setup path is now 0.052 ns,
the same as flat timing. That path ends on an o21ai_1 that drives 0.124 pF
with a 1.88 ns slew, so the flop's setup time is 0.66 ns. It is listed as a
weakness. No layout was changed for it.

The top's power in run 36 still counts the partition at 27.49 mW from run
33's report, since the partition was not run again in full. The release run
that follows runs both levels with the new library.
