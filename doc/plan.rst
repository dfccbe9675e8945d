Plan
====

Quadrille-BZF fills the blind zone of a coastal surveillance radar. The long
pulse lasts 10 µs, which is 120 samples at 12 MS/s, so the echoes of range
gates 0 to 119 return while it is still on air and the pulse compressor cannot
form them. A short pulse on a second frequency covers those gates. For each
pulse repetition interval (PRI) the block runs one mismatched filter per
eclipsed gate over the received part of its long-pulse echo, and a 16-tap
short-pulse filter for gates 0 to 159. It blends the two results and
crossfades them into the range stream that passes from the compressor to the
detector. The ports, registers and behaviour are specified in Interface.

The sample writer registers both down-converter streams and writes samples 0 to
239 of each into the sample buffer of each lane over one common write bus. When
sample 239 of both streams has been written, the window is complete and the
lanes start. Each lane reads its own coefficient bank and sample buffer and
runs its jobs back to back. The collector takes the short-pulse and mismatched
results of one gate at a time from the lanes in turn, blends them with the
weight table and writes one word per gate into the result buffer. When the
range line of that PRI arrives, the crossfade reads the result buffer and the
weight table at stream time and replaces gates 0 to 159. The bus slave and the
coefficient loader fill the banks and the weight table while the lanes are
stopped. The power controller answers the chip's power sequencer and clamps the
outputs of the switched domain.

Units and levels
----------------

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Level
     - Clock
     - Function
   * - ``bzf_axi``
     - top
     - ``clk_bus``
     - AXI4-Lite slave and the control and status registers
   * - ``bzf_loader``
     - top
     - ``clk_bus``, ``clk_core``
     - indirect coefficient and weight writes, three coefficients packed into
       a bank word, short-pulse taps broadcast to every bank
   * - ``bzf_pwrctl``
     - top
     - ``clk_core``
     - power handshake, clamp enable and ``sw_rst_n``
   * - ``bzf_writer``
     - top
     - ``clk_core``
     - input registers of both down-converter streams, sample counters,
       window framing and the common sample write bus
   * - ``bzf_stream``
     - top
     - ``clk_core``
     - range stream input and output registers, gate counter with next-gate
       prediction, four-stage delay line and output multiplexer
   * - ``bzf_lane``
     - partition
     - ``clk_core``, gated
     - job sequencer, coefficient unpacking, complex multiply-accumulate with
       two accumulators and result handoff
   * - ``bzf_collect``
     - partition
     - ``clk_core``
     - round robin over the lanes, blend below gate 120, result buffer writes
       and results-ready
   * - ``bzf_xfade``
     - partition
     - ``clk_core``, gated
     - stream-time reads of the result buffer and weight table, blend for
       gates 120 to 159

SRAMs, clock gates, clamps and reset synchronizers are instantiated behind the
wrappers ``bzf_sram_coef``, ``bzf_sram_samp``, ``bzf_sram_weight``,
``bzf_sram_result``, ``bzf_clkgate``, ``bzf_clamp`` and ``bzf_rst_sync``. Each
lane and the crossfade have their own clock gate, so an idle lane draws no
clock power.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Supply
     - Contents
     - Cells planned
     - Cells, first synthesis (run 01)
   * - ``bzf`` (top)
     - VDD, always on
     - bus slave and registers, loader, power controller, sample writer, range
       stream path, clamps, reset synchronizers and the partition
     - 3,000
     - 1,855
   * - ``bzf_sw`` (hardened partition)
     - VDD_SW, switched
     - LANES lanes with their coefficient banks and sample buffers, collector,
       crossfade, weight table and result buffer
     - 28,000
     - 39,196

Size
~~~~

LANES is the sizing parameter. Five and six lanes are accepted, and LANES is
set to the accepted value whose first synthesis comes nearest the estimate of
31,000 cells. LANES is 5.

