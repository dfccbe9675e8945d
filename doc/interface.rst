Interface
=========

Quadrille-BZF sits in the range stream between a long-pulse compressor and the
detector of a coastal surveillance radar. It takes both down-converter streams,
computes the eclipsed gates 0 to 159 from the short pulse and from the received
part of the long pulse, and blends the result into the range stream with a
fixed latency of six core cycles. Sizes and the reasons for them are derived
in Plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 115 MHz (8.6956 ns).
   * - ``clk_bus``
     - in
     - Bus clock, 57.5 MHz, divided from the core source outside the block.
       Its rising edges coincide with every second rising edge of ``clk_core``.
       The phase of the division is not known inside the block.
   * - ``rst_core_n``
     - in
     - Core-domain reset, active low, asynchronous at the port.
   * - ``rst_bus_n``
     - in
     - Bus-domain reset, active low, asynchronous at the port.

Each reset passes through a two-flop synchronizer on its own clock, for
assertion as well as for release. The synchronizer output resets its domain
shortly after the second edge of that clock following the change at the port,
so a reset of one domain never changes a register of the other domain out of
step with its clock. Both clocks must run while a reset is asserted, and
nothing in a domain is reset before its clock has made two edges. While
``test_mode`` is high the synchronizers are bypassed and the port resets the
domain directly.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - two synchronizer cycles, the six-register range pipeline, four
       core cycles for the bus to see load-enable fall, and four cycles of
       margin
   * - ``rst_bus_n``
     - 8 ``clk_bus`` cycles
     - two synchronizer cycles and the loader handshake, which the core sees
       for two core cycles per bus cycle

A shorter pulse is not allowed. Both resets together follow the same rules,
each at its own minimum length.

.. list-table:: Outputs during and after reset
   :header-rows: 1

   * - Outputs
     - Reset
     - While the domain is in reset
     - After release
   * - ``rng_out_valid``, ``rng_out_first``, ``rng_out_pri``,
       ``rng_out_i``, ``rng_out_q``
     - ``rst_core_n``
     - 0
     - From the third ``clk_core`` edge after ``rst_core_n`` rises, the
       input of six edges earlier, unblended
   * - ``pwr_ack``
     - ``rst_core_n``
     - 1
     - Stays 1 until the power controller leaves ``OFF``
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - ``rst_bus_n``
     - 0
     - 1 from the third ``clk_bus`` edge after ``rst_bus_n`` rises
   * - ``s_axi_bvalid``, ``s_axi_rvalid``, ``s_axi_bresp``,
       ``s_axi_rdata``
     - ``rst_bus_n``
     - 0
     - 0 until the first response
   * - ``s_axi_rresp``
     - none
     - 0 (OKAY) at all times
     -
   * - ``scan_out[5:0]``
     - ``rst_core_n``
     - 0, because the core reset raises the clamps
     - 0 until the clamps open
   * - ``scan_out[6]``, ``scan_out[7]``
     - ``rst_core_n``, ``rst_bus_n``
     - the reset value of the last register of chain 6 or 7
     - the same until that register is written

In the RTL ``scan_out`` is tied to 0, and scan insertion connects it to the
last register of each chain. That register has an asynchronous reset, so
``scan_out`` is known from reset on in the netlists.

