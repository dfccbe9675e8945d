Antenna probe on release 1.1
============================

Sign-off's antenna check runs the kit's deck, which takes a net that has
any diode at all as protected and judges it against the higher limit for
protected gates. OpenROAD's ``check_antennas`` likewise counts the driver's
diffusion at every layer. A gate whose driver is joined only through a
higher metal is therefore passed by both, although the lower layers are
etched while the gate has no discharge path. ``make antenna-strict``
(``scripts/antenna_strict.sh``) runs the kit's deck with one change: a diode
protects only the layers that already reach it, and every other gate is
held to the cumulative limit of 200 (Ant.b). The change is made at run time
from the kit's own deck, and the script stops if the deck no longer has the
lines that it changes.

The probe was run on the top's GDS of run 49 (release 1.1, 16 minutes, one
thread, 2.9 GB). It was also run on release 1.0's GDS of both levels and on
release 1.1's partition GDS from the working build. Every run gives the
same 16 markers: two memory input pins, each gate of two fingers, reported
at Metal4 and again at each higher layer.

.. code-block:: text

   antenna_strict: Ant.b_Metal4 at (1325.655,1398.51) ratio 204.4
   antenna_strict: Ant.b_Metal4 at (2092.11,178.295) ratio 243.6
   antenna_strict: 16 markers, worst ratio 243.6 against 200

.. list-table::
   :header-rows: 1

   * - Pin
     - Net, driver
     - Ratio
     - Cause
   * - ``g_lane[4].u_lane.u_samp.u_macro/A_ADDR[1]``
     - net20091, place20091
     - 243.6
     - 185 um of Metal4 between the pin and a Metal5 run to the driver
   * - ``u_weight.u_macro/A_DIN[15]``
     - net21132, load_slew21138
     - 204.4
     - 147 um of Metal4 between the pin and a Metal5 run to the driver

The nets were identified from the markers' positions, the memories' pins
and the routed DEF; the Metal4 lengths give the deck's Metal4 ratios
(184.3 and 147.0) at the LEF gate area of 0.20 um2. OpenROAD reads the
first net at a cumulative ratio of 346 on Metal4 against a required 56,544,
which is the limit for a gate with the driver's diffusion attached, so its
antenna repair placed no diode there. No net at the top and no net that the
ECO touched is reported. Both nets are routed the same way in release 1.0.

The fix is a diode beside each pin (``sg13g2_antennanp``), with both nets
routed again, in a later ECO on the partition. It was not made in release
1.1, whose layout and sign-off stand as run. The probe is not part of
``make signoff``, and it fails on release 1.1's GDS until the fix is made.
It was seen to fail on a copy of the kit's deck without one of the lines
that it changes, and on a report with no items section.