Cells are counted without the buffers that ABC inserts, because they are
removed when the netlist enters OpenROAD (80,298 cells with them in the
partition's first synthesis, run 01). At five lanes the first synthesis gave
39,196 cells in the partition and 1,855 in the top, about 41,000 in all. Six
lanes were not synthesized. They add a lane with its arithmetic, bank and
sample buffer, so they can only come further from 31,000, and they would need
14 SRAMs and a new macro arrangement.

The count stands above 31,000 because the partition's arithmetic is larger
than its estimate of 28,000 cells. Every lane has a complex multiplier of
14-bit samples by 10-bit coefficients and two 31-bit accumulators, and the
collector and the crossfade each blend I and Q with a 16-bit weight. Booth
multipliers and parallel-prefix adders brought the partition to 34,798 cells
(run 04). The RTL then split each product into two partial products on
five-bit halves of the coefficient (run 05), and the last synthesis counts
38,744 cells in the partition and 1,855 in the top, 40,599 in all.

Processing of one PRI
---------------------

The block keeps samples 0 to 239 of both down-converter streams. The long-pulse
stream serves the mismatched filters and the short-pulse stream the
short-pulse filter.

.. list-table:: Jobs of one PRI
   :header-rows: 1

   * - Job
     - Gates
     - Taps
     - Samples used
     - Complex MACs
   * - mismatched filter
     - 1 to 119
     - g for gate g
     - long pulse 120 to g + 119
     - 7,140
   * - short-pulse filter
     - 0 to 159
     - 16, the same for all gates
     - short pulse g to g + 15
     - 2,560

Gate 0 has no received echo, so its mismatched result is 0 and costs nothing.
Gate g is processed by lane g mod LANES. A lane performs one complex
multiply-accumulate per cycle and runs its jobs without waiting for data, so
its busy time is its MAC count plus the pipeline fill. With L lanes each lane
owns n = 120 / L eclipsed gates, and lane r performs L n (n - 1) / 2 + n r
mismatched MACs. At five lanes that is 5 × 276 + 24 r = 1,380 + 24 r, and at
six lanes 6 × 190 + 20 r = 1,140 + 20 r. The 160 short-pulse gates give 32 to
each lane at five lanes. At six lanes lanes 0 to 3 get 27 and lanes 4 and 5
get 26, at 16 MACs each.

.. list-table:: Work and bank use per lane
   :header-rows: 1

   * - Lanes
     - Lane
     - Mismatched MACs
     - Short-pulse MACs
     - Total MACs
     - Bank words
   * - 5
     - 0
     - 1,380
     - 512
     - 1,892
     - 466
   * - 5
     - 1
     - 1,404
     - 512
     - 1,916
     - 474
   * - 5
     - 2
     - 1,428
     - 512
     - 1,940
     - 482
   * - 5
     - 3
     - 1,452
     - 512
     - 1,964
     - 490
   * - 5
     - 4
     - 1,476
     - 512
     - 1,988
     - 498
   * - 6
     - 0
     - 1,140
     - 432
     - 1,572
     - 386
   * - 6
     - 1
     - 1,160
     - 432
     - 1,592
     - 393
   * - 6
     - 2
     - 1,180
     - 432
     - 1,612
     - 400
   * - 6
     - 3
     - 1,200
     - 432
     - 1,632
     - 406
   * - 6
     - 4
     - 1,220
     - 416
     - 1,636
     - 413
   * - 6
     - 5
     - 1,240
     - 416
     - 1,656
     - 420

The totals add up to 9,700 MACs at either width. A lane's mismatched
coefficients are packed three to a word in job order from word 0, and the 16
short-pulse taps take the six words at the top of each bank (Interface,
section Coefficient layout). The busiest lane at five lanes holds 1,476
coefficients in 1,476 / 3 = 492 words, which with the six tap words makes 498
of the bank's 512 words. Words 492 to 505 stay free.

The figure pri_cycles runs from window complete to results ready. At five
lanes the busiest lane needs 1,988 cycles, and the limit of 2,300 cycles
leaves 312 cycles (14%) for the pipeline fill, the collector's round robin
and the last result write. At six lanes the busiest lane needs 1,656 cycles
against a limit scaled to 2,300 × 5 / 6 = 1,916 cycles.

The limit follows from the sample rate. At 12 MS/s a sample arrives every
115 / 12 = 9.58 core cycles, so a window of 240 samples takes 2,300 cycles,
and processing is held to the time in which one window arrives. The sample
buffers and the result buffer hold one PRI each and the writer overwrites the
window in place, so the next PRI must not begin before the lanes are done.
Sample 239 comes 239 × 9.58 = 2,290 cycles after the first sample and window
complete at most 2,294 cycles after it, and the results are ready at most
2,300 cycles after window complete, at 4,594 cycles. The shortest PRI that
keeps the writer behind the lanes is therefore 4,600 cycles (40 µs). The line
of PRI n can be blended only once its results are ready, so it starts no
earlier than 4,600 cycles after that PRI's first sample. It must reach gate
160 before the window of PRI n + 1 completes, which at the minimum PRI is
about 4,600 + 2,290 = 6,890 cycles after that first sample. A line of one beat
per cycle therefore has a start window of about 6,890 - 160 - 4,600 = 2,130
cycles at the minimum PRI, and the window widens by each cycle by which the
PRI is longer. These rules on the neighbours are stated in Interface, section
Timing contract for the neighbours.

Results are used once. The window takes the PRI number of its long-pulse first
sample, and only the line that carries the same number on ``rng_in_pri`` is
blended with them. The rules for results-ready, ``LATE`` and ``OVERRUN`` are
in Interface, section Range stream.

Range stream
------------

The range stream passes through six registers in series on both arms, for
every gate and in every power state. The bypass arm is the input register,
four delay stages and the output register in the top. The crossfade arm
leaves the input register for the partition and returns into the output
register through a clamp and the output multiplexer. The gate counter
predicts the next gate (the current gate plus one, held at 0 from gate 160
until the next first beat) and presents it as the read address. The result
buffer and weight table therefore capture the address on the same edge as the
input register captures the beat. The use-crossfade bit is decided at that
edge and travels with the beat, and the clamps are never raised while a beat
with the bit set is in flight.

Registers on the crossfade arm:

.. list-table::
   :header-rows: 1

   * - Edge
     - Top
     - Partition
   * - E0
     - input register, gate counter, use and mix bits
     - result buffer and weight table capture ``xf_rd_addr``
   * - E1
     - delay stage 1
     - read data, ``xf_use``, ``xf_mix`` and c captured at the pins
   * - E2
     - delay stage 2
     - R - c and the weight registered
   * - E3
     - delay stage 3
     - product
   * - E4
     - delay stage 4
     - sum, output register
   * - E5
     - output register: clamped ``xf_out`` or delay stage 4
     -

The compressor and the detector both have logic on the stream, and each takes
65% of the core period. That leaves 0.35 × 8.70 = 3.04 ns at each port,
counted from the mean clock arrival at the port registers, or 2.78 ns after
the 0.26 ns setup uncertainty. The input and output registers therefore stand
at the north pins in the always-on strip, with nothing but buffers between a
pin and its register. The paths inside the block have a full period. The
longest are the two crossings of the partition boundary on the crossfade arm,
from the input register to the partition's pin registers (E0 to E1) and from
the partition's output register through the clamp and the output multiplexer
to the output register (E4 to E5). The crossfade sits about 250 µm below the
strip, so each crossing spans that distance and the strip.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Registers
   * - ``clk_core``
     - lanes, collector, crossfade, SRAMs, sample writer, range stream path,
       power controller and the core side of the loader
   * - ``clk_bus``
     - bus slave, registers and the bus side of the loader

``clk_bus`` is divided from the core source outside the block and arrives on
its own port, with its rising edges on every second rising edge of
``clk_core``. Which of the two core edges is not known inside the block. The
two clocks are timed together as synchronous clocks, so paths between them
need no synchronizer. Either phase gives the same pairs of edges, one core
period apart at the closest, so one alignment in the constraints times both.
The logic is written so that either phase works. No signal that lasts a single
core cycle crosses into the bus domain, the core domain sees a bus signal for
two cycles, and the loader's handoff uses level and toggle handshakes.

``rst_core_n`` and ``rst_bus_n`` each pass through a two-flop synchronizer on
their own clock, for assertion as well as for release. The synchronizer output
resets its domain on a clock edge, so each reset edge is a timed clock edge.
A reset of one domain changes its registers only on its own clock, in step
with the other domain, and recovery and removal are checked at all reset pins
in all modes. Both clocks must therefore run while a reset is asserted. The
switched domain is reset by ``sw_rst_n``, which the power controller drives
from a ``clk_core`` register, so inside the partition it is a timed
synchronous input. While ``test_mode`` is high the synchronizers are bypassed
and ``sw_rst_n`` follows the bypass.

The partition's clock tree feeds 590 ungated registers and, through the six
clock gates, 3,149 gated ones. The tree builder takes each gate for a sink at
a leaf and builds the gate's own tree below it, which put the gated registers
about 1.2 ns after the rest. Each gate is therefore hung from the branch of
its own path whose arrival, plus the delay through the gate and its tree,
comes nearest the mean arrival of the ungated registers.

The minimum reset lengths in Interface, section Clocks and resets count the
synchronizer cycles. A core reset takes two ``clk_core`` cycles to pass the
synchronizer. It must then outlast the six-register range pipeline and the
four core cycles (two bus edges) in which the bus domain sees load-enable
fall, which adds up to 2 + 6 + 4 = 12 cycles. The specified 16 cycles keep
four cycles in hand. A bus reset takes two ``clk_bus`` cycles to pass its
synchronizer and must then outlast a loader transfer in progress. A data write
waits at most 12 core cycles for the core, which is six bus cycles, so the
minimum is 2 + 6 = 8 ``clk_bus`` cycles.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Clocks
     - ``test_mode``, ``scan_en``
     - Switched domain
   * - ``bzf``
     - ``func_on``
     - functional
     - 0, 0
     - on, clamps open
   * - ``bzf``
     - ``func_off``
     - functional
     - 0, 0
     - off, clamps raised
   * - ``bzf``
     - ``shift``
     - shift clock on both ports
     - 1, 1
     - on, clamps open
   * - ``bzf_sw``
     - ``func``
     - functional
     - none, 0
     - on
   * - ``bzf_sw``
     - ``shift``
     - shift clock
     - none, 1
     - on

In ``func_off`` the clamps' open input is held at its clamped value, so every
partition output is a constant and the top is timed as it runs with the domain
off. In ``shift`` each port is timed at half the shift period from its clock.
The partition has no ``test_mode`` port. Its shift mode differs from ``func``
in the clock and in ``scan_en``, which is also the test enable of its clock
gates.

Power domains and clamps
------------------------

The power intent is written in UPF (``power/bzf.upf``). It states two domains,
the top on VDD and the partition on VDD_SW, with the switch outside the block,
and a clamp to 0 on each output of the partition. Because the partition is
hardened with a grid of its own, all cells and SRAMs inside it are on VDD_SW
and all cells of the top are on VDD. Both rails have the same voltage, so no
level shifters are needed.

SG13G2 has no isolation cell. Each partition output therefore passes through
a clamp in the top, a plain AND gate of the kit instantiated behind
``bzf_clamp``, whose second input is low while the clamps are raised. No top
logic reads a partition output ahead of its clamp. The clamps of the range
stream and control outputs stand in the strip and those of the scan outputs in
the south channel. The partition's inputs need no clamp, because they drive
only gates of cells that are off.

The power controller sequences the domain in the order given by Interface,
section Power handshake. To power down it first stops new processing and lets
the lanes, any blended beat and any loader write finish (``DRAIN``), so that
no result, output beat or bus response is cut. It then raises the clamps
(``CLAMP``) before it asserts ``sw_rst_n`` and raises ``pwr_ack`` (``OFF``),
so that neither the reset nor the falling rail reaches top logic. To power up
it holds ``sw_rst_n`` once the rail is good (``WAKE``), then releases it behind
the raised clamps (``RELEASE``), so that the partition's outputs come from
registers that have left reset before the top sees them. It opens the clamps
only on entering ``ON``.

``pwr_ack`` falls on the edge that leaves ``OFF``, while the clamps are still
raised, and stays low through ``WAKE`` and ``RELEASE``. The sequencer may
remove VDD_SW only while ``pwr_req`` and ``pwr_ack`` are both high. If
``pwr_ack`` stayed high during power-up, a sequencer that raised ``pwr_req``
again would see both high and could remove the rail of a domain whose clamps
were about to open. With ``pwr_ack`` low, such a request first returns the
controller to ``OFF``, which reasserts ``sw_rst_n`` with the clamps still
raised and only then raises ``pwr_ack``. The clamps open only on an edge that
samples ``pwr_req`` low.

The domain counts as on only in ``ON``. Leaving ``ON`` clears ``RUN`` and
``COEF_VALID``, so coefficients and weights are reloaded after each power
cycle and each core reset. Until then the range stream passes unchanged at
the same latency.

Memories
--------

.. list-table::
   :header-rows: 1

   * - SRAM
     - Use
     - Count
     - Words used
     - Size (µm)
     - Area (mm²)
     - Clock to output, slow
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - coefficient bank, three 20-bit coefficients a word
     - 5
     - 498 of 512
     - 784.48 × 191.34
     - 0.150
     - 6.4 ns
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - sample buffer, 28-bit samples, long pulse at 0 and short pulse at 256
     - 5
     - 480 of 512
     - 685.49 × 219.77
     - 0.151
     - 6.6 ns
   * - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - weight table
     - 1
     - 160 of 256
     - 236.8 × 118.78
     - 0.028
     - 5.0 ns
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - result buffer, 16-bit I and Q
     - 1
     - 160 of 256
     - 702.83 × 136.97
     - 0.096
     - 5.3 ns

Sizes are those of the kit's LEF views, and the 12 macros cover
5 × 0.150 + 5 × 0.151 + 0.028 + 0.096 = 1.63 mm². Clock to output is read from
the kit's slow-corner Liberty (1.08 V, 125 °C) at a light load. A coefficient
write changes one slot of a word through the bit mask, so the loader never
reads a bank.

Against the 8.70 ns period, less 0.26 ns uncertainty and the 5% late derate, a
512-word macro leaves about 1.5 to 1.7 ns and a 256-word macro about 2.9 to 3.2
ns for the read data to reach a register. Each read data output is therefore
captured by a register placed at the macro pins with no logic between, and the
SRAM clock may be advanced by useful skew. The address setup times of the
macros are negative at the slow corner, so an advanced SRAM clock costs little
on the input side. ``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST ports are
tied inactive. The supply pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are
vertical Metal4 stripes, and ``VDD!`` and ``VDDARRAY!`` both connect to VDD_SW.

The coefficient banks and the weight table have one port. The loader writes
them only while load-enable is high, when no lane or crossfade reads, and the
crossfade has priority over the collector at the weight table. Each sample
buffer has a write port for the writer and a read port for its lane. Interface,
section Where requests meet, gives the outcome of each request that can meet
another.

Partition ports
---------------

The switched partition ``bzf_sw`` has these ports. All of them are timed on
``clk_core``. Every output passes through a clamp in the top before any top
logic reads it.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock.
   * - ``sw_rst_n``
     - in
     - Partition reset, active low, driven by a top register, so it is a
       timed synchronous input. It drives the reset pins of the partition's
       control registers.
   * - ``scan_en``
     - in
     - Shift enable, also the test enable of the partition's clock gates.
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, out
     - Chains 0 to 5. The outputs are tied low in the RTL and rewired by
       scan insertion.
   * - ``smp_we``, ``smp_addr[8:0]``, ``smp_data[27:0]``
     - in
     - Shared sample write bus to every sample buffer. Bits 27:14 are I and
       13:0 are Q. Long-pulse sample n is written to address n and
       short-pulse sample n to address 256 + n.
   * - ``cfg_coef_we``
     - in
     - One-cycle coefficient write: slot ``cfg_slot`` of word ``cfg_addr``
       in the bank of lane ``cfg_lane`` (7: every lane), data
       ``cfg_data`` as {Q[9:0], I[9:0]}.
   * - ``cfg_weight_we``
     - in
     - One-cycle weight write: w[``cfg_addr[7:0]``] = ``cfg_data[15:0]``.
   * - ``cfg_lane[2:0]``, ``cfg_addr[8:0]``, ``cfg_slot[1:0]``,
       ``cfg_data[19:0]``
     - in
     - Loader address and data, valid with a write strobe.
   * - ``proc_start``
     - in
     - One-cycle pulse: process the window now in the sample buffers.
   * - ``proc_abort``
     - in
     - One-cycle pulse: stop processing. ``proc_busy`` falls within 16
       cycles and no ``proc_done`` follows.
   * - ``proc_busy``
     - out
     - High from the cycle after ``proc_start`` until every lane and the
       collector are idle.
   * - ``proc_done``
     - out
     - One-cycle pulse in the cycle after the 160th result write.
   * - ``xf_rd_en``, ``xf_rd_addr[7:0]``
     - in
     - Crossfade read of the result buffer and weight table. Both come from
       top registers and are captured by the memories on edge E0.
   * - ``xf_use``, ``xf_mix``, ``xf_c_i[15:0]``, ``xf_c_q[15:0]``
     - in
     - The beat held in the top's input register between E0 and E1: blended
       (``xf_use``), gate 120 to 159 (``xf_mix``), and its compressor value.
   * - ``xf_out_i[15:0]``, ``xf_out_q[15:0]``
     - out
     - The blended beat from the partition's output register (edge E4):
       R[g] when ``xf_mix`` was low, c + w[g] (R[g] - c) when it was high.

Partition timing
----------------

Each partition input is driven by a top register and captured by a partition
register or an SRAM pin, and each output leaves a partition register. Each
crossing of the boundary is thus one register-to-register path in one core
period, split between the two levels. The split of each port is derived in
Partition port budgets, and flat timing across both levels checks it.

Floorplan
---------

The die is a 3:2 rectangle, and its core is sized for 54% utilization,
counted as the standard cells of both levels and the 12 SRAMs over the top's
core area. The outline was fixed at RTL freeze (commit 566f8b4) from the
measured areas. The sizes below are computed from the areas of the final top
database of run 23, which are 0.689 mm² of cells in the partition, 0.064 mm²
in the top and 1.628 mm² of SRAM.

.. list-table:: Outline from the measured areas (run 23)
   :header-rows: 1

   * - Size
     - Derivation
     - Value
   * - core area for 54%
     - (0.753 + 1.628) / 0.54
     - 4.41 mm²
   * - partition
     - widest macro row plus two gaps of 83 µm, and the four rows plus two
       channels of 330 µm, on whole sites and rows
     - 2,420.64 × 1,512.00 µm
   * - south channel, core to die margin
     - 25 µm and 11 µm, rounded up to 7 and 3 rows of 3.78 µm
     - 26.46 µm, 11.34 µm
   * - core height h
     - a core of h × (1.5 (h + 2 × 11.34) - 30 µm), which keeps about
       15 µm from each side of the die, has 4.41 mm² at h = 1,713 µm
     - 1,713 µm
   * - north strip
     - h - 1,512.00 - 26.46 = 175 µm, rounded up to 47 rows
     - 177.66 µm
   * - west and east channels
     - (1.5 (h + 22.68) - 30 - 2,420.64) / 2 = 77 µm. The flow sets 79 µm,
       rounded up to 165 sites of 0.48 µm.
     - 79.20 µm
   * - core
     - 2,420.64 + 2 × 79.20 by 1,512.00 + 26.46 + 177.66
     - 2,579.04 × 1,716.12 µm, 4.426 mm²
   * - die
     - core height plus 2 × 11.34, width 1.5 times the height
     - 2,608.20 × 1,738.80 µm, 4.535 mm²
   * - utilization
     - (0.753 + 1.628) / 4.426
     - 53.8%

The core stands 30 sites (14.40 µm) from the west edge of the die. The
sign-off runs 24 and 25 record 0.6875 and 0.0650 mm² of cells, which give
53.8% as well. The first outline, sized from an estimate of 0.6 mm² of cells
with a 120 µm strip and 35 µm side channels, came to 57.5% when placed
(run 10), because the partition has about 39,000 cells where 28,000 were
planned.

The top keeps the always-on strip along the north edge, under the range
stream, bus and handshake pins. The sample writer sits at its west end,
beside the down-converter pins on the upper part of the west edge. The
always-on channels down the west and east edges and along the south edge
make the top's cells a ring around the partition. The west channel carries
the always-on scan nets and their repeaters from the south pins to the strip.
The south channel holds the clamps of the partition's scan outputs. The
partition, with 0.689 mm² of cells and the SRAMs in 3.660 mm², is 63% full,
and the ring holds the top's 0.064 mm² of cells in 0.766 mm².

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Ports
     - Count
   * - north
     - clocks and resets, range stream in and out, bus, power handshake
     - 183
   * - west, upper part
     - down-converter streams
     - 62
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 18

Inside the partition the 12 SRAMs stand in four rows of three, each row facing
a logic channel. Row N is flush with the partition's north edge, rows M1 and M2
stand back to back in the middle, 3 µm apart, and row S is flush with the
south edge. Abutted, the memories' supply rings would touch (VDD_SW to VSS
on Metal4) and their wells would come closer than NW.b1 allows. The
signal pins of each macro lie on one long edge, so orientation R0 faces them
south and MX faces them north.

