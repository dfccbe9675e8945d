Integration
===========

Quadrille-BZF sits in the range stream between the long-pulse compressor and
the detector. It takes both down-converter streams, is set up over an
AXI4-Lite slave on the bus clock, and has its lanes, memories and crossfade on
VDD_SW, a supply that the chip switches off in long-range modes. The chip
provides the two clocks, the two resets, the switch for VDD_SW with a power
sequencer that follows the handshake, and the software that loads the
coefficients and weights. The block is handed over as the top level ``bzf``
with the hardened partition ``bzf_sw`` inside it.

Neighbours
----------

The down-converter, range stream and power handshake ports are synchronous to
``clk_core``, and the bus ports to ``clk_bus``. The block has no synchronizer
on any of them, so a neighbour on another clock must bring its signals into the
right clock domain before the port. The port budgets leave the neighbours 45%
of the core period on the down-converter inputs, 65% on the range stream in
and out, 40% on the handshake and 50% of the bus period on the bus. Each
budget counts from the mean clock arrival at the block's port registers.

The radar timing must keep the contract of Interface, section Timing contract
for the neighbours, and the down-converter the sample rate limit of Interface,
section Down-converter streams. In radar terms the minimum PRI caps the pulse
repetition frequency at 25 kHz. Both streams deliver samples 0 to 239 within
2,290 core cycles of the PRI's start, which is 12 MS/s on average, so window
complete is registered at most 2,294 core cycles after the first sample. Each
compressed line must start after the results of its PRI are ready and reach
gate 160 before the next window completes. Plan, section Processing of one PRI,
gives the resulting start window, which is about 2,130 cycles wide at the
minimum PRI.

The down-converter and the compressor must share one PRI count. The
down-converter puts the PRI number modulo 4 on ``ddc_lp_pri`` with the
long-pulse first sample. The compressor tags every line on ``rng_in_pri`` with
the PRI number of the samples that the line was compressed from, not with the
number of the PRI in which the line happens to leave the compressor. A line
whose number does not match the ready results passes unchanged and sets
``LATE``, so a compressor that lags is never blended with the wrong PRI. The
number is passed on to the detector on ``rng_out_pri``.

The detector sees every line six core cycles after the compressor launched it,
for every gate and in every power state, so its gate counter needs no
correction for the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Scan shift
     - Ports timed on it
   * - core
     - ``clk_core``
     - 115 MHz (8.6956 ns)
     - 25 MHz
     - range stream, down-converter, power handshake, chains 0 to 6
   * - bus
     - ``clk_bus``
     - 57.5 MHz (17.3912 ns)
     - 25 MHz
     - bus, chain 7

``clk_bus`` must be divided from the source of ``clk_core`` outside the
block. At the block's pins its rising edges must coincide with every second
rising edge of ``clk_core``. Either phase of the division is allowed, because
either gives the same pairs of edges, one core period apart at the closest,
and the logic works at both. The two clocks are timed inside the block as
synchronous clocks with no exception between them, so the chip's clock tree
must balance the two ports against each other, using the insertion delays of
the block's timing models.

The bus ports are timed on ``clk_bus`` itself at the block's boundary, so the
bus master must launch and capture them on the same divided clock, within
50% of the bus period.

In scan shift both ports run at 25 MHz with ``test_mode`` and ``scan_en`` held
high, and every port is timed at half the shift period from its clock.

Resets
------

``rst_core_n`` and ``rst_bus_n`` are active low and asynchronous at the pins.
They may be asserted and released at any time, alone or together. In the
functional modes each reaches only the first flop of its own two-flop
synchronizer, within one period of its clock, so the chip needs no recovery or
removal timing at the pins. Each reset takes effect on the second edge of its
own clock after the pin changes, so both clocks must run while either reset is
asserted.

.. list-table:: Reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Domain
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles (139 ns)
     - range stream path, sample writer, processing control, power
       controller, core side of the loader
   * - ``rst_bus_n``
     - 8 ``clk_bus`` cycles (139 ns)
     - bus slave, ``CTRL``, ``COEF_ADDR``, ``WEIGHT_ADDR``, bus side of the
       loader