.. list-table:: Effect of each reset alone
   :header-rows: 1

   * - State
     - ``rst_core_n`` alone
     - ``rst_bus_n`` alone
   * - range stream
     - ``rng_out_*`` are 0 as above. After release, lines pass unchanged
       until software has reloaded, set ``RUN`` and a window has been
       processed.
     - A blended line passes unchanged from the first beat after the core
       sees ``RUN`` fall. Beats already blended leave as blended.
   * - down-converter streams
     - Samples are dropped, and the window in progress is lost. After release
       each stream is ignored until its next first sample.
     - not affected. Windows still complete, but none is processed while
       ``RUN`` is clear.
   * - bus slave
     - Keeps running. ``STATUS``, ``EVENTS`` and ``PRI_CYCLES`` return to 0.
       ``RUN`` and ``COEF_VALID`` are cleared. ``COEF_ADDR`` and
       ``WEIGHT_ADDR`` keep their values. Data writes get SLVERR, and a data
       write waiting for the core completes with SLVERR.
     - Every ready and valid output is 0. ``CTRL``, ``COEF_ADDR`` and
       ``WEIGHT_ADDR`` return to 0. ``STATUS``, ``EVENTS`` and
       ``PRI_CYCLES`` keep the core's values. A transfer in progress gets no
       response, and a data write in progress may or may not have been
       stored.
   * - processing
     - aborted, results-ready cleared
     - aborted because ``RUN`` falls, ``BUSY`` low within 16 core cycles,
       results-ready cleared
   * - coefficient banks and weight table
     - Contents are kept while VDD_SW stays up, but ``COEF_VALID`` is
       cleared, so software reloads.
     - Contents are kept.
   * - power controller
     - Enters ``OFF`` at once, without draining: clamps raised,
       ``sw_rst_n`` asserted, ``pwr_ack`` high. After release it follows the
       handshake inputs, and powers the domain up again if ``pwr_req`` is low
       and ``pwr_rail_good`` high.
     - not affected
   * - ``LATE`` and ``OVERRUN``
     - cleared
     - kept

No port accepts a transfer while the logic behind it is in reset. After
``rst_bus_n`` the ready outputs rise on the third ``clk_bus`` edge after the
port rises, so the first address, data or read handshake completes on the
fourth edge at the earliest. A master that holds its valid earlier waits, and
nothing it offers is lost. The core-side streams have no flow control. After
``rst_core_n`` the input registers capture again from the third ``clk_core``
edge after the port rises, and a sample offered before that edge is dropped.

Range stream
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``rng_in_valid``
     - in
     - Beat valid. A beat may come in every ``clk_core`` cycle.
   * - ``rng_in_first``
     - in
     - Gate 0 of a line. Meaningful with ``rng_in_valid``.
   * - ``rng_in_pri[1:0]``
     - in
     - PRI number of the line, modulo 4. Meaningful on the first beat.
   * - ``rng_in_i[15:0]``, ``rng_in_q[15:0]``
     - in
     - Compressed sample, two's complement.
   * - ``rng_out_valid``, ``rng_out_first``, ``rng_out_pri[1:0]``,
       ``rng_out_i[15:0]``, ``rng_out_q[15:0]``
     - out
     - The input stream delayed by exactly six ``clk_core`` cycles, with the
       eclipsed gates replaced as below.

A value that the compressor launches on edge N is launched on ``rng_out_*``
on edge N+6, in every cycle, valid or not, for every gate and in every power
state. Only the I and Q fields of a valid beat of a blended line can differ
from the input. Gates count valid beats from the first beat (gate 0). Beats
before the first first beat after reset count as gates 160 and above.

.. list-table:: Output of a blended line
   :header-rows: 1

   * - Gate g
     - ``rng_out_i``, ``rng_out_q``
   * - 0 to 119
     - R[g], the result of the block
   * - 120 to 159
     - c + w[g] (R[g] - c), where c is the compressor's value
   * - 160 and above
     - c

A line is blended when, at its first beat, all of the following hold: ``RUN``
and ``COEF_VALID`` are set, the domain is on, results are ready, and
``rng_in_pri`` equals the PRI number of the window that produced them. The
first beat then consumes the results, which are used by this line only. The
rest of the line stays blended up to gate 159, unless one of these ends it
first: a new first beat, a window that completes (``OVERRUN``), ``RUN``
clearing, or the domain leaving the on state. The remaining beats then pass
unchanged. A first beat launched on the edge on which the results become ready
is not yet blended, and one launched on the next edge is.

A first beat that does not start a blended line sets ``LATE`` if ``RUN`` is set
and the results of at least one window have become ready since ``RUN`` was
last set from 0 to 1. That covers a line that comes before its results, a line
whose PRI number does not match the ready results (such as a compressor that
lags a whole PRI), and a first beat that cuts a blended line short. Results
that do not match are kept for the line that they belong to.

