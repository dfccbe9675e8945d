# release 1.4
#
# An ECO on release 1.3's routed top. Hold repair put a delay cell between
# each PRI number input and its input buffer, for the hold of the PRI
# register, so the PRI compare that feeds the predicted address waited for
# it too. The ECO moves each of those delay cells behind its input buffer,
# onto the branch to the register alone. Release 1.3's databases stay in
# build/antenna as make antenna-layout builds them; this ECO reads the top's
# and writes build/pri/bzf. The partition is release 1.2's, as it stands in
# build/antenna/bzf_sw.

PRI_ROOT := build/pri
PRI_TOP_BUILD := $(PRI_ROOT)/$(TOP_LEVEL)
PRI_START := $(ANTENNA_TOP_BUILD)
P := $(PRI_ROOT)/$(LEVEL)

# the ports whose delay cell moves, and the register pins that it then drives
export PRI_DELAY_PORTS := rng_in_pri[0] rng_in_pri[1]
export PRI_DELAY_LOADS := u_stream.in_pri_q*

.PHONY: pri-layout pri-top pri-views

# release 1.3's layout first, which this ECO reads
pri-layout: antenna-layout
	@$(LEVEL_MAKE) pri-top LEVEL=$(TOP_LEVEL)

PRI_KEPT := scan_order.tsv power_sources.txt
pri-top: $(P)/final.gds $(addprefix $(P)/,$(PRI_KEPT))

$(addprefix $(P)/,$(PRI_KEPT)): $(P)/%: $(PRI_START)/%
	mkdir -p $(@D)
	cp $< $@

# the top timed with release 1.2's partition, by its views
PRI_PARTITION_VIEWS := $(subst build/$(PARTITION_LEVEL)/,$(ANTENNA_PARTITION_BUILD)/,$(PARTITION_VIEWS))
pri_libs = $(subst build/$(PARTITION_LEVEL)/,$(ANTENNA_PARTITION_BUILD)/,$($(1)_LIBS))
PRI_ENV = OUT=$(P) START=$(PRI_START) SLOW_LIBS="$(call pri_libs,SLOW)" FAST_LIBS="$(call pri_libs,FAST)" \
  TYP_LIBS="$(call pri_libs,TYP)" MACRO_LEFS="$(ANTENNA_MACRO_LEFS)"

# top: release 1.3's final database extracted as sign-off extracts it, the
# delay cells moved with their nets routed again, then the final database
# with its netlists, parasitics and GDS
ifeq ($(LEVEL),$(TOP_LEVEL))
$(P)/start.stamp: $(PRI_START)/final.odb $(PRI_PARTITION_VIEWS) $(EXTRACT_INPUTS) FORCE
	$(call stamp,$(EXTRACT_SETTINGS))
$(P)/start_slow.spef: $(P)/start.stamp
	$(PRI_ENV) DB=$(PRI_START)/final.odb NAME=start $(OPENROAD) -log $(P)/start.log eco/extract.tcl

$(P)/route.stamp: $(PRI_START)/final.odb $(P)/start_slow.spef $(PRI_PARTITION_VIEWS) eco/input_delay.tcl eco/edit.tcl \
  flow/report.tcl flow/open.tcl FORCE
	$(call stamp,$(ROUTE_SETTINGS) PRI_DELAY_PORTS PRI_DELAY_LOADS)
$(P)/route.odb: $(P)/route.stamp
	$(PRI_ENV) $(OPENROAD) -log $(P)/route.log eco/input_delay.tcl

$(P)/final.stamp: $(P)/route.odb $(PRI_PARTITION_VIEWS) eco/final.tcl $(EXTRACT_INPUTS) FORCE
	$(call stamp,$(FINAL_SETTINGS) ECO_RC_SLOW ECO_RC_FAST)
$(P)/final.odb: $(P)/final.stamp
	$(PRI_ENV) $(OPENROAD) -log $(P)/final.log eco/final.tcl

# GDS with the kit's layouts and release 1.2's partition, whose abstract
# must equal the one that the top was placed with
$(P)/final.gds: $(P)/final.odb $(filter build/%.gds,$(ANTENNA_GDS_FILES)) flow/gds.sh
	cmp $(ANTENNA_PARTITION_BUILD)/$(PARTITION).lef build/$(PARTITION)/$(PARTITION).lef
	OUT=$(P) GDS_FILES="$(ANTENNA_GDS_FILES)" MACRO_LEFS="$(ANTENNA_MACRO_LEFS)" flow/gds.sh
