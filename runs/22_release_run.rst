First release run
=================

Runs 33 and 34 are ``make signoff`` from a clean checkout of commit
9a19933 with build/ empty, on a newly installed machine. They carry the
fixes of review findings T1 to T3 and a second ECO round. The partition
signs off. Every check of the top passes but DRC, where sign-off checks
the kit's memories inside the partition in full (a 'tool:' row).

Second ECO round
----------------

The first ECO judges the pins on the routed database's extraction, buffers
those within 5% of a limit and then routes every net again. In run 31 that
moved one write-bus net from under 95% of its slew limit to 101%. The new
stage ``eco2`` (``flow/eco2.tcl``) extracts the ECO's own routing in a
session of its own, buffers the pins still within 5% of a limit, and routes
only the nets of the new buffers again. No other cell moves. A driver whose
loads all lie within 100 um now hands the farther half of them to a buffer
beside it, which is what the top's last capacitance pin needed.

The first attempt stopped in ``eco2``:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 5 instances:
   [INFO DPL-0035]  eco2_buffer_521333
   [ERROR DPL-0036] Detailed placement failed.

The cells had been locked before the fillers were taken out, so the fillers
stayed and the buffers had no room. Commit eb30bef takes the fillers out
first. The run was resumed from ``eco2`` on the same build folder. The
stages before it were not run again, and their inputs had not changed.

