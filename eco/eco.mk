# release 1.1
#
# An ECO on release 1.0's routed partition. Release 1.0's databases stay in
# build/LEVEL as make layout builds them; the ECO reads them and writes
# build/eco/LEVEL. The top's layout does not change: its GDS takes the new
# partition, and sign-off times it with the partition's new views.

ECO_ROOT := build/eco
ECO_PARTITION := $(ECO_ROOT)/$(PARTITION_LEVEL)
ECO_TOP := $(ECO_ROOT)/$(TOP_LEVEL)
E := $(ECO_ROOT)/$(LEVEL)
START := build/$(LEVEL)

ECO_ENV = OUT=$(E) START=$(START)

# Sign-off keeps the nominal resistance at both corners and scales only the
# capacitance, by 1.12 and 0.88; the flow's 1.11 and 0.89 on both put the
# worst path 35 ps faster than sign-off (runs/26_release_1_1_eco.rst)
export ECO_RC_SLOW := 1.00 1.12
export ECO_RC_FAST := 1.00 0.88

.PHONY: eco-layout eco-partition eco-top eco-views eco-picture

# release 1.0's layout first, which the ECO reads
eco-layout:
	@$(LEVEL_MAKE) layout
	@$(LEVEL_MAKE) eco-partition LEVEL=$(PARTITION_LEVEL)
	@$(LEVEL_MAKE) eco-top LEVEL=$(TOP_LEVEL)

# files that the ECO keeps from release 1.0: the scan order at both levels,
# and at the top the whole database, netlists, parasitics and taps
KEPT := scan_order.tsv
ifeq ($(LEVEL),$(TOP_LEVEL))
KEPT += final.odb final.def final.v final_pg.v final_slow.spef final_typ.spef final_fast.spef power_sources.txt
endif
eco-partition: $(E)/final.gds $(E)/$(LEVEL).lef $(addprefix $(E)/,$(KEPT))
eco-top: $(E)/final.gds $(addprefix $(E)/,$(KEPT))

$(addprefix $(E)/,$(KEPT)): $(E)/%: $(START)/%
	mkdir -p $(@D)
	cp $< $@

# setup and hold repair aim this far beyond release 1.1's 0.20 and 0.05 ns
export ECO_SETUP_MARGIN := 0.35
export ECO_HOLD_MARGIN := 0.10

# hot-spot clock buffers, moved apart: each must land within the tolerance
# of its target and this far from the others (um)
export ECO_CLOCK_MOVES := clkbuf_3_4_0_clk_core clkbuf_5_20_0_clk_core clkbuf_5_21_0_clk_core
export ECO_CLOCK_TOLERANCE := 20
export ECO_CLOCK_APART := 30

# weak drivers on long nets: output slew (ns) at the slow corner, on paths
# with less setup slack than this (ns)
export ECO_WEAK_SLEW := 1.0
export ECO_WEAK_SLACK := 1.0

# partition: release 1.0's final database extracted as sign-off extracts
# it; the placement changes at the causes (clock buffers apart, weak drivers
# sized or buffered) with their nets routed again and extracted; then the
# timing repairs on that extraction, and the final database with its
# netlists, parasitics, GDS and views
EXTRACT_INPUTS := eco/extract.tcl eco/rc.tcl flow/report.tcl flow/open.tcl
EXTRACT_SETTINGS := $(PLACE_SETTINGS) RCX_RULES ECO_RC_SLOW ECO_RC_FAST
ifeq ($(LEVEL),$(PARTITION_LEVEL))
$(E)/start.stamp: $(START)/final.odb $(EXTRACT_INPUTS) FORCE
	$(call stamp,$(EXTRACT_SETTINGS))
$(E)/start_slow.spef: $(E)/start.stamp
	$(ECO_ENV) DB=$(START)/final.odb NAME=start $(OPENROAD) -log $(E)/start.log eco/extract.tcl

$(E)/place.stamp: $(START)/final.odb $(E)/start_slow.spef eco/place.tcl eco/edit.tcl flow/buffer_pins.tcl flow/report.tcl flow/open.tcl FORCE
	$(call stamp,$(ROUTE_SETTINGS) ECO_CLOCK_MOVES ECO_CLOCK_TOLERANCE ECO_CLOCK_APART ECO_WEAK_SLEW ECO_WEAK_SLACK)
