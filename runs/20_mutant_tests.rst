Tests for the mutant survivors
==============================

The mutant check left five survivors in the partition and four in the top
(Mutants of the partition). The partition now has a second bench,
``tb/bzf_sw_tb.sv``, which drives ``bzf_sw`` alone at its ports and reaches
the three survivors that the top never exercises. The partition's own bench is
still the top's bench, with the partition tested where it stands, so that its
power and its gate-level runs keep the top's workload. The new bench is an
``[[extra_bench]]`` of the partition's configuration. Sign-off counts it for
mutants and coverage but not at a release, and it does not run it in the
bench check or on netlists.

The bench loads coefficient sets a and c, their weights and the windows
``pri0_a`` to ``pri3_a`` and ``pri0_c`` from the reference model's vectors,
and reads every result back through the crossfade, half of them blended with
a random compressor value. It checks ``proc_busy`` and ``proc_done`` against
the plan (section Partition ports) in every cycle. It has two runs:

* ``contention``: six windows processed while the crossfade reads the result
  buffer and weight table, at random in a quarter, half or nine tenths of the
  cycles, or in bursts. The crossfade takes the weight table and the collector
  waits (interface specification, section Where requests meet), so the
  collector holds results and the lanes wait for it.
* ``flush``: a ``proc_abort`` 1 to 50 cycles after ``proc_start``, and a
  second ``proc_start`` 1 to 50 cycles after the first, each followed by an
  abort. The result buffer is read as soon as ``proc_busy`` falls and again 30
  cycles later. Every word must hold its old value or the window's result, and
  none may change once ``proc_busy`` is low. The windows rotate over three, so
  that a late write always changes the word it lands on. Eleven restarts then
  run to ``proc_done`` and are checked in full.

Both runs take 0.9 s together. No new vectors were needed.

Sign-off with ``--only bench,mutants,coverage`` catches all three survivors
that it was written for:

.. code-block:: text

   2,all,caught,bzf_sw_tb.test=contention,"rtl/bzf_collect.sv:172: 'c1_valid && !c1_advance' stuck at 0, ...
   106,control,caught,bzf_sw_tb.test=contention,"rtl/bzf_lane.sv:392: the value after 'end else if (start) begin' inverted, ...
   110,control,caught,bzf_sw_tb.test=flush,"rtl/bzf_lane.sv:261: 'abort || start' stuck at 0 as the condition of ...

   pri1_a, reads in half the cycles: no proc_done 20000 cycles after proc_start          (mutant 2)
   pri3_a, reads in nine cycles of ten: no proc_done 20000 cycles after proc_start       (mutant 106)
   pri1_a aborted after 22 cycles: gate 3 changed from 00e60096 to 000a01c8 after proc_busy fell   (mutant 110)

Mutant 110 also fails the restart check, at 22 and 46 cycles: ``gate 8
holds 000a01c8, neither the old fd6101c2 nor the result fd4501e3``. Every
other check of the bench was seen to fail on a bad input in a scratch build.
Of the 150 mutants that sign-off compiles into the partition, the bench fails
134. The result comparison fired on 128 of them, the abort and restart checks
on 113, a missing ``proc_done`` on 24, a ``proc_done`` after an abort or
without a start on 8, ``proc_busy`` high with no processing on 2, and
``proc_busy`` low during processing, high with ``proc_done`` and the count of
``proc_done`` pulses on one each. A copy of the collector whose ``proc_busy``
ignores an abort failed with ``proc_busy high 16 cycles after proc_abort``,
one that holds ``proc_done`` for two cycles with ``proc_done high for two
cycles``, and a results file cut to 100 lines with ``line 101 missing or
wider than 32 bits``.

Checks inside the block
-----------------------

The other survivors change nothing at the ports. Checkers bound to the kit's
clock gate and AND cells, which stay instances in the mutant runs, caught
partition 6 and 93 and top 93 and 109 in a scratch build (for example
``clock gate enabled (GATE 1, SCE 0) while its lane or the crossfade is
idle`` and ``clamp open (enable 1, output 0) while pwr_ack is high``).
Sign-off's design check refuses them, because a bind places code inside the
design:

.. code-block:: text

   fail bench/inside: 2 places where the bench reaches inside the design: tb/bzf_tb_checks.svh:50 bind sg13g2_slgcp_1, tb/bzf_tb_checks.svh:51 bind sg13g2_and2_1

The checkers were therefore taken out again. Sign-off's gate-level runs
flatten the netlist under test, so a bound checker would have checked only
the RTL around it there.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
     - At a release
   * - bzf_sw
     - all
     - 28 of 30 (93%)
     - 29 of 30 (97%)
     - 28 of 30 (93%)
   * - bzf_sw
     - control
     - 17 of 20 (85%)
     - 19 of 20 (95%)
     - 17 of 20 (85%)
   * - bzf
     - all
     - 30 of 30
     - 30 of 30
     - 30 of 30
   * - bzf
     - control
     - 16 of 20
     - 16 of 20
     - 16 of 20

The partition's coverage is 93.1% of lines and 95.1% of branches with both
benches, and 91.8% and 91.5% with its own bench alone, which is what a
release counts. The release bars (26 of 30 and 14 of 20) are met either way,
but at a release survivors 2, 106 and 110 stand again. The partition's
gate-level runs pass on the netlists of the last partition layout, from three
random starts and from all ones. They run only the partition's own bench.

Survivors
---------

* Partition 6 and 93, top 109: a lane's clock gate held open, which changes
  only power. Only a check inside the block sees it.
* Top 93: the clamps never raised. At RTL the partition's outputs are 0 or
  unused while it is clamped, so only the isolation simulation on the
  netlists shows it.
* Top 96: lane 1's ``result_has_mismatched`` not reset. Processing always
  loads it before the pipeline can read it, so no input reads it before its
  first load, and the specification gives no value for it.
* Top 104: lane 2's coefficient word gains bit 4 whenever the lane issues
  nothing. An idle lane reloads it on start, and in the top a running lane
  never waits, because neither the crossfade nor the loader uses the weight
  table during processing. The partition's bench makes lanes wait, but it
  does not count for the top's draw.
