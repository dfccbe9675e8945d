include = "signoff/bzf.limits.toml"
design = "design.json"

# The bus clock is divided from the core source outside the block and its
# edges meet every second core edge, so the two share a fixed phase.
related_clocks = [["clk_core", "clk_bus"]]

# the partition's views; an early run may point this at views of a synthesized
# partition (-D partition_views=...) so that paths across it are judged
[vars]
partition_views = "build/antenna/bzf_sw"

# release 1.3's top after the ECO on its PRI inputs, its GDS with release
# 1.2's partition
[files]
synth = "build/bzf/synth.v"
odb = "build/pri/bzf/final.odb"
gds = "build/pri/bzf/final.gds"

# Release 1.3's routed top, which the ECO starts from. Two delay cells move
# behind their input buffers, so only the three nets of each change and are
# routed again (the ECO's goals below).
[frozen]
start = "build/antenna/bzf/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

[[mode]]
name = "func_on"
sdc = ["constraints/bzf/func_on.sdc"]

[[mode]]
name = "func_off"
sdc = ["constraints/bzf/func_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bzf/shift.sdc"]

# switched partition, hardened with its own configuration
[[macro]]
name = "bzf_sw"
lef = "build/antenna/bzf_sw/bzf_sw.lef"
gds = "build/antenna/bzf_sw/final.gds"
report = "build/signoff/bzf_sw_antenna/report.json"
lib = { slow = "$partition_views/bzf_sw_slow.lib", typical = "$partition_views/bzf_sw_typ.lib", fast = "$partition_views/bzf_sw_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains 6 and 7 are stitched after synthesis; the RTL ties their scan_out bits low"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_bus_n"]
modes = ["func_on", "func_off"]
reason = "asynchronous at the port; a two-flop synchronizer on each reset's own clock, for assertion and release"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_bus_n"]
modes = ["shift"]
reason = "test mode bypasses the synchronizers, and the tester holds both resets high through the shift"

# bus ports that the specification leaves unused (interface specification,
# bus)
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_arprot", "s_axi_awprot",
  "s_axi_wstrb", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "address bits 1:0 and the prot inputs are ignored, a write with any strobe low is a full write, and no writable field lies above bit 25"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rdata[12]", "s_axi_rdata[13]", "s_axi_rdata[14]", "s_axi_rdata[15]",
  "s_axi_rdata[21]", "s_axi_rdata[23]", "s_axi_rdata[24]", "s_axi_rdata[26]", "s_axi_rdata[27]", "s_axi_rdata[28]",
  "s_axi_rdata[29]", "s_axi_rdata[31]", "s_axi_rresp[1]"]
reason = "writes answer OKAY or SLVERR and reads always OKAY, and no readable field or identification bit drives these read data bits"

# Each rail is fed at four TopMetal2 taps, two north and two south, a quarter
# of the die in from each side, as the grid script places them
# (flow/bzf/pdn.tcl writes them to build/bzf/power_sources.txt, and
# scripts/check_sources.py holds these rows to that file).
# power of the sustained processing alone, the full-rate workload that the
# drop limit is stated at; the run's first half loads coefficients
[power]
mode = "func_on"
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
sources.VDD = [["TopMetal2", 652.05, 1687.14], ["TopMetal2", 1956.15, 1687.14], ["TopMetal2", 652.05, 23.94], ["TopMetal2", 1956.15, 23.94]]
sources.VDD_SW = [["TopMetal2", 652.05, 1712.34], ["TopMetal2", 1956.15, 1712.34], ["TopMetal2", 652.05, 49.14], ["TopMetal2", 1956.15, 49.14]]
sources.VSS = [["TopMetal2", 652.05, 1661.94], ["TopMetal2", 1956.15, 1661.94], ["TopMetal2", 652.05, 74.34], ["TopMetal2", 1956.15, 74.34]]

# The cell library that the flow reads, the kit's revision 0.1.4. The
# default here would be the flow platform's copy, revision 0.1.3, which
# times the partition's worst path 0.26 ns faster.
[[corner]]
name = "slow_1p08V_125C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

# release 1.1's targets, beyond the specification's, kept by this release
[[goal]]
figure = "setup_slack_ns"
min = 0.20

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# the ECO's own: no cell added, removed, resized or moved, and only the
# three nets of each moved delay cell routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6