$(E)/place.odb: $(E)/place.stamp
	$(ECO_ENV) $(OPENROAD) -log $(E)/place.log eco/place.tcl

$(E)/place_extract.stamp: $(E)/place.odb $(EXTRACT_INPUTS) FORCE
	$(call stamp,$(EXTRACT_SETTINGS))
$(E)/place_slow.spef: $(E)/place_extract.stamp
	$(ECO_ENV) DB=$(E)/place.odb NAME=place $(OPENROAD) -log $(E)/place_extract.log eco/extract.tcl

$(E)/route.stamp: $(E)/place.odb $(E)/place_slow.spef eco/repair.tcl eco/edit.tcl flow/report.tcl flow/open.tcl FORCE
	$(call stamp,$(ROUTE_SETTINGS) ECO_SETUP_MARGIN ECO_HOLD_MARGIN)
$(E)/route.odb: $(E)/route.stamp
	$(ECO_ENV) $(OPENROAD) -log $(E)/repair.log eco/repair.tcl

$(E)/final.stamp: $(E)/route.odb eco/final.tcl $(EXTRACT_INPUTS) FORCE
	$(call stamp,$(FINAL_SETTINGS) ECO_RC_SLOW ECO_RC_FAST)
$(E)/final.odb: $(E)/final.stamp
	$(ECO_ENV) $(OPENROAD) -log $(E)/final.log eco/final.tcl
endif

# GDS with the kit's layouts; the top merges the ECO's partition, whose
# abstract must equal the one that the top was placed with
ECO_GDS_FILES = $(subst build/$(PARTITION_LEVEL)/final.gds,$(ECO_PARTITION)/final.gds,$(GDS_FILES))
ECO_MACRO_LEFS = $(subst build/$(PARTITION_LEVEL)/,$(ECO_PARTITION)/,$(MACRO_LEFS))
$(E)/final.gds: $(E)/final.odb $(if $(filter final.def,$(KEPT)),$(E)/final.def) $(filter build/%.gds,$(ECO_GDS_FILES)) flow/gds.sh
	$(if $(PARTITION),cmp $(ECO_PARTITION)/$(PARTITION).lef build/$(PARTITION)/$(PARTITION).lef)
	OUT=$(E) GDS_FILES="$(ECO_GDS_FILES)" MACRO_LEFS="$(ECO_MACRO_LEFS)" flow/gds.sh

# the partition's views for the top, one corner a session
$(E)/abstract.stamp: $(E)/final.odb $(SDC_FILES) flow/abstract.tcl flow/lef_pins.py flow/open.tcl FORCE
	$(call stamp,SLOW_LIBS FAST_LIBS TYP_LIBS)
$(E)/$(LEVEL).lef: $(E)/abstract.stamp
	CORNER=fast OUT=$(E) $(OPENROAD) -log $(E)/abstract_fast.log flow/abstract.tcl
	CORNER=typ OUT=$(E) $(OPENROAD) -log $(E)/abstract_typ.log flow/abstract.tcl
	CORNER=slow OUT=$(E) $(OPENROAD) -log $(E)/abstract_slow.log flow/abstract.tcl
	python3 flow/lef_pins.py $(E)/$(LEVEL).lef

# hand-off views of both levels in build/eco/LEVEL/views; the partition's
# SPEF are scaled as sign-off scales them, the top's are release 1.0's
ECO_SPEF_NOTE = $(1) corner, an estimate: the flow's nominal extraction with capacitance scaled by $(2) and resistance kept
eco-views:
	@$(LEVEL_MAKE) views-level LEVEL=$(PARTITION_LEVEL) VIEWS_ROOT=$(ECO_ROOT) \
	  spef_note_slow="$(call ECO_SPEF_NOTE,slow,$(word 2,$(ECO_RC_SLOW)))" \
	  spef_note_fast="$(call ECO_SPEF_NOTE,fast,$(word 2,$(ECO_RC_FAST)))"
	@$(LEVEL_MAKE) views-level LEVEL=$(TOP_LEVEL) VIEWS_ROOT=$(ECO_ROOT)

