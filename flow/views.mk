# hand-off views
#
# Each level's views are written from its final database into
# VIEWS_SOURCE/views: GDS, LEF, netlists, and Liberty, SPEF and SDC of every
# corner, the SDC for every mode. VIEWS_ROOT holds one folder a level.

.PHONY: views views-level upf-check

VIEWS_ROOT ?= build
VIEWS_SOURCE ?= $(VIEWS_ROOT)/$(LEVEL)
VIEWS_DIR ?= $(VIEWS_SOURCE)/views
VIEW_CORNERS := slow typ fast

ifeq ($(origin LEVEL),command line)
views: views-level
else
views:
	@$(LEVEL_MAKE) views-level LEVEL=$(PARTITION_LEVEL)
	@$(LEVEL_MAKE) views-level LEVEL=$(TOP_LEVEL)
endif

VIEW_FILES := $(LEVEL).gds $(LEVEL).lef $(LEVEL).v $(LEVEL)_pg.v \
  $(foreach corner,$(VIEW_CORNERS),$(LEVEL)_$(corner).lib $(LEVEL)_$(corner).spef) \
  $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(LEVEL)_$(mode)_$(corner).sdc))
views-level: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES) README.rst)

copy_view = mkdir -p $(@D) && cp $< $@

# the top's sessions read the partition's models from its views
PARTITION_VIEWS_DIR ?= $(VIEWS_ROOT)/$(PARTITION_LEVEL)/views
view_libs = $(patsubst build/$(PARTITION_LEVEL)/%,$(PARTITION_VIEWS_DIR)/%,$($(1)_LIBS))
VIEWS_ENV = OUT=$(VIEWS_SOURCE) VIEWS=$(VIEWS_DIR) SLOW_LIBS="$(call view_libs,SLOW)" \
  TYP_LIBS="$(call view_libs,TYP)" FAST_LIBS="$(call view_libs,FAST)"

$(VIEWS_DIR)/$(LEVEL).gds: $(VIEWS_SOURCE)/final.gds
	$(copy_view)
$(VIEWS_DIR)/$(LEVEL).v: $(VIEWS_SOURCE)/final.v
	$(copy_view)
$(VIEWS_DIR)/$(LEVEL)_pg.v: $(VIEWS_SOURCE)/final_pg.v
	$(copy_view)

# parasitics, each with a note of how it was extracted; the slow and fast
# factors are those of write_corner_spefs, in that order
SPEF_FACTORS := $(shell sed -n 's/^ *adjust_rc -res_factor \([0-9.]*\) .*/\1/p' flow/report.tcl)
spef_note_typ := typical corner, the flow's extraction with its nominal rules
spef_note_slow := slow corner, an estimate: the flow's nominal extraction with resistance and capacitance scaled by $(word 1,$(SPEF_FACTORS))
spef_note_fast := fast corner, an estimate: the flow's nominal extraction with resistance and capacitance scaled by $(word 2,$(SPEF_FACTORS))
$(VIEWS_DIR)/$(LEVEL)_%.spef: $(VIEWS_SOURCE)/final_%.spef
	test -n "$(word 2,$(SPEF_FACTORS))"
	mkdir -p $(@D)
	printf '// %s\n' "$(spef_note_$*)" > $@
	cat $< >> $@

# Timing models in the functional mode without port drivers, one corner a
# session. The partition's are the ones that flow/abstract.tcl wrote for the
# top; the top's are written the same way into its folder, with its abstract.
ifeq ($(LEVEL),$(PARTITION_LEVEL))
$(VIEWS_DIR)/$(LEVEL).lef: $(VIEWS_SOURCE)/$(LEVEL).lef
	$(copy_view)
$(VIEWS_DIR)/$(LEVEL)_%.lib: $(VIEWS_SOURCE)/$(LEVEL).lef $(VIEWS_SOURCE)/$(LEVEL)_%.lib
	mkdir -p $(@D)
	cp $(VIEWS_SOURCE)/$(LEVEL)_$*.lib $@
else
VIEW_SDC ?= constraints/$(LEVEL)/func_on.sdc
$(VIEWS_DIR)/$(LEVEL)_%.lib: $(VIEWS_SOURCE)/final.odb $(VIEWS_SOURCE)/final_%.spef $(PARTITION_VIEWS_DIR)/$(PARTITION_LEVEL)_%.lib \
  $(SDC_FILES) flow/abstract.tcl flow/open.tcl
	mkdir -p $(@D)
	CORNER=$* VIEW_SDC=$(VIEW_SDC) $(VIEWS_ENV) $(OPENROAD) -log $(VIEWS_SOURCE)/views_lib_$*.log flow/abstract.tcl
	cp $(VIEWS_SOURCE)/$(LEVEL)_$*.lib $@

# flow/abstract.tcl writes the abstract in its slow session
$(VIEWS_DIR)/$(LEVEL).lef: $(VIEWS_DIR)/$(LEVEL)_slow.lib flow/lef_pins.py
	cp $(VIEWS_SOURCE)/$(LEVEL).lef $@
	python3 flow/lef_pins.py $@
endif

# constraints of each mode and corner, standing alone
view_corner = $(lastword $(subst _, ,$(1)))
$(VIEWS_DIR)/$(LEVEL)_%.sdc: $(VIEWS_SOURCE)/final.odb $(SDC_FILES) flow/views_sdc.tcl flow/open.tcl
	mkdir -p $(@D)
	MODE=$(patsubst %_$(call view_corner,$*),%,$*) CORNER=$(call view_corner,$*) $(VIEWS_ENV) \
	  $(OPENROAD) -log $(VIEWS_SOURCE)/views_sdc_$*.log flow/views_sdc.tcl

$(VIEWS_DIR)/README.rst: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) scripts/views_readme.py
	python3 scripts/views_readme.py --level $(LEVEL) --source $(VIEWS_SOURCE) --modes "$(MODES)" \
	  --corners "$(VIEW_CORNERS)" --views $(VIEWS_DIR) --timing-mode $(basename $(notdir $(VIEW_SDC))) \
	  $(if $(PARTITION),--partition $(PARTITION)) > $@

# Power intent as OpenROAD reads it, against the top's final netlist. The
# reader only warns of a strategy whose domain it does not know, so a warning
# fails too.
UPF_FILE ?= power/bzf.upf
UPF_SOURCE ?= $(VIEWS_ROOT)/$(TOP_LEVEL)
upf-check: $(UPF_SOURCE)/final.odb $(UPF_FILE) flow/upf_check.tcl
	DB=$(UPF_SOURCE)/final.odb UPF=$(UPF_FILE) REPORT=$(UPF_SOURCE)/upf_check.upf \
	  $(OPENROAD) -log $(UPF_SOURCE)/upf_check.log flow/upf_check.tcl
	! grep '^\[WARNING UPF' $(UPF_SOURCE)/upf_check.log
