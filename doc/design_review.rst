Design review
=============

The plan was read against the requirements alone, by reviewers who had no part
in it, and concrete cases were worked through it step by step: ordinary
operation, limits, errors, mode changes and the budgets. Each finding below was
shown with its failing case, and the plan was changed as stated. Findings R1 to
R9 come from the review of the first plan and S1 to S3 from the review of the
plan after those fixes. T1 to T3 come from the review of the partition's pin
placement off the grid's strap columns (runs 27 to 31), by a reviewer who had
no part in that change. Their fixes are in the flow from commit 9a19933 on.
E1 to E8 come from the review of release 1.1's ECO scripts and
configurations, against the requirements and the plan, by a reviewer who had
no part in the ECO; the findings rest on runs 42 and 43, and their fixes are
in the ECO that run 45 and the release run (runs 46 and 47) used. A1 to A6
come from the review of release 1.2's antenna ECO, its scripts, make rules
and configurations, against the requirements and the plan, by a reviewer
who had no part in it; they rest on run 50 and on clips of its GDS, and
their fixes are in the ECO that the release run (runs 52 and 53) used.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The input register captured a beat at E0 and the output register took
       it at E6, which made seven registers and a latency of seven cycles
       against the limit of six. A six-stage delay line would have made the
       bypass arm eight registers and the crossfade arm seven, so gates 120 to
       159 would have left a cycle early.
     - high
     - Six registers on both arms. The gate counter predicts the next gate and
       presents it as the read address, so the memories capture it on the
       input register's edge. The delay line has four stages, and latency is
       defined from port to port.
     - bench run ``latency``, timing of the crossfade arm
   * - R2
     - Results-ready was cleared only when the next window started. After a
       reload that spanned four PRIs, the first line was blended with results
       400 µs old, and an early line with the previous PRI, with no status
       bit set.
     - high
     - Results are used once. Ready is set by the 160th result write,
       consumed by the next blended first beat, and cleared by ``RUN``
       clearing, by any data write and by power-down. ``LATE`` and
       ``OVERRUN`` are defined on that basis.
     - bench runs ``reload`` and ``late``
   * - R3
     - Clearing ``RUN`` did not stop a PRI in progress, so coefficient writes
       accepted soon after met lane reads on the bank's single port for about
       1,500 cycles. A bus reset alone in mid-PRI did the same.
     - high
     - A core-side load-enable level (domain on, core out of reset, ``RUN``
       clear, every lane idle) gates the loader. Clearing ``RUN`` aborts the
       PRI in progress. A data write while load-enable is low gets SLVERR and
       changes nothing.
     - bench runs ``loader`` and ``bus_reset``
   * - R4
     - A core reset during the power handshake skipped the step that clears
       ``RUN`` and ``COEF_VALID``. After power-up the lanes used the banks'
       power-up contents as coefficients, and software saw no reason to
       reload.
     - high
     - ``RUN`` and ``COEF_VALID`` are qualified by a core-side domain-on
       level that is low in reset and in every state but ``ON``. ``pwr_ack``
       has a stated safe value while the core is in reset.
     - bench run ``core_reset``
   * - R5
     - The partition's chains leave through top clamps whose enable, like
       ``sw_rst_n``, came from a scanned register. Six of the eight chains
       would have shifted out corrupted data or been reset during the shift.
     - high
     - While ``test_mode`` is high the clamps are open and ``sw_rst_n``
       follows the reset bypass. The shift constraints hold ``test_mode`` and
       ``scan_en`` at 1.
     - scan shift simulation through every chain of the final netlists
   * - R6
     - Weight writes were not refused, so during a core reset alone or with
       the domain off a write returned OKAY and was lost, replayed or hung the
       bus.
     - high
     - The load-enable rule of R3 covers weight writes too, and the bus sees
       load-enable low while the core is in reset.
     - bench runs ``loader``, ``core_reset`` and ``bus_reset``
   * - R7
     - A line one PRI late, as from a compressor that lags a whole PRI, was
       blended with the next PRI's results and set no bit.
     - medium
     - The one-shot ready of R2, with ``OVERRUN`` for unconsumed results that
       a new window drops and ``LATE`` for a line with nothing ready. S1
       replaced this fix.
     - bench run ``late``
   * - R8
     - TopMetal2 is horizontal and the partition's abstract blocks TopMetal1,
       so the south VDD taps reached no VDD load and the north VDD_SW taps
       did not reach the partition. The planned 20 µm west channel had no
       supply for the repeaters of its 1.7 mm scan nets. Stock straps would
       have used up the top's IR share at about 90 mA.
     - high
     - An always-on ring of west, east and south channels, each side channel
       with a VDD and VSS pair of TopMetal1 straps. TopMetal1 VDD_SW straps in
       the strip abut the partition's pin straps. Straps are widened to suit
       the measured power.
     - sign-off grid and ir at both levels, drop at each tap
   * - R9
     - A window is 480 of the sample buffer's 512 words, so a rule that the
       writer fills only the half that the lanes are not reading left the
       next PRI's samples nowhere to go at a short PRI.
     - medium
     - One window, overwritten in place. The minimum PRI of 4,600 cycles is
       part of the neighbours' timing contract. A first sample that arrives
       while the lanes are processing aborts them and sets ``OVERRUN``.
     - bench run ``overrun``
   * - S1
     - With the fix of R7, a range stream that lags by one PRI lost the first
       results to ``OVERRUN`` and was then blended, line after line, with the
       results of the following PRI.
     - high
     - A two-bit PRI number on ``ddc_lp_pri`` and ``rng_in_pri``. Results are
       used only by the line with the matching number, and results-ready is
       cleared on every window complete.
     - bench run ``late``
   * - S2
     - ``pwr_ack`` stayed high during power-up, so a sequencer that requested
       power-down again could remove the rail of a domain whose clamps were
       about to open.
     - high
     - ``pwr_ack`` falls on the edge that leaves ``OFF``, while the clamps are
       still raised. A request during power-up returns the controller to
       ``OFF``, and the clamps open only on entering ``ON`` with ``pwr_req``
       low.
     - bench runs ``power`` and ``core_reset``
   * - S3
     - Asynchronous assertion of one domain's reset could change registers
       that the other domain reads inside their setup window, on a path that
       no timing check covered.
     - medium
     - Each reset synchronizer passes assertion as well as release, so every
       reset edge is a timed clock edge. The minimum reset lengths count the
       synchronizer cycles.
     - recovery and removal checks in every mode, bench run ``resets``
   * - T1
     - Each of the 15 VSS via stacks on the partition's boundary rails reaches
       past the outline, by 0.10 to 0.31 um on Metal2 to Metal5 and 0.63 um
       on TopMetal1, and the abstract's obstructions end at the outline. A top
       wire on the Metal5 track next above the partition's north edge
       (y = 1,550.22 um) is legal to the router and lies 0.01 um from the pad
       of the stack at x = 916.3 to 923.7 um. The routed top has no shape
       that close.
     - medium
     - routing obstructions 1 um deep outside the partition's north and
       south edges over each of its supply columns, found from the
       partition's TopMetal1 pins, at the top's grid stage
     - sign-off's DRC of the top (runs 35 and 38), with the
       partition as a black box whose metal near the top's shapes is kept,
       so that spacing to it is checked
   * - T2
     - Without group order the pin placer orders each partition group by
       itself: ``xf_c_i[0]`` stands 175 um from ``xf_c_i[1]``, and the sample
       bus runs ``[9:2]``, ``[27:20]``, ``[1]``, ``[19:10]``, ``[0]``. The
       top's pins keep bus order, so the net of ``in_i_q[0]`` runs 293 um
       against 150 to 236 um for the other bits. No timing or routing check
       fails.
     - low
     - each group placed pin by pin in bus order on the free Metal2 tracks
       of its stretch, the strap columns skipped
     - the partition's pins stage, which places every pin itself
   * - T3
     - The western gap of row N is split in thirds, so the sample bus gets
       exactly 38 Metal2 slots for its 38 pins. With its stretch 3 um
       shorter the pin placer put ``smp_we`` on Metal4 without a message.
     - low
     - the gap shared in proportion to the pin counts, every partition pin
       on Metal2, and the pins stage fails on a group with under 10% spare
       tracks (seen to fail with the sample bus given 60% of its stretch)
     - the pins stage's own check
   * - E1
     - The partition's start and final DEF of run 43 differ on 79 nets that
       have no changed pin or cell, eight of them clock nets (for example
       ``clknet_leaf_22_clk_core``): the detailed router rips up neighbours
       to clear its own violations. Sign-off counts 289 rerouted nets where
       the ECO counted 210 touched ones.
     - medium
     - none in the router, which has no way to hold a net. The ECO's counts
       are named nets touched, the record states the difference, and the
       partition's [frozen] table keeps no wiring layers. Timing, DRC and
       LVS are signed off on the rerouted wires.
     - sign-off's ``nets_rerouted`` and every sign-off check of run 46
   * - E2
     - The clock stage's extraction was made in the same recipe as the
       stage, and its stamp did not list ``eco/extract.tcl``, ``eco/rc.tcl``
       or the corner factors. With ``ECO_RC_SLOW`` changed, the repair ran
       again on SPEF scaled by the old factor.
     - medium
     - each extraction is a stamped target of its own on the extraction
       script, the factors and the rules
     - make's stamps; run 46 from an empty build/
   * - E3
     - The partition's slow and fast SPEF views of release 1.1, and the
       views' README, said resistance and capacitance were scaled by 1.11
       and 0.89, the flow's factors, while the ECO keeps resistance and
       scales capacitance by 1.12 and 0.88.
     - low
     - ``make eco-views`` writes the ECO's factors into the partition's
       SPEF notes; the top's views keep release 1.0's
     - build/eco/bzf_sw/views/README.rst of run 46
   * - E4
     - ``make eco-layout`` with build/ empty stopped at the top, because
       nothing built release 1.0's partition views first.
     - low
     - ``make eco-layout`` runs ``make layout`` first
     - run 46, from an empty build/
   * - E5
     - The stage's change counts left out the antenna diodes, which are
       added after the counts were taken.
     - low
     - cells and nets are counted after antenna repair and fill, fill cells
       aside
     - each stage's ``*.changes.txt``
   * - E6
     - The antenna loop stopped after three rounds whatever remained, and
       nothing read its report.
     - low
     - the stage fails if ``check_antennas`` still finds a violation
     - not seen to fail: no run has left one
   * - E7
     - ``make eco-flat`` fell back to the flow's extraction where sign-off's
       was missing or stale and still passed, on parasitics scaled two
       different ways.
     - low
     - ``FLAT_SIGNOFF_ONLY`` makes flat timing fail unless both levels have
       sign-off's extraction of the same database
     - seen to fail on release 1.0's folders, which have no sign-off run
   * - E8
     - Nothing bounded where legalization put the moved clock buffers, or
       checked that they ended apart.
     - low
     - the place stage fails if a buffer lands over 20 um from its target
       or within 30 um of another
     - seen to fail with 200 um asked for
   * - A1
     - ``make antenna-probe`` passed relative paths, and KLayout takes a
       relative report path from the input's folder. It could not write the
       report, still exited 0, and the reader then failed on a missing file
       in a clean build, or read an old report left in the folder and
       passed a failing layout (0 markers on a clip holding the 204.4 gate).
     - high
     - the probe makes both paths absolute, deletes the old report first,
       and fails on KLayout's exit, an error in its log or a missing report
     - seen to fail on a missing top cell, and to report the clip's 80
       markers through relative paths
   * - A2
     - ``eco/antenna.mk`` set ``ANTENNA_TOP`` to its build folder, which
       overrode the top cell of ``make antenna-strict``, so that probe
       stopped with ``Cell name build/antenna/bzf not found``.
     - medium
     - the build folders are ``ANTENNA_TOP_BUILD`` and
       ``ANTENNA_PARTITION_BUILD``
     - ``make -n antenna-strict`` and ``make -n antenna-probe``
   * - A3
     - Two listed pins on one net (lane 4's and lane 3's sample buffer
       ``A_DIN[0]``, both on ``net20004``) gave the net twice, each from
       the original routing, and the wire encoder kept the last: lane 4's
       jumper was lost without an error.
     - low
     - the jumpers of every listed pin of a net go into one statement, and
       the encoder stops on a net listed twice
     - seen with those two pins (one statement, four Via4) and with a
       doubled list
   * - A4
     - A reporting ratio over 200 was accepted and hid violations (0
       markers at 255 on the clip holding the 204.4 gate).
     - low
     - the probe refuses a reporting ratio over the limit
     - seen to fail at 255
   * - A5
     - The encoder's read-back compared patches by position only and did
       not read wire types, so a wrong patch offset or a FIXED wire written
       back as ROUTED would have passed.
     - low
     - the read-back stops on any wire that is not ROUTED, and the jumper
       script stops on routing with a wire type or option that it does not
       write back. Patch offsets are not read back, since the Tcl binding
       of the decoder gives no patch; the final DEF of each release is
       compared instead, and differs only in the ten jumper lines.
     - run 50's DEF comparison
   * - A6
     - The integration notes still gave both pins as over 200, and named
       only release 1.1's views.
     - low
     - both sections state release 1.2
     - doc/integration.rst