.. list-table:: Macro rows, north to south
   :header-rows: 1

   * - Row
     - Orientation
     - West
     - Centre
     - East
     - Width (µm)
     - Height (µm)
   * - N
     - R0
     - bank 0
     - weight table
     - bank 1
     - 1,805.76
     - 191.34
   * - channel A
     -
     - lane 0
     - collector, crossfade
     - lane 1
     -
     - about 320
   * - M1
     - MX
     - sample buffer 0
     - result buffer
     - sample buffer 1
     - 2,073.81
     - 219.77
   * - M2
     - R0
     - bank 2
     - sample buffer 3
     - bank 4
     - 2,254.45
     - 219.77
   * - channel B
     -
     - lane 2
     - lane 3
     - lane 4
     -
     - about 320
   * - S
     - MX
     - sample buffer 2
     - bank 3
     - sample buffer 4
     - 2,155.46
     - 219.77

The rows take 191.34 + 3 × 219.77 = 850.65 µm of the 1,510 µm, which leaves
about 330 µm for each channel, or about 320 µm after the macro halos. The gap
between rows M1 and M2 is taken from the two channels. With the
outer macros flush with the partition's west and east edges, the widest row
(M2) leaves two gaps of (2,420 - 2,254.45) / 2 = 83 µm for nets between the
channels, and M1 leaves two of 173 µm. The crossfade sits in the middle of
channel A, about 250 µm below the strip. The range stream, loader and power
control nets enter the partition in the gaps of row N, between bank 0, the
weight table and bank 1, and the samples enter at the west end of the western
gap. The partition's other signal pins lie there too, except ``scan_en``,
``scan_in`` and ``scan_out``, which lie between the macros of row S. The common
sample bus is registered once in each channel before it reaches the buffers.
Lanes 2 to 4 send their results to the collector through the gaps in rows M1
and M2. The SRAMs block Metal1 to Metal4, and Metal5 over them carries the
grid, so signals cross a macro row mainly in its gaps. Floorplan, pins, macros,
grid and clock structure are placed by scripts that find objects by query and
read LANES.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use
   * - Metal1
     - horizontal
     - cell rails
   * - Metal5
     - horizontal
     - straps over the SRAMs, crossing their Metal4 supply stripes
   * - TopMetal1
     - vertical
     - partition straps, which are its supply pins, and top straps over the
       strip and down the side channels
   * - TopMetal2
     - horizontal
     - top straps over the whole die, with the taps