What a reset of one domain alone does, and the value of every output during
and after it, are given in Interface, section Clocks and resets. A core reset
raises the clamps and resets the switched domain without draining, and after
it software reloads the coefficients and weights. While ``test_mode`` is high
the reset pins drive the reset pins of the registers directly, and the shift
constraints time them as inputs of their clocks.

Power sequencer
---------------

The sequencer may remove VDD_SW only while ``pwr_req`` and ``pwr_ack`` are both
high. ``pwr_req`` and ``pwr_rail_good`` are synchronous inputs on ``clk_core``
with 40% of the period for the sequencer, and ``pwr_ack`` is a register output
on ``clk_core`` with the same budget. Cycles below count ``clk_core`` edges
from the edge that samples the change, as read from the power controller's
RTL. The full state diagram is in Interface, section Power handshake.

#. To power down, raise ``pwr_req`` and wait until ``pwr_ack`` is high. The
   block drains, raises its clamps on edge 1 to 6, and resets the switched
   domain and raises ``pwr_ack`` on edge 2 to 7. The sequencer must wait for
   ``pwr_ack`` rather than for a fixed time.
#. Remove VDD_SW and keep ``pwr_req`` high for as long as the domain is off.
#. To power up, restore VDD_SW, raise ``pwr_rail_good`` once the rail is
   stable, and lower ``pwr_req``. The block leaves ``OFF`` on the first edge
   on which both hold, and ``pwr_ack`` falls on that edge. The switched
   domain leaves reset on edge 16 and the clamps open on edge 20.
#. The domain is on when ``DOMAIN_ON`` in ``STATUS`` reads 1. Software then
   reloads the coefficients and weights.

``pwr_ack`` stays low for the whole power-up, although the domain is still
clamped. A sequencer that raises ``pwr_req`` again during power-up, or drops
``pwr_rail_good``, sends the block back to ``OFF``, and ``pwr_ack`` rises on
the edge that samples it. The sequencer waits for ``pwr_ack`` before it
removes the rail, as in step 1. ``pwr_rail_good`` is read only during
power-up, so the rail must stay up whenever the block is not acknowledging a
request. Once sampled, a request cannot be withdrawn. If ``pwr_req`` falls
before ``pwr_ack`` has risen, the block completes the power-down and then,
with the rail good, powers up again by itself.

A core reset returns the power controller to ``OFF`` with ``pwr_ack`` high. If
``pwr_req`` is low and ``pwr_rail_good`` high at that time, the block powers
the domain up again by itself once the reset ends. ``pwr_ack`` alone is
therefore no permission to remove the rail. Only both signals high are.

Software
--------

Coefficients and weights are loaded when the radar controller changes the
waveform, and again after every power cycle and every core reset, because both
clear ``RUN`` and ``COEF_VALID``. The sequence is:

#. Wait for ``DOMAIN_ON``, then write ``CTRL`` with ``RUN`` clear.
#. Poll ``STATUS`` until ``LOAD_EN`` is 1. Processing in progress is aborted.
#. Read the number of lanes from ``ID``, since the packing of the coefficients
   depends on it.
#. For each lane, write ``COEF_ADDR`` once and then the lane's coefficients to
   ``COEF_DATA`` in job order, which advances the address. Write the 16
   short-pulse taps once to every bank with ``LANE`` 7 at the tap words. The
   layout is given in Interface, section Coefficient layout.
#. Write ``WEIGHT_ADDR`` with gate 0 and then the 160 weights to
   ``WEIGHT_DATA``.
#. Write ``CTRL`` with ``COEF_VALID`` and ``RUN`` set.

A full load is 7,316 data writes (7,140 coefficients, 16 taps and 160 weights)
at either number of lanes. Every data write must get OKAY. For a write with a
valid slot and lane, an SLVERR means that ``LOAD_EN`` fell, for instance by a
power-down or a core reset, and the load starts again from step 1. Lines pass
unchanged at the same latency until the first window after step 6 has been
processed, and ``LATE`` is not set before then. ``LATE`` and ``OVERRUN`` are
sticky and cleared by writing 1.

