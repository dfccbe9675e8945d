# kit views, read at run time
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

# the kit's memories among the design's macros; the partition comes as its abstract
DESIGN_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
export MACROS := $(foreach macro,$(DESIGN_MACROS),$(if $(wildcard $(KIT)/sg13g2_sram/lef/$(macro).lef),$(macro)))
export TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
export SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
export TYP_VOLTS := 1.2
# wire estimates fitted to the extraction of the routed partition (make rc-fit)
export SET_RC := flow/rc.tcl

# synthesis
export DESIGN_JSON := design.json
export RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export PERIOD_PS := $(shell python3 -c 'import json; print(round(1000 * json.load(open("design.json"))["clocks"][0]["period_ns"]))')

# scan: mean hop from flop to flop along a chain, at most; a chain out of
# location order runs hundreds of um a hop
export SCAN_HOP_UM := 60

# timing: 5% derates as in sign-off; the 3% setup uncertainty is the SDC's,
# and repair aims a little beyond it
export DERATE := 0.05
export SETUP_MARGIN := 0.1

# tools
export THREADS := 8
export TMPDIR := /tmp
YOSYS := yosys -q
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

# signals on Metal2 to Metal5 at both levels, above them only the grid
export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5

# clock tree: the kit's fanout limit of 8 binds clock nets too
export CTS_BUFFERS := sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUFFER := sg13g2_buf_8
export CTS_CLUSTER_SIZE := 8
export CTS_CLUSTER_DIAMETER := 60
export CTS_BUF_DISTANCE := 100
export HOLD_MARGIN := 0.05
export CLOCK_GATE_CELL := sg13g2_slgcp_1

# routing: more room on the crowded lower layers at global route; at 0.65 on
# Metal2 two edges at the passages between the partition's channels stayed
# one track over after 50 iterations
export LAYER_ADJUSTMENTS := Metal2 0.55 Metal3 0.5 Metal4 0.15 Metal5 0.15

# design-rule repair on global route's estimate keeps this much (percent)
# below the slew and capacitance limits: of the nets that the fitted estimate
# puts over 0.1 pF, the extracted capacitance was at most 1.46 times it, and
# under 1.40 times for 99 in 100
export DRV_MARGIN := 30
export DIODE_CELL := sg13g2_antennanp
export PORT_BUFFER := sg13g2_buf_4
export ECO_REPAIR := 1

# Sign-off holds a register's clock pin to 150 ps at the typical corner; at
# the slow corner that pin read 1.385 times its typical slew in run 27, so
# the ECO buffers a register clock pin over 0.20 ns at the slow corner
export CLOCK_SINK_SLEW := 0.20
export ECO_MARGIN := 5
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PHYSICAL_CELLS := $(FILL_CELLS)
export RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export PLATFORM_DIR
export GDS_FILES := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