endif

# hand-off views of the top in build/pri/bzf/views, with release 1.2's
# partition from build/antenna/bzf_sw/views (make antenna-views); the top's
# SPEF are now scaled as sign-off scales them
pri-views: antenna-views
	@$(LEVEL_MAKE) views-level LEVEL=$(TOP_LEVEL) VIEWS_ROOT=$(PRI_ROOT) \
	  PARTITION_VIEWS_DIR=$(ANTENNA_PARTITION_BUILD)/views \
	  spef_note_slow="$(call ECO_SPEF_NOTE,slow,$(word 2,$(ECO_RC_SLOW)))" \
	  spef_note_fast="$(call ECO_SPEF_NOTE,fast,$(word 2,$(ECO_RC_FAST)))"

# the project's checks on the top of this ECO, with release 1.2's partition
.PHONY: pri-check pri-ir pri-ir-maps pri-scan-shift pri-sim-fourstate pri-sim-isolation pri-flat pri-probe
ifeq ($(LEVEL),$(TOP_LEVEL))
pri-check: $(P)/final.odb $(P)/scan_order.tsv
	OUT=$(P) CHECK_DB=$(P)/final.odb PARTITION_CHECK=$(ANTENNA_PARTITION_BUILD)/check.rpt \
	  UTILIZATION="$(ECO_UTILIZATION_$(LEVEL))" $(OPENROAD) -log $(P)/check.log flow/check_placed.tcl

$(P)/activity/activity.txt: $(P)/final.v design.json signoff/$(LEVEL).toml scripts/activity.py scripts/activity_window.sv \
  $(wildcard rtl/*.sv tb/*.sv tb/*.svh tests/cases/*)
	python3 scripts/activity.py --level $(LEVEL) --netlist $(P)/final.v --out $(P)/activity/

pri-ir: $(P)/final.odb $(P)/activity/activity.txt
	OUT=$(P) DB=$(P)/final.odb ACTIVITY=$(P)/activity/activity.txt PARTITION_IR=$(ANTENNA_PARTITION_BUILD)/ir.rpt \
	  SOURCES=$(P)/power_sources.txt $(PRI_ENV) $(OPENROAD) -log $(P)/ir.log flow/ir.tcl
else
pri-check pri-ir:
	@$(LEVEL_MAKE) $@ LEVEL=$(TOP_LEVEL)
endif

pri-ir-maps:
	for net in VDD VDD_SW VSS; do \
	  python3 scripts/ir_map.py --net $$net --top $(PRI_TOP_BUILD) --partition $(ANTENNA_PARTITION_BUILD) \
	    --note "release 1.4" --png $(PRI_ROOT)/ir_$${net}.png || exit 1; \
	done

pri-scan-shift:
	scripts/scan_shift.sh $(PRI_TOP_BUILD)/final.v $(ANTENNA_PARTITION_BUILD)/final.v $(PRI_TOP_BUILD)/scan_order.tsv \
	  $(ANTENNA_PARTITION_BUILD)/scan_order.tsv

pri-sim-fourstate:
	scripts/sim_fourstate.sh TOP_NETLIST=$(PRI_TOP_BUILD)/final.v PARTITION_NETLIST=$(ANTENNA_PARTITION_BUILD)/final.v

pri-sim-isolation:
	scripts/sim_isolation.sh TOP_NETLIST=$(PRI_TOP_BUILD)/final.v PARTITION_NETLIST=$(ANTENNA_PARTITION_BUILD)/final.v

# flat timing on sign-off's extraction of both levels, against release
# 1.1's margins
pri-flat:
	TOP_BUILD=$(PRI_TOP_BUILD) PARTITION_BUILD=$(ANTENNA_PARTITION_BUILD) TOP_SIGNOFF=build/signoff/$(TOP_LEVEL)_pri \
	  PARTITION_SIGNOFF=build/signoff/$(PARTITION_LEVEL)_antenna FLAT_OUT=$(PRI_ROOT)/flat \
	  FLAT_SETUP_MIN=0.20 FLAT_HOLD_MIN=0.05 FLAT_SIGNOFF_ONLY=1 scripts/flat_timing.sh

# the strict antenna probe on the top's GDS
pri-probe:
	scripts/antenna_strict.sh $(PRI_TOP_BUILD)/final.gds $(TOP_LEVEL) $(PRI_TOP_BUILD)/antenna_strict
