source $::env(FLOW)/open.tcl
source $::env(FLOW)/report.tcl
source eco/rc.tcl
open_stage route
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]

write_db $out/final.odb
write_def $out/final.def

# netlists: with the physical-only cells for layout checks, and without them
# for simulation and timing
write_verilog -include_pwr_gnd $out/final_pg.v
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $out/final.v

write_eco_spefs final
report_stage final
report_clock_skew > $out/final.skew.rpt
report_parasitic_annotation > $out/final.annotation.rpt
check_antennas -report_file $out/final.antenna.rpt