eco-picture:
	klayout -zz -r flow/picture.py -rd def_file=$(ECO_PARTITION)/final.def -rd wires=1 -rd width=1200 \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS))" -rd png=doc/images/$(PARTITION_LEVEL)_eco_routed.png

# project checks on the ECO's databases: placed-design targets, with the
# top's utilization held to release 1.0's, and static drop at 1.25 times
# the workload's power, the partition's limit being the ECO's
ECO_UTILIZATION_bzf := 53.6 54.0
ECO_IR_LIMIT_PCT_bzf_sw := 0.32
.PHONY: eco-check eco-ir eco-ir-maps eco-scan-shift eco-sim-fourstate eco-sim-isolation eco-flat
ifeq ($(origin LEVEL),command line)
eco-check: $(E)/final.odb $(E)/scan_order.tsv
	OUT=$(E) CHECK_DB=$(E)/final.odb PARTITION_CHECK=$(ECO_PARTITION)/check.rpt \
	  $(if $(ECO_UTILIZATION_$(LEVEL)),UTILIZATION="$(ECO_UTILIZATION_$(LEVEL))") \
	  $(OPENROAD) -log $(E)/check.log flow/check_placed.tcl

$(E)/activity/activity.txt: $(E)/final.v design.json signoff/$(LEVEL).toml scripts/activity.py scripts/activity_window.sv \
  $(wildcard rtl/*.sv tb/*.sv tb/*.svh tests/cases/*)
	python3 scripts/activity.py --level $(LEVEL) --netlist $(E)/final.v --out $(E)/activity/

eco-ir: $(E)/final.odb $(E)/activity/activity.txt
	OUT=$(E) DB=$(E)/final.odb ACTIVITY=$(E)/activity/activity.txt \
	  $(if $(PARTITION),PARTITION_IR=$(ECO_PARTITION)/ir.rpt SOURCES=$(E)/power_sources.txt) \
	  $(if $(ECO_IR_LIMIT_PCT_$(LEVEL)),IR_LIMIT_PCT=$(ECO_IR_LIMIT_PCT_$(LEVEL))) \
	  $(OPENROAD) -log $(E)/ir.log flow/ir.tcl
else
eco-check eco-ir:
	@$(LEVEL_MAKE) $@ LEVEL=$(PARTITION_LEVEL)
	@$(LEVEL_MAKE) $@ LEVEL=$(TOP_LEVEL)
endif

eco-ir-maps:
	for net in VDD VDD_SW VSS; do \
	  python3 scripts/ir_map.py --net $$net --top $(ECO_TOP) --partition $(ECO_PARTITION) \
	    --note "release 1.1" --png doc/images/ir_$${net}_eco.png || exit 1; \
	done

eco-scan-shift:
	scripts/scan_shift.sh $(ECO_TOP)/final.v $(ECO_PARTITION)/final.v $(ECO_TOP)/scan_order.tsv $(ECO_PARTITION)/scan_order.tsv

eco-sim-fourstate:
	scripts/sim_fourstate.sh TOP_NETLIST=$(ECO_TOP)/final.v PARTITION_NETLIST=$(ECO_PARTITION)/final.v

eco-sim-isolation:
	scripts/sim_isolation.sh TOP_NETLIST=$(ECO_TOP)/final.v PARTITION_NETLIST=$(ECO_PARTITION)/final.v

# flat timing on sign-off's extraction of both ECO levels, and only on it,
# against release 1.1's margins
eco-flat:
	TOP_BUILD=$(ECO_TOP) PARTITION_BUILD=$(ECO_PARTITION) TOP_SIGNOFF=build/signoff/$(TOP_LEVEL)_eco \
	  PARTITION_SIGNOFF=build/signoff/$(PARTITION_LEVEL)_eco FLAT_OUT=$(ECO_ROOT)/flat \
	  FLAT_SETUP_MIN=0.20 FLAT_HOLD_MIN=0.05 FLAT_SIGNOFF_ONLY=1 scripts/flat_timing.sh
