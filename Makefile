PARTITION_LEVEL := bzf_sw
TOP_LEVEL := bzf
LEVEL ?= $(PARTITION_LEVEL)

.PHONY: all FORCE
.DELETE_ON_ERROR:
all: place

# flow
#
# One script per stage, each leaving a database in build/LEVEL. A stage runs
# again only when the content of its inputs or the values of its settings
# change: its stamp is rewritten by flow/hash.sh only on a new hash.

include flow/config.mk
COMMON_VARIABLES := $(.VARIABLES)
include flow/$(LEVEL)/config.mk

# a make for another level must not inherit this level's settings
LEVEL_VARIABLES := $(filter-out $(COMMON_VARIABLES) COMMON_VARIABLES,$(.VARIABLES))
LEVEL_MAKE = env $(foreach name,$(LEVEL_VARIABLES),-u $(name)) $(MAKE)

export LEVEL
export FLOW := flow
export OUT := build/$(LEVEL)
B := $(OUT)
SDC_FILES := $(sort $(SDC) $(wildcard constraints/$(LEVEL)/*.sdc))

stamp = @STAMP_SETTINGS='$(foreach name,$(1),$(name)=$($(name)))' flow/hash.sh $@ $(filter-out FORCE,$^)

SYNTH_SETTINGS := DESIGN_JSON RTL MACROS BLACKBOXES PERIOD_PS
SCAN_SETTINGS := MACRO_LEFS SCAN_FIRST SCAN_CLOCKS SYNC_FIRST SCAN_EXCLUDE
FLOORPLAN_SETTINGS := NET_GAP CHANNEL STRIP SIDE_CHANNEL SOUTH_CHANNEL DIE_MARGIN
PINS_SETTINGS := HALO STRAP_WIDTH STRAP_PITCH STRAP_OFFSET
MACROS_SETTINGS := HALO BACK_GAP
PDN_SETTINGS := SUPPLY_NETS STRAP_WIDTH STRAP_PITCH STRAP_OFFSET MEMORY_STRAP_WIDTH MEMORY_STRAP_PITCH \
  TOP_STRAP_WIDTH TOP_STRAP_PITCH CHANNEL_STRAP_WIDTH
PLACE_SETTINGS := SDC MODES PLACE_DENSITY DERATE SETUP_MARGIN SLOW_LIBS FAST_LIBS MIN_ROUTING_LAYER MAX_ROUTING_LAYER PORT_BUFFER
CTS_SETTINGS := $(PLACE_SETTINGS) CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_INSERTION_DELAY HOLD_MARGIN CLOCK_GATE_CELL
ROUTE_SETTINGS := $(CTS_SETTINGS) DRV_MARGIN LAYER_ADJUSTMENTS DIODE_CELL FILL_CELLS EDGE_DIODES CLOCK_PORTS PARTITION_INSTANCE
FINAL_SETTINGS := $(ROUTE_SETTINGS) PHYSICAL_CELLS RCX_RULES GDS_FILES

.PHONY: synth place layout scan floorplan pins macros pdn global place-level synth-level abstract
.PHONY: picture check ci-flow ci-level ir cts grt route eco eco2 final gds route-level

# the partition first: the top places its abstract; LEVEL on the command
# line makes only that level
ifeq ($(origin LEVEL),command line)
synth: synth-level
place: place-level picture check
layout: route-level $(if $(filter $(LEVEL),$(PARTITION_LEVEL)),abstract)
else
synth:
	@$(LEVEL_MAKE) synth-level LEVEL=$(PARTITION_LEVEL)
	@$(LEVEL_MAKE) synth-level LEVEL=$(TOP_LEVEL)

place:
	@$(LEVEL_MAKE) place-level picture check LEVEL=$(PARTITION_LEVEL)
	@$(LEVEL_MAKE) place-level picture check LEVEL=$(TOP_LEVEL)

# both levels to GDS, the partition's views between them
layout:
	@$(LEVEL_MAKE) route-level abstract LEVEL=$(PARTITION_LEVEL)
	@$(LEVEL_MAKE) route-level LEVEL=$(TOP_LEVEL)
endif

synth-level: $(B)/synth.v
scan: $(B)/scan.odb
floorplan: $(B)/floorplan.odb
pins: $(B)/pins.odb
macros: $(B)/macros.odb
pdn: $(B)/pdn.odb
global: $(B)/global.odb
place-level: $(B)/place.odb
abstract: $(B)/$(LEVEL).lef
cts: $(B)/cts.odb
grt: $(B)/grt.odb
route: $(B)/route.odb
eco: $(B)/eco.odb
eco2: $(B)/eco2.odb
final: $(B)/final.odb
gds: $(B)/final.gds
route-level: $(B)/final.gds

# CI: the partition through global placement; fails on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply
ci-flow:
	@$(LEVEL_MAKE) ci-level LEVEL=$(PARTITION_LEVEL)

ci-level: $(B)/global.odb
	$(OPENROAD) -log $(B)/ci.log flow/ci.tcl
	flow/sdc_matches.sh $(B)/ci.log

# synthesis reads only the file list of the design's JSON, which RTL holds:
# a change to the bench's part of it synthesizes nothing again
$(B)/synth.stamp: $(RTL) flow/synth.tcl flow/abc.script FORCE
	$(call stamp,$(SYNTH_SETTINGS))
$(B)/synth.v: $(B)/synth.stamp
	printf 'set_driving_cell sg13g2_buf_4\nset_load 6.0\n' > $(B)/abc.constr
	$(YOSYS) -l $(B)/synth.log -c flow/synth.tcl
	cat $(B)/synth_cells.txt

$(B)/scan.stamp: $(B)/synth.v $(PARTITION_LEF) flow/scan.tcl flow/chains.tcl flow/open.tcl FORCE
	$(call stamp,$(SCAN_SETTINGS))
$(B)/scan.odb: $(B)/scan.stamp
	$(OPENROAD) -log $(B)/scan.log flow/scan.tcl

$(B)/floorplan.stamp: $(B)/scan.odb flow/floorplan.tcl flow/$(LEVEL)/plan.tcl flow/open.tcl FORCE
	$(call stamp,$(FLOORPLAN_SETTINGS))
$(B)/floorplan.odb: $(B)/floorplan.stamp
	$(OPENROAD) -log $(B)/floorplan.log flow/floorplan.tcl

$(B)/pins.stamp: $(B)/floorplan.odb flow/pins.tcl flow/$(LEVEL)/pins.tcl flow/$(LEVEL)/plan.tcl flow/open.tcl FORCE
	$(call stamp,$(PINS_SETTINGS))
$(B)/pins.odb: $(B)/pins.stamp
	$(OPENROAD) -log $(B)/pins.log flow/pins.tcl

$(B)/macros.stamp: $(B)/pins.odb flow/macros.tcl flow/$(LEVEL)/plan.tcl flow/macro_check.tcl flow/open.tcl FORCE
	$(call stamp,$(MACROS_SETTINGS))
$(B)/macros.odb: $(B)/macros.stamp
	$(OPENROAD) -log $(B)/macros.log flow/macros.tcl

$(B)/pdn.stamp: $(B)/macros.odb flow/pdn.tcl flow/$(LEVEL)/pdn.tcl flow/$(LEVEL)/plan.tcl flow/supply_check.tcl flow/open.tcl FORCE
	$(call stamp,$(PDN_SETTINGS))
$(B)/pdn.odb: $(B)/pdn.stamp
	$(OPENROAD) -log $(B)/pdn.log flow/pdn.tcl

$(B)/global.stamp: $(B)/pdn.odb $(PARTITION_VIEWS) $(SDC_FILES) flow/global_place.tcl flow/open.tcl $(SET_RC) FORCE
	$(call stamp,$(PLACE_SETTINGS))
$(B)/global.odb: $(B)/global.stamp
	$(OPENROAD) -log $(B)/global.log flow/global_place.tcl

$(B)/place.stamp: $(B)/global.odb $(PARTITION_VIEWS) $(SDC_FILES) flow/place.tcl flow/stitch.tcl flow/clock_root.tcl flow/mode_timing.tcl flow/report.tcl flow/open.tcl $(SET_RC) FORCE
	$(call stamp,$(PLACE_SETTINGS))
$(B)/place.odb: $(B)/place.stamp
	$(OPENROAD) -log $(B)/place.log flow/place.tcl
	for mode in $(MODES); do \
	  MODE=$$mode $(OPENROAD) -log $(B)/place.$$mode.log flow/mode_timing.tcl || exit 1; \
	done

$(B)/cts.stamp: $(B)/place.odb $(PARTITION_VIEWS) $(SDC_FILES) flow/cts.tcl flow/clock_gates.tcl flow/report.tcl flow/open.tcl $(SET_RC) FORCE
	$(call stamp,$(CTS_SETTINGS))
$(B)/cts.odb: $(B)/cts.stamp
	$(OPENROAD) -log $(B)/cts.log flow/cts.tcl

$(B)/grt.stamp: $(B)/cts.odb $(PARTITION_VIEWS) $(SDC_FILES) flow/grt.tcl flow/report.tcl flow/open.tcl $(SET_RC) FORCE
	$(call stamp,$(ROUTE_SETTINGS))
$(B)/grt.odb: $(B)/grt.stamp
	$(OPENROAD) -log $(B)/grt.log flow/grt.tcl

$(B)/route.stamp: $(B)/grt.odb flow/route.tcl flow/open.tcl FORCE
	$(call stamp,MIN_ROUTING_LAYER MAX_ROUTING_LAYER)
$(B)/route.odb: $(B)/route.stamp
	$(OPENROAD) -log $(B)/route.log flow/route.tcl

# last setup and hold repairs on the routed database, by extracted parasitics
$(B)/eco.stamp: $(B)/route.odb $(PARTITION_VIEWS) $(SDC_FILES) flow/eco.tcl flow/buffer_pins.tcl flow/extract.tcl flow/report.tcl flow/open.tcl $(SET_RC) FORCE
	$(call stamp,$(ROUTE_SETTINGS) RCX_RULES ECO_REPAIR CLOCK_SINK_SLEW ECO_MARGIN)
$(B)/eco.odb: $(B)/eco.stamp
	STAGE=route $(OPENROAD) -log $(B)/route_extract.log flow/extract.tcl
	$(OPENROAD) -log $(B)/eco.log flow/eco.tcl

# the pins near a limit on the ECO's own wires, buffered on the routed database
$(B)/eco2.stamp: $(B)/eco.odb $(PARTITION_VIEWS) $(SDC_FILES) flow/eco2.tcl flow/buffer_pins.tcl flow/extract.tcl flow/report.tcl flow/open.tcl $(SET_RC) FORCE
	$(call stamp,$(ROUTE_SETTINGS) RCX_RULES CLOCK_SINK_SLEW ECO_MARGIN)
$(B)/eco2.odb: $(B)/eco2.stamp
	STAGE=eco $(OPENROAD) -log $(B)/eco_extract.log flow/extract.tcl
	$(OPENROAD) -log $(B)/eco2.log flow/eco2.tcl

# routed database, netlists, parasitics of each corner and GDS
$(B)/final.stamp: $(B)/eco2.odb $(SDC_FILES) $(filter build/%.gds,$(GDS_FILES)) flow/final.tcl flow/gds.sh flow/report.tcl flow/open.tcl FORCE
	$(call stamp,$(FINAL_SETTINGS))
$(B)/final.odb: $(B)/final.stamp
	$(OPENROAD) -log $(B)/final.log flow/final.tcl
$(B)/final.gds: $(B)/final.odb
	flow/gds.sh

# views of the routed partition for the top, one corner a session, each from
# its corner's parasitics
$(B)/abstract.stamp: $(B)/final.odb $(SDC_FILES) flow/abstract.tcl flow/lef_pins.py flow/open.tcl FORCE
	$(call stamp,SLOW_LIBS FAST_LIBS TYP_LIBS)
$(B)/$(LEVEL).lef: $(B)/abstract.stamp
	CORNER=fast $(OPENROAD) -log $(B)/abstract_fast.log flow/abstract.tcl
	CORNER=typ $(OPENROAD) -log $(B)/abstract_typ.log flow/abstract.tcl
	CORNER=slow $(OPENROAD) -log $(B)/abstract_slow.log flow/abstract.tcl
	python3 flow/lef_pins.py $(B)/$(LEVEL).lef

# layout picture of the placed level
picture: doc/images/$(LEVEL)_placed.png
doc/images/$(LEVEL)_placed.png: $(B)/place.odb flow/picture.py
	$(OPENROAD) -log $(B)/picture.log flow/write_def.tcl
	klayout -zz -r flow/picture.py -rd def_file=$(B)/place.def \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))" -rd png=$@

# layout picture of the routed level
picture-routed: doc/images/$(LEVEL)_routed.png
doc/images/$(LEVEL)_routed.png: $(B)/final.odb flow/picture.py
	klayout -zz -r flow/picture.py -rd def_file=$(B)/final.def -rd wires=1 -rd width=1200 \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))" -rd png=$@

# the workload's activity on a level's netlist: the bench's sustained run
# simulated on it, and the window that sign-off's power takes traced
IR_DB ?= $(B)/final.odb
ACTIVITY_NETLIST ?= $(basename $(IR_DB)).v
ACTIVITY ?= $(B)/activity/activity.txt
$(ACTIVITY): $(ACTIVITY_NETLIST) design.json signoff/$(LEVEL).toml scripts/activity.py scripts/activity_window.sv \
  $(wildcard rtl/*.sv tb/*.sv tb/*.svh tests/cases/*)
	python3 scripts/activity.py --level $(LEVEL) --netlist $(ACTIVITY_NETLIST) --out $(dir $(ACTIVITY))

# static drop at 1.25 times the workload's power on the routed level; the
# top takes the partition's power from its run
ir: $(IR_DB) $(ACTIVITY)
	DB=$(IR_DB) ACTIVITY=$(ACTIVITY) $(OPENROAD) -log $(B)/ir.log flow/ir.tcl

# maps of each rail over both levels, from the last ir runs of each
.PHONY: ir-maps flat picture-routed
ir-maps:
	for net in VDD VDD_SW VSS; do \
	  python3 scripts/ir_map.py --net $$net --top build/$(TOP_LEVEL) --partition build/$(PARTITION_LEVEL) \
	    --png doc/images/ir_$$net.png || exit 1; \
	done

# netlist simulations of both levels: four-state reset, and the partition
# switched off and on with its state unknown while clamped
TOP_NETLIST ?= build/$(TOP_LEVEL)/final.v
PARTITION_NETLIST ?= build/$(PARTITION_LEVEL)/final.v
.PHONY: sim-fourstate sim-isolation scan-shift
sim-fourstate:
	scripts/sim_fourstate.sh TOP_NETLIST=$(TOP_NETLIST) PARTITION_NETLIST=$(PARTITION_NETLIST)
sim-isolation:
	scripts/sim_isolation.sh TOP_NETLIST=$(TOP_NETLIST) PARTITION_NETLIST=$(PARTITION_NETLIST)

# every chain shifted through the final netlists with test_mode high
scan-shift:
	scripts/scan_shift.sh $(TOP_NETLIST) $(PARTITION_NETLIST) build/$(TOP_LEVEL)/scan_order.tsv build/$(PARTITION_LEVEL)/scan_order.tsv

# timing across both levels from their final netlists and parasitics, every
# mode at both corners
flat:
	scripts/flat_timing.sh

# per-layer resistance and capacitance of the flow's estimates, fitted to a
# routed level's extraction; RC_SAMPLE holds its grt.odb, route.odb and
# route_typ.spef
RC_SAMPLE ?= $(B)
RC_OUT ?= flow/rc.tcl
RC_BASE ?= $(SET_RC)
.PHONY: rc-fit
rc-fit:
	DB=$(RC_SAMPLE)/grt.odb SAMPLE=$(RC_SAMPLE) RC_FILE=$(RC_BASE) $(OPENROAD) -log $(RC_SAMPLE)/rc_estimate.log flow/rc_sample.tcl
	DB=$(RC_SAMPLE)/route.odb SAMPLE=$(RC_SAMPLE) ROUTED=1 $(OPENROAD) -log $(RC_SAMPLE)/rc_routed.log flow/rc_sample.tcl
	python3 scripts/rc_fit.py --extracted $(RC_SAMPLE)/route_typ.spef --routed-def $(RC_SAMPLE)/routed.def \
	  --steiner $(RC_SAMPLE)/steiner_slow.spef --global-route $(RC_SAMPLE)/global_route_slow.spef \
	  --out $(RC_OUT)

# antenna ratios of a GDS with a diode counted only on the layers that reach
# it, a probe that make signoff does not run
ANTENNA_GDS ?= build/eco/$(TOP_LEVEL)/final.gds
ANTENNA_TOP ?= $(TOP_LEVEL)
.PHONY: antenna-strict
antenna-strict:
	scripts/antenna_strict.sh $(ANTENNA_GDS) $(ANTENNA_TOP) $(dir $(ANTENNA_GDS))antenna_strict

# placed database against the floorplan and scan targets
check: $(B)/place.odb
	$(OPENROAD) -log $(B)/check.log flow/check_placed.tcl

FORCE:

# checks of every landing, the test command
.PHONY: ci signoff
ci:
	scripts/ci.sh

# release 1.4: both levels from the committed files to GDS, the top with
# the mended range stream and the ECO on its PRI inputs, release 1.1's and
# 1.2's ECOs on the partition, sign-off, the project's own checks and the
# strict antenna probe. The script's makes must not inherit this level's
# settings, or the top's stages would see them in their stamps.
signoff:
	env $(foreach name,$(LEVEL_VARIABLES),-u $(name)) scripts/signoff_pri.sh

# release 1.3's flat timing on sign-off's extraction of both levels, against
# release 1.1's margins
.PHONY: arming-flat
arming-flat:
	TOP_BUILD=build/antenna/$(TOP_LEVEL) PARTITION_BUILD=build/antenna/$(PARTITION_LEVEL) \
	  TOP_SIGNOFF=build/signoff/$(TOP_LEVEL)_arming PARTITION_SIGNOFF=build/signoff/$(PARTITION_LEVEL)_antenna \
	  FLAT_OUT=build/antenna/flat FLAT_SETUP_MIN=0.20 FLAT_HOLD_MIN=0.05 FLAT_SIGNOFF_ONLY=1 scripts/flat_timing.sh

# hand-off views and the power intent as OpenROAD reads it
include flow/views.mk

# release 1.1, the ECO on the partition
include eco/eco.mk

# release 1.2, the antenna ECO on release 1.1's partition
include eco/antenna.mk

# release 1.4, the ECO on release 1.3's top
include eco/pri.mk
