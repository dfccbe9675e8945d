Top DRC with the partition as a black box
=========================================

Run 35 is the sign-off of the top on run 34's layout, with the partition's
passing report from run 33 in place: first its DRC alone (``--only drc -j
4``), then the whole run (``-j 4``). No file of the layout changed.

Cause of the 'tool:' row
------------------------

Sign-off takes a macro of the project's own as a black box at the level
above when a report under build/signoff shows drc and lvs passed on the same
GDS file. The partition's report of run 33 does, and the top's LVS of run 34
already took the partition as a black box:

.. code-block:: text

   note: black boxes, not checked inside: bzf_sw (passed in .../signoff/bzf_sw/report.json)

The DRC run of run 34 found no such report. It started at 23:34, one minute
after ``make signoff`` had begun the partition's sign-off, which empties
build/signoff/bzf_sw first. The top's DRC therefore checked the partition's
GDS in full, the kit's memories included, and met the kit's own off-grid pin
shapes. The conclusion of :doc:`22_release_run` that this was a fault of the
command was wrong. It was a race between two runs on one build folder.

The sign-off script runs the two levels one after the other, so ``make
signoff`` cannot meet this race. It now says so beside the top's step, and
nothing may run on the partition while the top's sign-off runs.

Result
------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 949 s
           note: black boxes, not checked inside: bzf_sw (passed in .../signoff/bzf_sw/report.json)
           note: decks.extra_rules = false holds only over 10,000 cells, and this design has 3,342: the extra rules were run

.. list-table::
   :header-rows: 1

   * - Deck
     - Run 34 (partition in full)
     - Run 35 (partition as a black box)
   * - layout written for the decks
     - 3 min, checked.gds 118 MB
     - 9 min, checked.gds 64 MB
   * - wells
     - 28 min, no marker
     - 1.0 min, no marker
   * - front end
     - 40 min, no marker
     - 0.7 min, no marker
   * - back end
     - 37 min, 5,376 markers inside the memories
     - 1.0 min, no marker
   * - extra rules
     - flat, one thread, not ended after 3 h 10 min, up to 38 GB
     - six tiles side by side, 1 to 5 min each, under 1 GB each, no marker

Sign-off still runs the kit's extra rules at the top, since the top has
3,342 cells of its own, under the 10,000-cell bar. That is what the bar
intends once the partition is a black box, so the top's configuration no
longer sets ``decks.extra_rules`` or ``patience``. The project's stand-in,
``make drc-main``, and its script were removed with the 'tool:' row.

The whole sign-off run of the top on the same layout then gave, in 19
minutes at four cores:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1098 s
   PASS  mutants      2 of 2 items passed, 1160 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bzf: 31 passed; not applicable: frozen, rebuilt, faults

Its figures equal run 34's (setup +0.328 ns, hold +0.081 ns, 33.3 mW), so
nothing new was recorded. Runs 33 and 34 were made from commit 9a19933 with
the ECO fix of commit eb30bef, and this run used the configuration of commit
33baca0. Both levels therefore sign off on that layout, each in a run of its
own. The release run that follows repeats both in one ``make signoff``.