Arithmetic
~~~~~~~~~~

Samples are 14-bit, coefficients 10-bit and range values 16-bit, all two's
complement, I and Q. A complex product is (a + jb)(c + jd) = (ac - bd) +
j(ad + bc), with no conjugate. Sums are exact. A result is rounded by adding
256 and shifting right arithmetically by 9, then saturated to 16 bits.

* Short-pulse filter, gates 0 to 159: s[g] = sum over k = 0..15 of p[k]
  x_sp[g + k].
* Mismatched filter, gates 1 to 119: m[g] = sum over k = 0..g-1 of h_g[k]
  x_lp[120 + k]. m[0] = 0.
* Result: R[g] = m[g] + w[g] (s[g] - m[g]) for g < 120, and R[g] = s[g] for
  120 <= g < 160.

A weight is 16 bits, unsigned: w = 1 when bit 15 is set, and otherwise w =
bits 14:0 divided by 32768. A blend a + w (b - a) is computed as a + ((W (b - a)
+ 16384) >> 15), with W the weight as an integer (32768 for 1) and an
arithmetic shift, so it stays between a and b and needs no saturation.

Down-converter streams
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ddc_lp_valid``, ``ddc_sp_valid``
     - in
     - Sample valid, long-pulse and short-pulse stream. At most one valid
       sample in any four consecutive ``clk_core`` cycles on each stream.
   * - ``ddc_lp_first``, ``ddc_sp_first``
     - in
     - Sample 0 of a PRI. Meaningful with valid.
   * - ``ddc_lp_pri[1:0]``
     - in
     - PRI number, modulo 4. Meaningful on the long-pulse first sample.
   * - ``ddc_lp_i[13:0]``, ``ddc_lp_q[13:0]``, ``ddc_sp_i[13:0]``,
       ``ddc_sp_q[13:0]``
     - in
     - Samples, two's complement.

The block keeps samples 0 to 239 of each stream. A first sample restarts its
stream's count, and samples after 239 are ignored, as are samples before the
first first sample after a core reset. The window is complete when sample 239
of both streams has been written. Window complete is registered on the second
``clk_core`` edge after the input register captures the later of the two
samples 239, or the third when the short-pulse sample 239 comes in the same
cycle as a long-pulse sample that is kept. The window takes the PRI number of
its long-pulse first sample. A first sample that comes before the window in
progress is complete drops that window, and no flag is set.

A sample that arrives before ``DOMAIN_ON`` rises may not be stored, so a
window that began earlier would be processed from stale buffer contents.
Software sets ``RUN`` only after the reload of Integration, section Software,
which outlasts any such window.

On window complete, results still ready are dropped (and ``OVERRUN`` is set
if they were never consumed), a blended line that has not reached gate 160
ends (``OVERRUN``), and processing starts if ``RUN`` and ``COEF_VALID`` are
set and the domain is on. If the lanes are still stopping after an abort,
processing starts as soon as they are idle.

A first sample on either stream while processing runs or waits to start
aborts the processing and sets ``OVERRUN``. The new window is processed once
complete.

Timing contract for the neighbours
----------------------------------

* A PRI starts with the long-pulse first sample, and the short-pulse first
  sample follows within 16 core cycles. Samples 0 to 239 of both streams
  arrive within 2,290 core cycles of the PRI's start (12 MS/s on average).
* A PRI lasts at least 4,600 core cycles (40 us), from first sample to first
  sample.
* The line of PRI n starts no earlier than 4,600 core cycles after that PRI's
  first sample, and reaches gate 160 before the window of PRI n+1 completes.
* Processing takes at most 2,300 core cycles from window complete to results
  ready with five lanes and 1,916 with six (the figure pri_cycles, readable
  in ``PRI_CYCLES``).

Power handshake
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pwr_req``
     - in
     - High to request VDD_SW off, low to request it on. Synchronous to
       ``clk_core``.
   * - ``pwr_rail_good``
     - in
     - VDD_SW is up and stable. Synchronous to ``clk_core``.
   * - ``pwr_ack``
     - out
     - The switched domain is clamped and held in reset. The sequencer may
       remove VDD_SW only while ``pwr_req`` and ``pwr_ack`` are both high.