.. code-block:: text

   partition, after the first ECO (flow's slow extraction)
   g_lane[2].u_lane.u_coef.u_macro/A_DIN[54]    0.60    0.81   -0.21 (VIOLATED)
   g_lane[1].u_lane.u_samp.u_macro/A_DIN[27]    0.60    0.62   -0.03 (VIOLATED)
   g_lane[1].u_lane.u_samp.u_macro/A_ADDR[8]    0.60    0.61   -0.01 (VIOLATED)
   eco: 4 buffers at load pins, 1 beside drivers
   eco2: 5 buffers, 10 nets routed again

   top, after the first ECO
   place1478/X                             0.30    0.31   -0.01 (VIOLATED)
   eco2: 1 buffers, 2 nets routed again

Sign-off's electrical check then finds no pin over a limit at either level.
Both pending rows for slew and capacitance were closed.

Pins and the top's obstructions
-------------------------------

The partition's pins are placed one by one in bus order on the free Metal2
tracks of their stretch (T2), and the western gap is shared by pin count
(T3):

.. code-block:: text

   pins: ^smp_, 38 pins on 56 tracks from 794.48 to 931.014 um
   pins: ^cfg_, 36 pins on 57 tracks from 931.014 to 1060.362 um
   pins: ^(clk_core|sw_rst_n|proc_), 6 pins on 9 tracks from 1060.362 to 1081.92 um
   pins: ^xf_, 75 pins on 129 tracks from 1338.72 to 1626.16 um

With the sample bus given 60% of its stretch the stage fails with ``^smp_
has 34 free Metal2 tracks from 794.48 to 876.4004 um for 38 pins, and needs
42``. The grid stage still finds no grid via beside any of the 168 signal
pin shapes. The top's grid stage adds the obstructions of T1:

.. code-block:: text

   pdn: 2304 routing obstructions beside the partition's supply columns

The count is three times the 768 expected for 96 columns, four layers and
two edges, because each TopMetal1 pin of the partition has three boxes at
the same x. The copies are equal and change nothing. The route length of
the top's range-stream nets was not measured against run 25's.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 31 and 32
     - Runs 33 and 34
   * - partition sign-off
     - OPEN, one pin 1.2% over its slew limit
     - PASS
   * - partition setup, hold (sign-off)
     - +0.422, +0.033 ns
     - +0.315, +0.045 ns
   * - partition wire length, cell area
     - 2,477 mm, 688,802 um2
     - 2,571 mm, 687,993 um2
   * - top sign-off without DRC
     - levels and electrical open
     - every check passes
   * - top setup, hold (sign-off)
     - +0.256, +0.079 ns
     - +0.328, +0.081 ns
   * - flat setup, hold
     - +0.158, +0.014 ns (top on the flow's extraction)
     - +0.052, +0.021 ns (both on sign-off's extraction)
   * - IR at 1.25 x power, partition VDD_SW, VSS
     - 0.191%, 0.227%
     - 0.524%, 0.247% (limit 0.625%)
   * - IR at 1.25 x power, top VDD, VDD_SW, VSS
     - 1.198%, 0.024%, 0.472%
     - 1.070%, 0.024%, 0.421% (limit 1.375%)

The partition's first sign-off run in ``make signoff`` failed only on the
pending row that it had outlived and on the recorded wire length, which was
from run 31. After the row was removed it was run again with ``--record``
(16 minutes) and gave:

.. code-block:: text

   SIGNOFF PASS bzf_sw: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The top's sign-off was run with ``--only`` every check but DRC, with
``--record``:

.. code-block:: text

   SIGNOFF PARTIAL bzf (not signed off): 29 passed; not applicable: frozen, rebuilt, faults, record; not run: drc

Its DRC ran as a run of its own (``--only drc -j 2``), started as soon as
the top's GDS existed. The whole sign-off run of the top in ``make signoff``
was stopped before it began, so that two DRC runs of the whole die did not
share the memory. The stand-in ``make drc-main LEVEL=bzf`` was stopped with
it and not run again.

.. list-table::
   :header-rows: 1

   * - Deck
     - Time
     - Result
   * - wells
     - 28 min
     - no marker
   * - front end
     - 40 min
     - no marker
   * - back end
     - 37 min
     - 5,376 ``metal1_pin_Offgrid`` markers
   * - extra rules (flat, one thread)
     - over 3 h 10 min, up to 38 GB
     - not ended when this landed

Every back-end marker lies inside a 512x64 bank (5,120) or the 256x16
weight table (256), on the kit's own Metal1 pin shapes, 1 nm off the 5 nm
grid. The kit's GDS of the 512x64 memory alone has 795 such shapes. The
partition's sign-off puts black boxes in place of the kit's memories before
its decks run (no memory cell is left in its ``checked.gds``), while the
top's ``checked.gds`` holds the partition's GDS with every memory cell in
full. This was taken for a fault of the command, and a 'tool:' row carried
it. Run 35 (:doc:`23_top_drc`) found the true cause: this DRC run started
while the partition's sign-off was emptying its folder, so no passing report
of the partition was there to black-box it. The memory pin shapes are the
kit's and were not changed.

The worst flat path is inside the partition (lane 3's ``result_m_q[11]``,
+0.052 ns), where the partition's own sign-off has +0.315 ns at worst. Its
last cell, an o21ai_1, drives 0.125 pF with a 1.88 ns slew, so the flop's
setup time is 0.66 ns:

.. code-block:: text

   1    0.125    1.883    1.723   10.186 ^ u_sw/_148046_/Y (sg13g2_o21ai_1)
                          0.193   10.931   clock reconvergence pessimism
                         -0.664   10.267   library setup time
                                   0.052   slack (MET)

The clock paths diverge after the lane's clock gate, below the top's tree,
so the common part is removed in both analyses. The cause of the 0.26 ns
difference was not found.

The partition's VDD_SW drop rose from 0.191% to 0.524% at one spot: three
clock buffers (``clkbuf_3_4_0_clk_core``, ``clkbuf_5_20_0_clk_core``,
``clkbuf_5_21_0_clk_core``) stand together at x = 1,649 um, y = 994 um,
at the end of a row beside a memory. Every other part of the rail stays
under 2 mV. It is inside the partition's share, and it is listed as a
weakness.

The scan shift through all eight chains, the four-state reset, the isolation
simulation (two off periods, 80,884 beats compared, no always-on flop
unknown), the placed-design check on both final databases, the taps against
sign-off's power sources and ``make views`` pass in this run. ``make
upf-check`` fails as before (a pending row).
