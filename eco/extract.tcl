source $::env(FLOW)/open.tcl
source $::env(FLOW)/report.tcl
source eco/rc.tcl
file mkdir $out
read_views
read_db $::env(DB)
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
write_eco_spefs $::env(NAME)
report_stage $::env(NAME)