The power controller is a state machine on ``clk_core``. Its outputs are
registers that take the values of the state being entered on the edge that
enters it.

.. code-block:: text

                 pwr_req               drained
         ON ---------------> DRAIN ---------------> CLAMP
         ^                                            |
         | 4 cycles                                   | next edge
         |                                            v
      RELEASE <------------ WAKE <----------------- OFF <---- rst_core_n
         |     16 cycles      |   pwr_req low and     ^
         |                    |   pwr_rail_good high  |
         +--------------------+-----------------------+
               pwr_req high or pwr_rail_good low

.. list-table:: Power controller states
   :header-rows: 1

   * - State
     - Clamps
     - ``sw_rst_n``
     - ``pwr_ack``
     - ``DOMAIN_ON``
   * - ``ON``
     - open
     - high
     - 0
     - 1
   * - ``DRAIN``
     - open
     - high
     - 0
     - 0
   * - ``CLAMP``
     - raised
     - high
     - 0
     - 0
   * - ``OFF``
     - raised
     - low
     - 1
     - 0
   * - ``WAKE``
     - raised
     - low
     - 0
     - 0
   * - ``RELEASE``
     - raised
     - high
     - 0
     - 0

.. list-table:: Transitions, first matching condition wins
   :header-rows: 1

   * - From
     - Condition sampled on the edge
     - To
   * - ``ON``
     - ``pwr_req`` high
     - ``DRAIN``
   * - ``DRAIN``
     - every lane idle, no blended beat in flight and the loader idle
       (load-enable low and no data write being stored)
     - ``CLAMP``
   * - ``CLAMP``
     - always
     - ``OFF``
   * - ``OFF``
     - ``pwr_req`` low and ``pwr_rail_good`` high
     - ``WAKE``
   * - ``WAKE``
     - ``pwr_req`` high or ``pwr_rail_good`` low
     - ``OFF``
   * - ``WAKE``
     - 16th cycle in ``WAKE``
     - ``RELEASE``
   * - ``RELEASE``
     - ``pwr_req`` high or ``pwr_rail_good`` low
     - ``OFF``
   * - ``RELEASE``
     - 4th cycle in ``RELEASE``
     - ``ON``
   * - any
     - ``rst_core_n`` (after its synchronizer)
     - ``OFF``

An unused state encoding returns to ``OFF`` on the next edge. ``pwr_req`` is
not read in ``DRAIN`` and ``CLAMP``. A request withdrawn there still ends in
``OFF``, and with the rail good the controller then powers up again through
``WAKE`` and
``RELEASE``, which clears ``RUN`` and ``COEF_VALID`` as any power cycle does.
``pwr_rail_good`` is not read in ``ON``, ``DRAIN`` and ``CLAMP``, so the
sequencer keeps VDD_SW up in those states.

Counted from the edge that first samples ``pwr_req`` high in ``ON``,
``DOMAIN_ON`` falls on that edge and no beat captured after it is blended.
``DRAIN`` lasts one to six cycles in the RTL, and two in an idle block with
``RUN`` clear, because load-enable falls one edge after ``DOMAIN_ON``. A
blended beat in flight holds it for up to six cycles, an abort of processing
for four and a loader write for three. The clamps are raised on the edge that
enters ``CLAMP`` and ``pwr_ack`` rises one edge later, on the second to seventh
edge after the request was sampled. Counted from the edge that samples
``pwr_req`` low and ``pwr_rail_good`` high in ``OFF``, ``pwr_ack`` falls on
that edge, ``sw_rst_n`` is released on edge 16 and the clamps open and
``DOMAIN_ON`` rises on edge 20. A request or a rail failure during ``WAKE`` or
``RELEASE`` raises ``pwr_ack`` on the edge that samples it, with the clamps
still raised.

