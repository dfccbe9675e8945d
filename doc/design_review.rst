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