Signals use Metal1 to Metal5 at both levels. Each rail (VDD, VDD_SW and VSS) is
fed at four TopMetal2 taps, and these taps are the top's only supply sources.
Two taps of each rail stand on its northmost TopMetal2 strap and two on its
southmost, a quarter of the die width in from the west and the east edge. The
partition's abstract blocks every layer up to TopMetal1, so the top's vertical
supply runs only in the always-on ring. A VDD and VSS pair of TopMetal1 straps
runs down each side channel and joins the TopMetal2 straps that cross the
die. These carry VDD to the south taps and VDD_SW and VSS down onto the
partition's pins. In the strip, TopMetal1 VDD_SW and VSS straps stand at the x
positions of the partition's pin straps and abut them, so the north taps
reach the partition.

.. list-table:: Strap sizes
   :header-rows: 1

   * - Level
     - Layer
     - Nets
     - Width (µm)
     - Pitch of each net (µm)
   * - top
     - TopMetal2
     - VDD, VDD_SW, VSS in turn
     - 10.0
     - 75.6
   * - top
     - TopMetal1, side channels
     - VDD and VSS
     - 12.0
     - one pair a channel
   * - partition
     - TopMetal1
     - VDD_SW, VSS
     - 8.0
     - 50.4
   * - partition
     - Metal5 over the SRAMs
     - VDD_SW, VSS
     - 3.0
     - 20.0