The domain counts as on only in ``ON``. Leaving ``ON`` clears ``RUN`` and
``COEF_VALID``, aborts processing and clears results-ready, so software
reloads coefficients and weights after every power cycle. Until then the
range stream passes unchanged at the same latency. The clamps open only on
an edge that samples ``pwr_req`` low. The reset state is ``OFF``. While
``test_mode`` is high the clamps are open and ``sw_rst_n`` follows
``rst_core_n`` directly.

Bus
---

The slave is AXI4-Lite with an 8-bit address and 32-bit data, on ``clk_bus``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axi_awvalid``, ``s_axi_awaddr[7:0]``, ``s_axi_awprot[2:0]``
     - in
     - Write address. Address bits 1:0 and the prot bits are ignored.
   * - ``s_axi_awready``
     - out
     - Write address ready.
   * - ``s_axi_wvalid``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in
     - Write data. The strobes are ignored, so every write is a full write.
   * - ``s_axi_wready``
     - out
     - Write data ready.
   * - ``s_axi_bvalid``, ``s_axi_bresp[1:0]``
     - out
     - Write response, OKAY (0) or SLVERR (2).
   * - ``s_axi_bready``
     - in
     - Write response ready.
   * - ``s_axi_arvalid``, ``s_axi_araddr[7:0]``, ``s_axi_arprot[2:0]``
     - in
     - Read address. Address bits 1:0 and the prot bits are ignored.
   * - ``s_axi_arready``
     - out
     - Read address ready.
   * - ``s_axi_rvalid``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out
     - Read data. The response is always OKAY.
   * - ``s_axi_rready``
     - in
     - Read data ready.

One write and one read are in progress at a time, and the two are independent.
Write address and data may come in either order or together, and the write acts
on the edge on which the later of the two is taken. The write's ready outputs
then stay low until its response has been taken, and rise on the edge that
takes it. A register write is answered in the next cycle. A data write is
answered when the core has stored or refused it, at most 12 core cycles after
it was taken. A read takes its data on the edge that takes its address and is
answered in the next cycle, and ``s_axi_arready`` stays low until the data has
been taken, and rises on the edge that takes it.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset value
     - Reset by
   * - 0x00
     - ``CTRL``
     - RW
     - 0x0000_0000
     - ``rst_bus_n``
   * - 0x04
     - ``STATUS``
     - RO
     - 0x0000_0000
     - ``rst_core_n``
   * - 0x08
     - ``EVENTS``
     - RW1C
     - 0x0000_0000
     - ``rst_core_n``
   * - 0x0C
     - ``PRI_CYCLES``
     - RO
     - 0x0000_0000
     - ``rst_core_n``
   * - 0x10
     - ``COEF_ADDR``
     - RW
     - 0x0000_0000
     - ``rst_bus_n``
   * - 0x14
     - ``COEF_DATA``
     - WO, reads 0
     - none
     -
   * - 0x18
     - ``WEIGHT_ADDR``
     - RW
     - 0x0000_0000
     - ``rst_bus_n``
   * - 0x1C
     - ``WEIGHT_DATA``
     - WO, reads 0
     - none
     -
   * - 0x20
     - ``ID``
     - RO
     - 0x425A_0005 (constant)
     -
   * - 0x24 to 0xFC
     - unmapped
     - reads 0, writes ignored
     -
     -

Every access is answered OKAY except a data write that is refused or cut
short by ``LOAD_EN`` falling, which gets SLVERR. Bits that the
table below does not list read 0 and ignore writes. A write to a read-only
register is ignored.