A bus reset alone clears ``CTRL`` but leaves the banks and the weight table as
they were. Software that was not loading at the time may set ``COEF_VALID`` and
``RUN`` again. Otherwise it loads again from step 1.

Outline and pins
----------------

The die is 2,608.20 by 1,738.80 µm (3:2) and the core 2,579.04 by
1,716.12 µm. The derivation from the measured areas is in Plan, section
Floorplan. Signals use Metal1 to Metal5. TopMetal1 and TopMetal2 carry the
block's grid over the whole die and are blocked for chip routing.

.. list-table:: Pins of the top level by edge
   :header-rows: 1

   * - Edge
     - Group
     - Ports
     - Count
     - Placement
   * - north
     - bus
     - ``s_axi_*``
     - 104
     - west part of the north pins, over the partition's loader and sample
       pins
   * - north
     - clocks, resets, handshake
     - ``clk_core``, ``clk_bus``, ``rst_core_n``, ``rst_bus_n``,
       ``pwr_req``, ``pwr_rail_good``, ``pwr_ack``
     - 7
     - over the partition's clock and control pins, east of the bus
   * - north
     - range stream in
     - ``rng_in_*``
     - 36
     - over the west half of the partition's crossfade pins
   * - north
     - range stream out
     - ``rng_out_*``
     - 36
     - over the east half of the partition's crossfade pins
   * - west
     - down-converter
     - ``ddc_lp_*``, ``ddc_sp_*``
     - 62
     - upper part, from the partition's mid-height to the middle of the
       strip
   * - south
     - partition chains
     - ``scan_in[5:0]``, ``scan_out[5:0]``
     - 12
     - chains 0 to 2 under the partition's western scan pins, 3 to 5 under
       its eastern ones
   * - south
     - test control, top chains
     - ``scan_en``, ``test_mode``, ``scan_in[7:6]``, ``scan_out[7:6]``
     - 6
     - west end, where the west channel starts
   * - east
     - none
     -
     - 0
     -

The north pins lie along the middle of the north edge, above the gaps of the
partition's northern macro row. Each group is
kept together in the dictionary order of its port names, so a bus stays in
bit order, with at least 2 µm between pins. The north and south pins are on
Metal2 and Metal4 and the west pins on Metal3 and Metal5. Pin coordinates
come from the pin script, which finds the partition's pins by query, and are
read from the hand-off LEF.

The partition ``bzf_sw`` has its signal pins on two edges. On its north edge
the sample bus, loader and control pins stand in the gap between bank 0 and
the weight table, in that order from west to east, and the crossfade pins in
the gap between the weight table and bank 1. On its south edge ``scan_en``
and chains 0 to 2 stand between the western macros of the southern row, and
chains 3 to 5 between the eastern ones. The west gap is shared among the
sample, loader and control groups in proportion to their pin counts. The
partition's pins stay out of the columns of its TopMetal1 supply straps, so
that every via stack of the grid on the boundary rails stays. Within a group
the pins stand in bus order from west to east, on Metal2 tracks three tracks
(1.44 µm) apart, with the columns skipped. Every group has at least a tenth
of its tracks spare.

The via stacks on the partition's north and south boundary rails reach up
to 0.31 µm past its outline on Metal2 to Metal5, where the abstract's
obstructions end. The top therefore has routing obstructions 1 µm deep
outside those two edges over each of the partition's supply columns, and an
integrator who places the partition elsewhere needs the same.

Supply
------

.. list-table:: Rails
   :header-rows: 1

   * - Rail
     - Use
   * - VDD
     - always-on supply of the top level, 1.2 V
   * - VDD_SW
     - switched supply of the partition, 1.2 V, switched outside the block
   * - VSS
     - common ground

Each rail is fed at four TopMetal2 taps, which are the block's supply pins.
Two stand on the rail's northmost TopMetal2 strap and two on its southmost,
a quarter of the die width in from the west and the east edge. Each tap is
20 µm long along the strap and as wide as the strap (10 µm). The chip's grid
must connect to all twelve. The positions below are those that the grid
script placed in the floorplan of release 1.0 (run 40).

