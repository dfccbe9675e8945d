set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(FLAT_OUT)/${mode}_$corner
set partition $::env(PARTITION_PATH)
file mkdir $out
file delete $out/figures.txt

set inputs [list $::env(TOP_NETLIST) $::env(PARTITION_NETLIST) $::env(TOP_SPEF) $::env(PARTITION_SPEF) $::env(FLAT_SDC)]
foreach file $inputs {
  if {![file readable $file]} {
    puts "flat: FAIL missing $file"
    exit 2
  }
}

# kit views only: the partition is linked from its netlist, never its abstract
set kit $::env(PDK_ROOT)/
foreach lib $::env([string toupper $corner]_LIBS) {
  if {[string match $kit* $lib]} {
    read_liberty $lib
  }
}

read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design bzf

read_spef $::env(TOP_SPEF)
read_spef -path $partition $::env(PARTITION_SPEF)

# as the flow reads the SDC after the clock tree, with the flow's derates;
# a trial on databases without a tree may keep the clocks ideal
set ideal [expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS)}]
set ::clock_tree_built [expr {!$ideal}]
read_sdc $::env(FLAT_SDC)
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
set_timing_derate -early [expr {1.0 - $::env(DERATE)}]
set_timing_derate -late [expr {1.0 + $::env(DERATE)}]

report_parasitic_annotation -report_unannotated > $out/annotation.rpt
check_setup -verbose > $out/check_setup.rpt

# whole design
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $out/setup_endpoints.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -format full_clock_expanded > $out/setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew} -format full_clock_expanded > $out/hold.rpt

# paths that cross the partition boundary, each way
set into [get_pins -filter "direction == input" $partition/*]
set from [get_pins -filter "direction == output" $partition/*]
report_checks -path_delay max -through $into -group_path_count 3 -fields {capacitance slew net} -format full_clock_expanded > $out/boundary_in_setup.rpt
report_checks -path_delay min -through $into -group_path_count 3 -fields {capacitance slew net} -format full_clock_expanded > $out/boundary_in_hold.rpt
report_checks -path_delay max -through $from -group_path_count 3 -fields {capacitance slew net} -format full_clock_expanded > $out/boundary_out_setup.rpt
report_checks -path_delay min -through $from -group_path_count 3 -fields {capacitance slew net} -format full_clock_expanded > $out/boundary_out_hold.rpt

proc worst_through {pins side} {
  set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# figures
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set boundary_setup [worst_through [concat $into $from] max]
set boundary_hold [worst_through [concat $into $from] min]

# a driver with no load has no parasitics to annotate
set unannotated 0
set listed [lrange [split [exec cat $out/annotation.rpt] \n] 1 end]
set loaded [open $out/unannotated_loaded.rpt w]
foreach name $listed {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [$pin net] : [get_nets -quiet $name]}]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set loads 0
  foreach other [sta::net_connected_pins_sorted $net] {
    if {[$other is_load] && ![$other is_hierarchical]} {
      incr loads
    }
  }
  if {$loads} {
    puts $loaded "$name $loads loads"
    incr unannotated
  }
}
close $loaded
set text [exec cat $out/check_setup.rpt]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> unconstrained
set other_issues [regexp -all -line {^Warning: } $text]

set failures {}
if {$setup_wns < $::env(FLAT_SETUP_MIN)} {
  lappend failures setup
}
if {$hold_wns < $::env(FLAT_HOLD_MIN)} {
  lappend failures hold
}
if {$unannotated > 0} {
  lappend failures unannotated
}
if {$unconstrained > 0 || $other_issues > 0} {
  lappend failures check_setup
}
set verdict [expr {[llength $failures] ? "FAIL([join $failures ,])" : "PASS"}]

set crossing {}
foreach slack [list $boundary_setup $boundary_hold] {
  if {$slack eq ""} {
    lappend crossing -
  } else {
    lappend crossing [format %.3f $slack]
  }
}
set figures [open $out/figures.txt w]
puts $figures [format "%-9s %-5s %9.3f %10.3f %9.3f %10.3f %9s %9s %6d %6d %s" $mode $corner \
  $setup_wns $setup_tns $hold_wns $hold_tns {*}$crossing $unannotated $unconstrained $verdict]
close $figures
puts [exec cat $out/figures.txt]

if {[llength $failures]} {
  exit 1
}