.. list-table:: Register fields
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Description
   * - ``CTRL``
     - 0
     - ``RUN``
     - RW
     - 0
     - Processing and blending enabled. Reads 0 while ``DOMAIN_ON`` is 0, a
       write of 1 then is stored as 0, and the bit is cleared when the domain
       leaves the on state.
   * - ``CTRL``
     - 1
     - ``COEF_VALID``
     - RW
     - 0
     - Coefficients and weights are loaded. Same rule as ``RUN``, and
       cleared by every accepted data write.
   * - ``STATUS``
     - 0
     - ``DOMAIN_ON``
     - RO
     - 0
     - The power controller is in ``ON``.
   * - ``STATUS``
     - 1
     - ``LOAD_EN``
     - RO
     - 0
     - Data writes are accepted.
   * - ``STATUS``
     - 2
     - ``BUSY``
     - RO
     - 0
     - Processing runs, waits to start, or the lanes are still stopping.
   * - ``STATUS``
     - 3
     - ``READY``
     - RO
     - 0
     - Results are ready and not yet consumed.
   * - ``STATUS``
     - 5:4
     - ``READY_PRI``
     - RO
     - 0
     - PRI number of the window whose processing finished last.
   * - ``EVENTS``
     - 0
     - ``LATE``
     - RW1C
     - 0
     - Sticky, set as in section Range stream. Writing 1 clears it.
   * - ``EVENTS``
     - 1
     - ``OVERRUN``
     - RW1C
     - 0
     - Sticky, set as in sections Range stream and Down-converter streams.
       Writing 1 clears it.
   * - ``PRI_CYCLES``
     - 11:0
     - ``PRI_CYCLES``
     - RO
     - 0
     - Core cycles from window complete to results ready of the processing
       that finished last. Saturates at 4,095.
   * - ``COEF_ADDR``
     - 1:0
     - ``SLOT``
     - RW
     - 0
     - Slot of the next coefficient write, 0 to 2.
   * - ``COEF_ADDR``
     - 10:2
     - ``WORD``
     - RW
     - 0
     - Bank word of the next coefficient write.
   * - ``COEF_ADDR``
     - 18:16
     - ``LANE``
     - RW
     - 0
     - Lane whose bank is written, 0 to LANES - 1, or 7 for every lane.
   * - ``COEF_DATA``
     - 9:0
     - I
     - WO
     -
     - Real part of the coefficient.
   * - ``COEF_DATA``
     - 25:16
     - Q
     - WO
     -
     - Imaginary part of the coefficient.
   * - ``WEIGHT_ADDR``
     - 7:0
     - ``GATE``
     - RW
     - 0
     - Gate of the next weight write.
   * - ``WEIGHT_DATA``
     - 15:0
     - weight
     - WO
     -
     - Weight w[``GATE``] as in section Arithmetic.
   * - ``ID``
     - 7:0
     - lanes
     - RO
     - 5
     - Number of lanes (LANES).
   * - ``ID``
     - 31:16
     - code
     - RO
     - 0x425A
     - Identification code.

A write to ``COEF_DATA`` stores one coefficient in slot ``SLOT`` of word
``WORD`` of the bank of lane ``LANE``, leaving the other slots unchanged, and
then advances ``SLOT`` (after 2, to 0 of the next word, with ``WORD`` wrapping
from 511 to 0). A write to ``WEIGHT_DATA`` stores w[``GATE``] and advances
``GATE``, which wraps from 255 to 0. Both are data writes. A data write is
refused with SLVERR, and changes nothing, while ``LOAD_EN`` is low, or with
``SLOT`` 3 or a lane number that the block lacks (5 and 6 at five lanes). An
accepted data write clears ``COEF_VALID`` and results-ready. A write answered
with SLVERR does not advance the address.

``LOAD_EN`` is high only while the domain is on, the core is out of reset,
``RUN`` is clear, every lane is idle and no blended beat is in flight or being
read. A data write therefore never waits on the switched domain and never
meets a lane or crossfade read. If ``LOAD_EN`` falls while a data write waits
for the core, the write completes with SLVERR and may or may not have been
stored. ``COEF_VALID`` is then cleared anyway.

Coefficient layout
~~~~~~~~~~~~~~~~~~

Gate g is processed by lane g mod LANES. Each lane's mismatched-filter
coefficients are packed in job order, gates ascending and taps ascending, at
coefficient index n = 0, 1, 2 and so on, which is ``WORD`` = n / 3 and
``SLOT`` = n mod 3. The 16 short-pulse taps p[k] stand at ``WORD`` = 506 +
k / 3 and ``SLOT`` = k mod 3 of every bank, written once with ``LANE`` 7.

