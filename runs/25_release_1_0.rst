Release 1.0
===========

Runs 37 (partition) and 38 (top) are one ``make signoff`` from a clean
checkout of commit bbcff6b with build/ empty, started once and not resumed.
It took 107 minutes at eight threads. Both levels give SIGNOFF PASS, and
every project check passes but ``upf-check``, which is open in
signoff/pending. Runs 39 and 40 repeat it on commit ca01183, which only
moves flat timing after the top's sign-off, and are release 1.0.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - layout of both levels to GDS, the partition's views between them
     - 55 min
     - pass
   * - hand-off views
     - 2 min
     - pass
   * - partition sign-off
     - 15 min
     - SIGNOFF PASS, 29 checks
   * - placed-design checks, taps, IR of both levels, IR maps, flat timing,
       scan shift, four-state, isolation
     - 14 min
     - pass
   * - ``make upf-check``
     - under 1 min
     - fail, OpenROAD refuses the UPF (pending)
   * - top sign-off, DRC included
     - 21 min
     - SIGNOFF PASS, 31 checks

.. code-block:: text

   SIGNOFF PASS bzf_sw: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS bzf: 31 passed; not applicable: frozen, rebuilt, faults
   failed: upf-check
   14 passed, 1 failed

The netlists of both levels equal those of runs 33 and 34 byte for byte, and
the routed pictures and IR maps in doc/images came out identical, so the
layout is the same. The runs differ from runs 33 and 34 in sign-off's cell
library (:doc:`24_cell_library`) and in the top's DRC, which took the
partition as a black box (:doc:`23_top_drc`).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition (run 37)
     - Top (run 38)
   * - setup, hold, every mode and corner (sign-off)
     - +0.052, +0.021 ns
     - +0.270, +0.073 ns
   * - power, sustained workload, typical corner
     - 27.98 mW
     - 33.83 mW, the partition included
   * - cell area
     - 687,993 um2
     - 65,875 um2
   * - wire length
     - 2,571 mm
     - 226 mm
   * - DRC, LVS, antennas, slew, capacitance
     - clean
     - clean
   * - IR at 1.25 x power (``make ir``)
     - VDD_SW 0.524%, VSS 0.247% (limit 0.625%)
     - VDD 1.070%, VDD_SW 0.024%, VSS 0.421% (limit 1.375%)
   * - utilization (``make check``)
     - 63.3%
     - 53.8%
   * - scan chains
     - 6 chains, 621 and 622 flops
     - 2 chains, 471 and 111 flops

Flat timing in the run read the top's extraction from the flow, since the
top's sign-off comes after it, and so its figures for the top are estimates.
It was run again after the top's sign-off, on sign-off's extraction of both
levels (``make flat FLAT_OUT=build/flat_after``):

.. code-block:: text

   mode      corner setup_wns  setup_tns  hold_wns   hold_tns  cross_su  cross_ho  unann  uncon verdict
   func_on   slow      0.052      0.000     0.135      0.000     1.913     0.551      0      0 PASS
   func_on   fast      1.738      0.000     0.021      0.000     3.278     0.150      0      0 PASS
   shift     slow     14.048      0.000     0.135      0.000    15.031     0.551      0      0 PASS
   parasitics: top from the signoff extraction, partition from the signoff extraction

The scan shift simulation moved 1,276 cycles through all eight chains with
no mismatch and no unknown. The isolation simulation compared 80,884 beats
over two off periods, 158 of them blended, and no always-on register went
unknown.

Runs 39 and 40
--------------

``make signoff`` from a clean checkout of commit ca01183 took 105 minutes.
Its netlists equal those of runs 37 and 38, and every sign-off figure is
the same (partition setup +0.052 ns, hold +0.021 ns, 27.98 mW; top +0.270
ns, +0.073 ns, 33.83 mW). Flat timing now runs last and read sign-off's
extraction of both levels within the run:

.. code-block:: text

   SIGNOFF PASS bzf_sw: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS bzf: 31 passed; not applicable: frozen, rebuilt, faults
   parasitics: top from the signoff extraction, partition from the signoff extraction
   failed: upf-check
   14 passed, 1 failed

Open and unchecked
------------------

``make upf-check`` fails as before: OpenROAD's UPF reader refuses
``upf_version`` and every standard supply statement, so no tool here reads
the power intent. The isolation simulation and the LVS of each level judge
the clamps and each cell's supply instead. The kit's density rules were not
run, and neither was dynamic IR drop. Six mutants survive, as listed in
:doc:`20_mutant_tests`.
