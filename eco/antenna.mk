# release 1.2
#
# A metal-only ECO on release 1.1's routed partition. Two memory input pins
# reach their drivers only through Metal5, so each long Metal4 run on the
# pin's side gets a Metal5 jumper beside the pin. Release 1.1's databases
# stay in build/eco/LEVEL as make eco-layout builds them; this ECO reads them
# and writes build/antenna/LEVEL. The top's layout does not change: its GDS
# takes the new partition, and sign-off times it with the partition's new
# views.

ANTENNA_ROOT := build/antenna
ANTENNA_PARTITION_BUILD := $(ANTENNA_ROOT)/$(PARTITION_LEVEL)
ANTENNA_TOP_BUILD := $(ANTENNA_ROOT)/$(TOP_LEVEL)
A := $(ANTENNA_ROOT)/$(LEVEL)
ANTENNA_START := $(ECO_ROOT)/$(LEVEL)

# pins over the cumulative ratio of 200 in the strict antenna probe of
# release 1.1 (runs/27_antenna_probe.rst)
export ANTENNA_PINS := g_lane[4].u_lane.u_samp.u_macro/A_ADDR[1] u_weight.u_macro/A_DIN[15]

# free space around a jumper on Metal5 (um), over the widest Metal5 spacing
# of 0.24; the longest Metal4 that may stay on the pin's side (um)
export ANTENNA_CLEARANCE := 0.30
export ANTENNA_REACH := 20

.PHONY: antenna-layout antenna-partition antenna-top antenna-views antenna-picture

# release 1.1's layout first, which this ECO reads
antenna-layout: eco-layout
	@$(LEVEL_MAKE) antenna-partition LEVEL=$(PARTITION_LEVEL)
	@$(LEVEL_MAKE) antenna-top LEVEL=$(TOP_LEVEL)

# the scan order at both levels, and at the top the whole of release 1.1's
# layout but its GDS
ANTENNA_KEPT := scan_order.tsv
ifeq ($(LEVEL),$(TOP_LEVEL))
ANTENNA_KEPT += final.odb final.def final.v final_pg.v final_slow.spef final_typ.spef final_fast.spef power_sources.txt
endif
antenna-partition: $(A)/final.gds $(A)/$(LEVEL).lef $(addprefix $(A)/,$(ANTENNA_KEPT))
antenna-top: $(A)/final.gds $(addprefix $(A)/,$(ANTENNA_KEPT))

$(addprefix $(A)/,$(ANTENNA_KEPT)): $(A)/%: $(ANTENNA_START)/%
	mkdir -p $(@D)
	cp $< $@

# partition: the jumpers placed from release 1.1's DEF and GDS, the two
# nets rewired in release 1.1's database, then the final database with its
# netlists, parasitics (extracted as release 1.1 extracts), GDS and views
ifeq ($(LEVEL),$(PARTITION_LEVEL))
$(A)/jumpers.stamp: $(ANTENNA_START)/final.def $(ANTENNA_START)/final.gds eco/antenna_jumpers.py FORCE
	@mkdir -p $(@D)
	$(call stamp,ANTENNA_PINS ANTENNA_CLEARANCE ANTENNA_REACH TECH_LEF MACRO_LEFS)
$(A)/jumpers.def: $(A)/jumpers.stamp
	$(PYTHON_EXE) eco/antenna_jumpers.py --def $(ANTENNA_START)/final.def --gds $(ANTENNA_START)/final.gds \
	  --lef $(TECH_LEF) $(MACRO_LEFS) --pins $(ANTENNA_PINS) --clearance $(ANTENNA_CLEARANCE) \
	  --reach $(ANTENNA_REACH) --out $@ --report $(A)/jumpers.rpt

$(A)/route.stamp: $(ANTENNA_START)/final.odb $(A)/jumpers.def eco/antenna.tcl flow/open.tcl FORCE
	$(call stamp,)