.. list-table:: Supply taps (µm, centre of each tap)
   :header-rows: 1

   * - Rail
     - North taps (x, y)
     - South taps (x, y)
   * - VDD
     - 652.05, 1,687.14 and 1,956.15, 1,687.14
     - 652.05, 23.94 and 1,956.15, 23.94
   * - VDD_SW
     - 652.05, 1,712.34 and 1,956.15, 1,712.34
     - 652.05, 49.14 and 1,956.15, 49.14
   * - VSS
     - 652.05, 1,661.94 and 1,956.15, 1,661.94
     - 652.05, 74.34 and 1,956.15, 74.34

The static drop inside the block may be 2% per rail at 1.25 times the power
of the full-rate eclipse workload, which is 1.6% at the workload's own power.
The drops of the two levels add, because the partition's current passes the
top's grid before its own. The top therefore has 1.1% (13.2 mV), from the
taps to the partition's pins and the top's cells, and the partition 0.5%
(6.0 mV), from its pins to its cells and SRAMs. Plan, section Power grid,
derives the split. The budget counts from the taps, so the chip's own drop up
to them comes on top. Sign-off's static IR analysis at the workload's power
passes on every rail of both levels (runs 37 and 38), and so does the
project's own analysis at 1.25 times that power.

Power intent
------------

The power intent is given in UPF (``power/bzf.upf``) for the chip's own power
intent to include. It states two domains. ``PD_TOP`` covers the top level on
the supply set of VDD and VSS, and ``PD_SW`` covers the partition instance
``u_sw`` on VDD_SW and VSS. VDD_SW has an on and an off state, and its
logic is corrupted while off. The switch is outside the block, so the UPF has
no switch. Both rails are at 1.2 V and no level shifter is needed.

SG13G2 has no isolation cell. The isolation strategy therefore names the
block's own clamps, one ``sg13g2_and2_1`` per partition output, on VDD in the
top, clamping to 0 while ``clamp_open`` is low. The clamps of the range stream
and control outputs stand in the strip and those of the scan outputs in the
south channel. The partition's inputs need no clamp, because they drive only
cells that are off.

No tool here reads the UPF. OpenROAD's UPF reader in this build refuses
``upf_version``, every supply port, net, set and power state, and the
standard options of ``create_power_domain`` and ``set_isolation`` (``make
upf-check`` prints each statement that it refuses). The clamp placement and
the supply of each cell are judged instead by the isolation simulation,
which switches the partition off and on with its state forced unknown while
clamped and finds no output or always-on register unknown, and by the LVS
of each level, which checks the supply connection of every cell against the
netlist with supply connections.

Hand-off views
--------------