The static drop may be 2% per rail at 1.25 times the power of the full-rate
eclipse workload. Static drop is linear in current, so at the workload's own
power, which sign-off uses, the limit is 2% / 1.25 = 1.6%. At the nominal
1.2 V these are 24 mV and 19.2 mV.

The limit is shared between the levels because their drops add. The
partition's cells and SRAMs draw their current from the taps through the
top's grid to the partition's TopMetal1 pins, and then through the
partition's own grid. The drop at a cell of the partition is therefore the
top's drop from a tap to the pin plus the partition's drop from the pin to
the cell. Each level is analysed alone, the partition fed at its pins and
the top with the partition as a load on those pins, so each level must keep
within its own share.

.. list-table:: Shares of the static drop
   :header-rows: 1

   * - Level
     - Path
     - At the workload's power
     - At 1.25 times it
   * - top
     - taps through the TopMetal2 straps and the ring to the partition's pins
       and the strip's cells
     - 1.1% (13.2 mV)
     - 1.375% (16.5 mV)
   * - partition
     - its TopMetal1 pins straight down to its cells and SRAMs
     - 0.5% (6.0 mV)
     - 0.625% (7.5 mV)
   * - both
     -
     - 1.6% (19.2 mV)
     - 2% (24 mV)

The top takes the larger share because its current runs from taps on the
north and south edges across up to half the die's height before it reaches a
load. The partition's pins cover its
whole area, one strap of each net every 50.4 µm, so its current runs only
from the strap above a cell down to it. The stock straps (2.2 µm at a 75.6 µm
pitch) give an estimated 0.15 mV per mA at the top, which would spend the
top's share at about 88 mA, so the straps were widened to the sizes above.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Registers
   * - 0 to 5
     - partition, VDD_SW
     - ``clk_core``
     - lanes, collector, crossfade
   * - 6
     - top, VDD
     - ``clk_core``
     - writer, range stream path, power controller, core side of the loader
   * - 7
     - top, VDD
     - ``clk_bus``
     - bus slave, registers, bus side of the loader