$(A)/route.odb: $(A)/route.stamp
	OUT=$(A) START=$(ANTENNA_START) JUMPERS=$(A)/jumpers.def $(OPENROAD) -log $(A)/route.log eco/antenna.tcl

$(A)/final.stamp: $(A)/route.odb eco/final.tcl $(EXTRACT_INPUTS) FORCE
	$(call stamp,$(FINAL_SETTINGS) ECO_RC_SLOW ECO_RC_FAST)
$(A)/final.odb: $(A)/final.stamp
	OUT=$(A) $(OPENROAD) -log $(A)/final.log eco/final.tcl
endif

# GDS with the kit's layouts; the top merges this ECO's partition, whose
# abstract must equal the one that the top was placed with
ANTENNA_GDS_FILES = $(subst build/$(PARTITION_LEVEL)/final.gds,$(ANTENNA_PARTITION_BUILD)/final.gds,$(GDS_FILES))
ANTENNA_MACRO_LEFS = $(subst build/$(PARTITION_LEVEL)/,$(ANTENNA_PARTITION_BUILD)/,$(MACRO_LEFS))
$(A)/final.gds: $(A)/final.odb $(if $(filter final.def,$(ANTENNA_KEPT)),$(A)/final.def) $(filter build/%.gds,$(ANTENNA_GDS_FILES)) flow/gds.sh
	$(if $(PARTITION),cmp $(ANTENNA_PARTITION_BUILD)/$(PARTITION).lef build/$(PARTITION)/$(PARTITION).lef)
	OUT=$(A) GDS_FILES="$(ANTENNA_GDS_FILES)" MACRO_LEFS="$(ANTENNA_MACRO_LEFS)" flow/gds.sh

# the partition's views for the top, one corner a session
$(A)/abstract.stamp: $(A)/final.odb $(SDC_FILES) flow/abstract.tcl flow/lef_pins.py flow/open.tcl FORCE
	$(call stamp,SLOW_LIBS FAST_LIBS TYP_LIBS)
$(A)/$(LEVEL).lef: $(A)/abstract.stamp
	CORNER=fast OUT=$(A) $(OPENROAD) -log $(A)/abstract_fast.log flow/abstract.tcl
	CORNER=typ OUT=$(A) $(OPENROAD) -log $(A)/abstract_typ.log flow/abstract.tcl
	CORNER=slow OUT=$(A) $(OPENROAD) -log $(A)/abstract_slow.log flow/abstract.tcl
	python3 flow/lef_pins.py $(A)/$(LEVEL).lef

# hand-off views of both levels in build/antenna/LEVEL/views
antenna-views:
	@$(LEVEL_MAKE) views-level LEVEL=$(PARTITION_LEVEL) VIEWS_ROOT=$(ANTENNA_ROOT) \
	  spef_note_slow="$(call ECO_SPEF_NOTE,slow,$(word 2,$(ECO_RC_SLOW)))" \
	  spef_note_fast="$(call ECO_SPEF_NOTE,fast,$(word 2,$(ECO_RC_FAST)))"
	@$(LEVEL_MAKE) views-level LEVEL=$(TOP_LEVEL) VIEWS_ROOT=$(ANTENNA_ROOT)

# the two rewired nets before and after, each in a window around its jumper
antenna-picture:
	$(PYTHON_EXE) eco/antenna_picture.py --before-def $(ECO_PARTITION)/final.def --after-def $(ANTENNA_PARTITION_BUILD)/final.def \
	  --before-gds $(ECO_PARTITION)/final.gds --after-gds $(ANTENNA_PARTITION_BUILD)/final.gds \
	  --lef $(TECH_LEF) $(MACRO_LEFS) --pins $(ANTENNA_PINS) --out doc/images