``make views`` writes the hand-off views of each level from its final
database. They are build outputs and are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Each
     - Contents and use
   * - GDS
     - level
     - The full layout, merged with the kit's cell and SRAM layouts, and at
       the top with the partition's.
   * - LEF
     - level
     - Abstract with the signal pins, the supply pins (at the top, the
       taps) and obstructions on the layers that the level uses, opened
       around each signal pin.
   * - netlist
     - level
     - Gate-level Verilog without physical-only cells, for simulation and
       timing, and a second netlist with supply connections and physical-only
       cells, for LVS. The top's netlist instantiates ``bzf_sw``, whose
       netlist comes with the partition's views.
   * - Liberty
     - level and corner
     - Timing model for ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C`` (the SRAMs' fast corner is at -55 °C).
   * - SPEF
     - level and corner
     - Parasitics of the routed level.
   * - SDC
     - level and mode, at each corner
     - Constraints of ``func_on``, ``func_off`` and ``shift`` at the top,
       ``func`` and ``shift`` for the partition.

``make views`` puts each level's files in build/LEVEL/views, with a
README.rst that lists them and marks the estimates.

.. list-table:: Files of each level (LEVEL is ``bzf`` or ``bzf_sw``)
   :header-rows: 1

   * - File
     - View
   * - LEVEL.gds, LEVEL.lef
     - layout and abstract
   * - LEVEL.v, LEVEL_pg.v
     - netlist, and netlist with supply connections
   * - LEVEL_slow.lib, LEVEL_typ.lib, LEVEL_fast.lib
     - timing models
   * - LEVEL_slow.spef, LEVEL_typ.spef, LEVEL_fast.spef
     - parasitics
   * - LEVEL_MODE_CORNER.sdc
     - constraints of each mode (``func_on``, ``func_off`` and ``shift`` at
       the top, ``func`` and ``shift`` in the partition) at the corners
       ``slow``, ``typ`` and ``fast``

The timing models are written one corner a session, because with both
corners loaded the fast model takes the slow clock-to-output and hides hold
misses. Each is written from the routed netlist with its SPEF and propagated
clocks, in the functional mode with the domain on, and without driving cells
on the inputs, so that the chip's own drivers time them. Shift timing is not
in the models and comes from the shift SDC.

Only the typical SPEF is an extraction, made with the flow's nominal rules.
The slow and fast SPEF are that extraction with resistance and capacitance
scaled up and down by 11%, and are therefore estimates, as are the slow and
fast timing models and constraints computed with them. Sign-off extracts every corner afresh with its own
rules, and its timing figures do not rest on these SPEF.

The views to hand off come from ``make pri-views``, with the same files. The
partition's stand in build/antenna/bzf_sw/views and are written from its
database after both of its ECOs (``make eco-layout`` and ``make
antenna-layout``). The top's stand in build/pri/bzf/views and are written
from its database after the ECO on its PRI inputs (``make pri-layout``) on
the layout of ``make layout``. At both levels the slow and fast SPEF are the
nominal extraction with the capacitance scaled by 1.12 and 0.88 and the
resistance kept, as sign-off scales them, and are estimates for the same
reason. The top's GDS holds the partition after both of its ECOs, whose
abstract is the one that the top was placed with.

Each SDC stands alone and sources no other file. The block's port delays
count from the mean clock arrival at its port registers, and the standalone
file gives them as numbers that include that arrival at one corner, so a file
holds for its own corner only. The SDC serves to time the block in place with
its netlist and SPEF. The chip's constraints take the budgets of section
Neighbours instead.

Scan
----

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``.
``test_mode`` must be held high for the whole test, from before the first
shift to after the last capture, and VDD_SW must be on. Both clocks shift at
25 MHz with ``scan_en`` high.

.. list-table:: Chains of the final netlists (runs 37 and 38)
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Registers a chain
   * - 0 to 5
     - partition, VDD_SW
     - ``clk_core``
     - 621 to 622
   * - 6
     - top, VDD
     - ``clk_core``
     - 471
   * - 7
     - top, VDD
     - ``clk_bus``
     - 111

Every chain ends on a register with an asynchronous reset, so ``scan_out`` is
known from reset on. The scan shift simulation shifts a pattern through all
eight chains of the final netlists.

Not checked
-----------

These items were not run, or are judged only in part.

* No tool here reads the UPF (section Power intent).
* Sign-off's DRC and LVS take the kit's SRAMs as the kit's own and check
  only their pins and the metal around them. The top takes the partition
  the same way, because the partition's own sign-off passed on the same
  GDS.
* The kit's density rules were not run. Metal fill is left to the chip.
* The slow and fast SPEF of the views, and the timing models and SDC made
  with them, are estimates (section Hand-off views).
* Only static drop was analysed, not dynamic drop.
* Sign-off's antenna check counts a driver's diffusion on every layer of
  the net, as the kit's deck does, so it does not see a gate whose driver
  joins only through a higher metal. The project's strict probe (``make
  antenna-probe``) counts a diode only on the layers that reach it and
  stands in for that part of the check on the top's GDS. Two memory input
  pins of the partition whose nets reach their drivers only through Metal5
  (lane 4's sample buffer ``A_ADDR[1]`` and the weight table's
  ``A_DIN[15]``) carry a Metal5 jumper beside the pin for that reason, and
  no gate is at or over the cumulative limit of 200.
* Chip-level timing with the block's models and the chip's clock tree has
  not been run. Flat timing of both levels' netlists, on sign-off's
  extraction, passes in every mode and corner.