No chain changes clock or domain, because the partition and the top are
stitched separately. Chain lengths are balanced after the first synthesis, and
no chain ends on the first stage of a synchronizer. Every chain ends on a
register with an asynchronous reset, so ``scan_out`` is known from reset on in
the functional modes too. The clock gates take
``scan_en`` as their test enable. Scan test runs with the domain on and
``test_mode`` held high for the whole test, which opens the clamps and routes
the reset ports straight to the reset pins. The partition's chains therefore
shift through the clamps and are never reset by a scanned register.

Verification
------------

A Python reference model computes the expected output line and the bounds of
pri_cycles from samples, coefficients, weights and a range line, and writes
the vector files that the testbench reads from ``tests/cases``. The
self-checking top-level testbench is written from Interface and tests the
partition where it stands. It has these runs.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload``
     - sustained full-rate eclipse workload at the minimum PRI, every line
       against the model, pri_cycles printed as a figure, activity for power
   * - ``latency``
     - six-cycle latency of every gate with the domain on, off and with
       ``RUN`` clear
   * - ``reload``
     - reload across several PRIs, results used once, an early line, data
       writes that clear results-ready, the first PRI after reload
   * - ``late``
     - lines one PRI late, a line after the next window, PRI numbers that do
       not match, results used by one line only (one-beat lines in
       consecutive cycles, then a line whose first beat comes two cycles
       after the consuming one)
   * - ``overrun``
     - a PRI below the minimum, first samples during processing, a window
       that completes under a blended line
   * - ``loader``
     - refusals while ``RUN`` is set, the domain is off or the core is in
       reset, bad slots and lanes, a write in the first bus cycle after a bus
       reset
   * - ``power``
     - power-down in mid-line, power-up, requests during ``WAKE`` and
       ``RELEASE``, the first PRI after reload
   * - ``core_reset``
     - ``rst_core_n`` alone in traffic and at each step of the handshake,
       with accesses in the first cycle after
   * - ``bus_reset``
     - ``rst_bus_n`` alone in a PRI, a line and at each cycle of a data write
   * - ``resets``
     - both resets at their minimum length, alone and together, from a random
       state and in each cycle of a loader transfer
   * - ``phase``
     - register, loader and reset traffic at the other phase of ``clk_bus``
   * - ``window``
     - window framing, samples after 239, restarted streams, cut lines and a
       first sample at the last result write

Sign-off checks the testbench on the RTL and the netlists, coverage, mutants,
equivalence, clock-domain crossings, timing in all modes at the slow and fast
corners, the layout, the power grid, static IR drop, DRC and LVS at both
levels. The project's own scripts cover the rest.

.. list-table:: Project scripts
   :header-rows: 1

   * - Script
     - Checks
   * - scan shift simulation
     - a pattern through each chain of the final netlists, with
       ``test_mode`` and ``scan_en`` high
   * - four-state reset simulation
     - no control output unknown after reset (Icarus)
   * - isolation simulation
     - an off and on cycle on the netlists with the switched state forced
       unknown while clamped, no output or always-on register unknown, and
       the first PRI after reload against the model
   * - flat timing
     - both levels' final netlists and parasitics linked in one timer, in
       every mode and corner
   * - floorplan and scan targets
     - utilization, keep-outs, pin sides, macro orientation, chains and
       routing layers of the placed design, drop at each tap