# the project's checks on this ECO's databases, with release 1.1's limits
.PHONY: antenna-check antenna-ir antenna-ir-maps antenna-scan-shift antenna-sim-fourstate antenna-sim-isolation antenna-flat antenna-probe
ifeq ($(origin LEVEL),command line)
antenna-check: $(A)/final.odb $(A)/scan_order.tsv
	OUT=$(A) CHECK_DB=$(A)/final.odb PARTITION_CHECK=$(ANTENNA_PARTITION_BUILD)/check.rpt \
	  $(if $(ECO_UTILIZATION_$(LEVEL)),UTILIZATION="$(ECO_UTILIZATION_$(LEVEL))") \
	  $(OPENROAD) -log $(A)/check.log flow/check_placed.tcl

$(A)/activity/activity.txt: $(A)/final.v design.json signoff/$(LEVEL).toml scripts/activity.py scripts/activity_window.sv \
  $(wildcard rtl/*.sv tb/*.sv tb/*.svh tests/cases/*)
	python3 scripts/activity.py --level $(LEVEL) --netlist $(A)/final.v --out $(A)/activity/

antenna-ir: $(A)/final.odb $(A)/activity/activity.txt
	OUT=$(A) DB=$(A)/final.odb ACTIVITY=$(A)/activity/activity.txt \
	  $(if $(PARTITION),PARTITION_IR=$(ANTENNA_PARTITION_BUILD)/ir.rpt SOURCES=$(A)/power_sources.txt) \
	  $(if $(ECO_IR_LIMIT_PCT_$(LEVEL)),IR_LIMIT_PCT=$(ECO_IR_LIMIT_PCT_$(LEVEL))) \
	  $(OPENROAD) -log $(A)/ir.log flow/ir.tcl
else
antenna-check antenna-ir:
	@$(LEVEL_MAKE) $@ LEVEL=$(PARTITION_LEVEL)
	@$(LEVEL_MAKE) $@ LEVEL=$(TOP_LEVEL)
endif

# the maps go beside the runs' files, since release 1.1's committed maps
# stand for both releases when the drop is the same
antenna-ir-maps:
	for net in VDD VDD_SW VSS; do \
	  python3 scripts/ir_map.py --net $$net --top $(ANTENNA_TOP_BUILD) --partition $(ANTENNA_PARTITION_BUILD) \
	    --note "release 1.2" --png $(ANTENNA_ROOT)/ir_$${net}.png || exit 1; \
	done

antenna-scan-shift:
	scripts/scan_shift.sh $(ANTENNA_TOP_BUILD)/final.v $(ANTENNA_PARTITION_BUILD)/final.v $(ANTENNA_TOP_BUILD)/scan_order.tsv $(ANTENNA_PARTITION_BUILD)/scan_order.tsv

antenna-sim-fourstate:
	scripts/sim_fourstate.sh TOP_NETLIST=$(ANTENNA_TOP_BUILD)/final.v PARTITION_NETLIST=$(ANTENNA_PARTITION_BUILD)/final.v

antenna-sim-isolation:
	scripts/sim_isolation.sh TOP_NETLIST=$(ANTENNA_TOP_BUILD)/final.v PARTITION_NETLIST=$(ANTENNA_PARTITION_BUILD)/final.v

# flat timing on sign-off's extraction of both levels of release 1.2
antenna-flat:
	TOP_BUILD=$(ANTENNA_TOP_BUILD) PARTITION_BUILD=$(ANTENNA_PARTITION_BUILD) TOP_SIGNOFF=build/signoff/$(TOP_LEVEL)_antenna \
	  PARTITION_SIGNOFF=build/signoff/$(PARTITION_LEVEL)_antenna FLAT_OUT=$(ANTENNA_ROOT)/flat \
	  FLAT_SETUP_MIN=0.20 FLAT_HOLD_MIN=0.05 FLAT_SIGNOFF_ONLY=1 scripts/flat_timing.sh

# the strict antenna probe on the top's GDS of release 1.2
antenna-probe:
	scripts/antenna_strict.sh $(ANTENNA_TOP_BUILD)/final.gds $(TOP_LEVEL) $(ANTENNA_TOP_BUILD)/antenna_strict