Where requests meet
-------------------

In this table W is the ``clk_core`` edge that registers window complete and
F = W + ``PRI_CYCLES`` the edge on which the results become ready. A value
launched on edge N is captured on edge N+1.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - write address and write data
     - The order is free. The write acts once both have been taken.
   * - a read and a write of one register taken on the same edge
     - The read returns the value before the write.
   * - a write and a read in progress together
     - They proceed independently. A read taken while a data write waits
       for the core returns ``COEF_ADDR`` or ``WEIGHT_ADDR`` before or after
       the advance.
   * - a second write while a write is in progress
     - It waits, since the write's ready outputs stay low until the
       response has been taken.
   * - a write of 1 to ``EVENTS`` and the event in the same core cycle
     - The bit stays set. The clear acts in the first core cycle of the bus
       cycle, so an event in the second core cycle also stays set.
   * - a ``CTRL`` write of 1 and the domain leaving the on state
     - ``RUN`` and ``COEF_VALID`` read 0 from the first bus edge on which
       the domain is not on.
   * - a data write and a lane or crossfade read of one memory
     - cannot meet, because of the ``LOAD_EN`` rule
   * - a data write and a power-down request or a core reset
     - The write is answered with OKAY, in which case it was stored and the
       address advances, or with SLVERR, in which case it may or may not
       have been stored and the address does not advance. A write that the
       core stored before ``LOAD_EN`` fell gets OKAY, except against a core
       reset. The power controller leaves ``DRAIN`` once the loader is idle.
   * - a crossfade read and a collector read of the weight table
     - The crossfade reads. The collector waits a cycle and tries again.
   * - a collector write and a crossfade read of the result buffer
     - cannot meet, because a window that completes ends any blended line
       before its processing starts
   * - a ``RUN`` write of 0 and a window that completes in the same cycle
     - Processing starts and is aborted at once, or does not start.
       Results-ready stays clear either way.
   * - a ``CTRL`` write that sets ``RUN`` or ``COEF_VALID`` and window
       complete
     - The window is processed if the write was taken on or before W.
   * - ``RUN`` clearing, or the domain leaving the on state, in the cycle in
       which processing finishes
     - The processing either finishes, setting ``PRI_CYCLES`` and
       ``READY_PRI``, or is aborted. Results-ready stays clear either way.
   * - a first sample and window complete
     - A first sample launched on W-1 means processing does not start, and
       ``OVERRUN`` is set if ``RUN`` and ``COEF_VALID`` are set or the ready
       results were not consumed. One launched on W lets processing start,
       and then aborts it as in section Down-converter streams.
   * - a first sample and the end of processing
     - A first sample launched on F-2 or F-1 lets the results become ready,
       aborts nothing, leaves ``OVERRUN`` clear and restarts the stream's
       count. One launched on F-3 or earlier aborts the processing.
   * - a first beat and window complete
     - A first beat launched on W is not blended. ``LATE`` is set as for any
       first beat that does not start a blended line, and ``OVERRUN`` if the
       ready results were not consumed. A first beat launched on W-1 is
       blended, and window complete ends its line with ``OVERRUN``.
   * - a power-down request during a blended line
     - Beats already blended leave as blended before the clamps are raised,
       and the rest of the line passes unchanged.
   * - a request or a rail failure during ``WAKE`` or ``RELEASE``
     - The controller returns to ``OFF`` with the clamps still raised.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_mode``
     - in
     - Held high for a whole scan test. Bypasses the reset synchronizers,
       opens the clamps and ties ``sw_rst_n`` to ``rst_core_n``. Low in
       functional operation.
   * - ``scan_en``
     - in
     - Shift enable, and the test enable of the clock gates. Low in
       functional operation.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - Chains 0 to 5 run in the switched domain on ``clk_core``, chain 6
       through the top's ``clk_core`` registers and chain 7 through its
       ``clk_bus`` registers.

Scan test runs with the switched domain on. Both clocks shift at 25 MHz.
