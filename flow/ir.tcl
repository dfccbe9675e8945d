source $::env(FLOW)/open.tcl

# static drop at the typical corner, as sign-off takes power and drop
define_corners typ
foreach lib $::env(TYP_LIBS) {
  read_liberty -corner typ $lib
}
set db [expr {[info exists ::env(DB)] ? $::env(DB) : "$out/place.odb"}]
read_db $db
source $::env(FLOW)/$level/plan.tcl
read_sdc $::env(POWER_SDC)
source $::env(SET_RC)

# parasitics: the extraction beside a routed database, else placement estimates
set spef [expr {[info exists ::env(IR_SPEF)] ? $::env(IR_SPEF) : "[file rootname $db]_typ.spef"}]
if {[info exists ::env(IR_SPEF)] || [file exists $spef]} {
  read_spef -corner typ $spef
  set parasitics "extracted [file tail $spef]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# activity: the workload's window on this netlist (scripts/activity.py)
if {![info exists ::env(ACTIVITY)]} {
  error "ir: ACTIVITY names no activity file of the workload"
}
set file [open $::env(ACTIVITY)]
set activity [dict create]
foreach line [split [string trim [read $file]] \n] {
  if {[regexp {^(\S+)\s+(.*)$} $line -> key value]} {
    dict set activity $key $value
  }
}
close $file
foreach key {vcd scope workload from_ns to_ns} {
  if {![dict exists $activity $key]} {
    error "ir: $::env(ACTIVITY) has no $key"
  }
}
read_vcd -scope [dict get $activity scope] [dict get $activity vcd]

# Nearly every pin must take the simulated activity, as sign-off asks 95% of
# the workload. A trace of another netlist or scope annotates almost nothing,
# and the tool would fall back to its default activity without a word.
sta::redirect_file_begin $out/ir.activity.rpt
report_activity_annotation
sta::redirect_file_end
set annotated 0
set unannotated 0
set file [open $out/ir.activity.rpt]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
    if {$origin eq "unannotated"} {
      set unannotated $count
    } elseif {$origin in {vcd saif user}} {
      incr annotated $count
    }
  }
}
close $file
set pins [expr {$annotated + $unannotated}]
set annotated_pct [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
set annotated_min [expr {[info exists ::env(ACTIVITY_MIN_PCT)] ? $::env(ACTIVITY_MIN_PCT) : 95.0}]
puts [format "ir: %d of %d pins annotated (%.2f%%), %d at the default activity" $annotated $pins $annotated_pct $unannotated]
if {$annotated_pct < $annotated_min} {
  error [format "ir: the activity annotates %.2f%% of the pins, under %.1f%%" $annotated_pct $annotated_min]
}

sta::redirect_file_begin $out/ir.power.rpt
report_power -digits 6
sta::redirect_file_end
set workload_power [lindex [regexp -inline -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} [exec cat $out/ir.power.rpt]] 1]
if {$workload_power eq ""} {
  error "ir: no total in $out/ir.power.rpt"
}

# a hardened block draws its own run's power at the same workload
# The analysis joins all of the block's supply pins in one node, so the
# drop at the top runs from the taps to that node and leaves out the spread
# along the pins; the block's own run covers the pins to its cells.
set scale 1.25
if {[info exists ::env(PARTITION)]} {
  set partition_report [expr {[info exists ::env(PARTITION_IR)] ? $::env(PARTITION_IR) : "build/$::env(PARTITION)/ir.rpt"}]
  set file [open $partition_report]
  set text [read $file]
  close $file
  if {![regexp -line {^workload_power_w (\S+)} $text -> partition_power]
      || ![regexp -line {^scale (\S+)} $text -> partition_scale]
      || ![regexp -line {^workload (.*)$} $text -> partition_workload]
      || ![regexp -line {^window_ns (\S+) (\S+)} $text -> partition_from partition_to]} {
    error "ir: $partition_report has no workload power, scale, workload or window"
  }
  set window [list [dict get $activity from_ns] [dict get $activity to_ns]]
  if {$partition_scale != $scale || $partition_workload ne [dict get $activity workload]
      || abs($partition_from - [lindex $window 0]) > 1 || abs($partition_to - [lindex $window 1]) > 1} {
    error "ir: $partition_report is at $partition_workload $partition_from to $partition_to ns x$partition_scale,\
      this level at [dict get $activity workload] $window ns x$scale"
  }
  set workload_power [expr {$workload_power + $partition_power}]
}

# the requirement's 1.25 times the workload's power: each instance's own
# power scaled, since static drop is linear in current
set scene [sta::find_scene typ]
foreach inst [get_cells *] {
  set power [lindex [sta::instance_power $inst $scene] 3]
  if {$power > 0} {
    set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $inst] getName] -power [expr {$scale * $power}]
  }
}
if {[info exists partition_power]} {
  set_pdnsim_inst_power -inst [$partition getName] -power [expr {$scale * $partition_power}]
}
set total [expr {$scale * $workload_power}]
set condition [format "%s, %.1f to %.1f us, %.2f x %.2f mW = %.2f mW, typ %.2f V 25 C" \
  [string trimleft [lindex [dict get $activity workload] 0] +] \
  [expr {[dict get $activity from_ns] / 1000.0}] [expr {[dict get $activity to_ns] / 1000.0}] \
  $scale [expr {1000 * $workload_power}] [expr {1000 * $total}] $::env(TYP_VOLTS)]

# this level's share of the drop at the workload's power, from its limits
# unless given, and the same share at the scaled power
if {[info exists ::env(IR_LIMIT_PCT)]} {
  set workload_limit $::env(IR_LIMIT_PCT)
} else {
  set file [open signoff/$level.limits.toml]
  regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} [read $file] -> workload_limit
  close $file
}
set limit [expr {$scale * $workload_limit}]

# taps: the grid script's four TopMetal2 taps of each net at the top; a
# level without them is fed over its supply pins
set sources_file [expr {[info exists ::env(SOURCES)] ? $::env(SOURCES) : "build/$level/power_sources.txt"}]
set taps {}
if {[info exists ::env(SOURCES)] || [file exists $sources_file]} {
  set file [open $sources_file]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line net layer x y side
    dict lappend taps $net [list $side $x $y]
  }
  close $file
}
set tap_size 10.0
set near_um 100.0

set die [[block] getDieArea]
set report [open $out/ir.rpt w]
puts $report "condition $condition"
puts $report "workload [dict get $activity workload]"
puts $report [format "window_ns %.1f %.1f" [dict get $activity from_ns] [dict get $activity to_ns]]
puts $report "activity [dict get $activity vcd] scope [dict get $activity scope]"
puts $report [format "annotated_pins %d of %d default %d" $annotated $pins $unannotated]
puts $report "parasitics $parasitics"
puts $report [format "workload_power_w %.6f" $workload_power]
puts $report "scale $scale"
puts $report [format "power_w %.6f" $total]
puts $report [format "limit_pct %.3f workload_limit_pct %.3f" $limit $workload_limit]
puts $report [format "die_um %.3f %.3f %.3f %.3f" [to_um [$die xMin]] [to_um [$die yMin]] [to_um [$die xMax]] [to_um [$die yMax]]]
if {[info exists partition_x]} {
  puts $report [format "partition_um %s %.3f %.3f" [$partition getName] [to_um $partition_x] [to_um $partition_y]]
}

set failures {}
foreach net $::env(SUPPLY_NETS) {
  set supply [expr {$net eq "VSS" ? 0.0 : $::env(TYP_VOLTS)}]
  set_pdnsim_net_voltage -net $net -voltage $supply
  set feed {}
  if {[llength $taps]} {
    if {![dict exists $taps $net]} {
      error "ir: $sources_file has no tap of $net"
    }
    set sides [lmap tap [dict get $taps $net] {lindex $tap 0}]
    if {[llength [lsearch -all $sides north]] != 2 || [llength [lsearch -all $sides south]] != 2} {
      lappend failures "$net has taps [lsort $sides], not two north and two south"
    }
    set vsrc [open $out/ir.$net.vsrc w]
    foreach tap [dict get $taps $net] {
      lassign $tap side x y
      puts $vsrc "$x, $y, $tap_size, $supply"
    }
    close $vsrc
    set feed [list -vsrc $out/ir.$net.vsrc -enable_em -em_outfile $out/ir.$net.em.csv]
  }
  analyze_power_grid -net $net -voltage_file $out/ir.$net.csv {*}$feed

  # worst drop, and every load pin with its drop for the taps below
  set worst 0.0
  set pins {}
  set file [open $out/ir.$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {abs($voltage - $supply)}]
    set worst [expr {max($worst, $drop)}]
    lappend pins [list $x $y $drop]
  }
  close $file
  set percent [expr {100 * $worst / $::env(TYP_VOLTS)}]
  puts $report [format "%s drop_mv %.2f drop_pct %.3f workload_drop_pct %.3f" $net [expr {1000 * $worst}] $percent \
    [expr {$percent / $scale}]]
  if {$percent > $limit} {
    lappend failures "$net drop [format %.3f $percent]% over $limit%"
  }

  if {![llength $taps]} {
    continue
  }

  # current into the grid at each tap: TopMetal2 segments that leave its box
  set currents [dict create]
  set file [open $out/ir.$net.em.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
    foreach tap [dict get $taps $net] {
      lassign $tap side x y
      set half [expr {$tap_size / 2}]
      set inside0 [expr {$layer0 eq "TopMetal2" && abs($x0 - $x) <= $half && abs($y0 - $y) <= $half}]
      set inside1 [expr {$layer1 eq "TopMetal2" && abs($x1 - $x) <= $half && abs($y1 - $y) <= $half}]
      if {$inside0 != $inside1} {
        dict set currents "$x $y" [expr {abs($current) + ([dict exists $currents "$x $y"] ? [dict get $currents "$x $y"] : 0.0)}]
      }
    }
  }
  close $file

  # drop of the load pins near each tap, or of the nearest one
  foreach tap [dict get $taps $net] {
    lassign $tap side x y
    set near 0
    set near_drop 0.0
    set nearest ""
    foreach pin $pins {
      lassign $pin px py drop
      set distance [expr {hypot($px - $x, $py - $y)}]
      if {$distance <= $near_um} {
        incr near
        set near_drop [expr {max($near_drop, $drop)}]
      }
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $drop]
      }
    }
    if {!$near && $nearest ne ""} {
      lassign $nearest distance near_drop
      set where [format "nearest_pin_um %.0f" $distance]
    } else {
      set where "pins_within_${near_um}um $near"
    }
    set current [expr {[dict exists $currents "$x $y"] ? [dict get $currents "$x $y"] : 0.0}]
    puts $report [format "tap %s %s %.3f %.3f current_ma %.3f near_drop_mv %.3f %s" $net $side $x $y \
      [expr {1000 * $current}] [expr {1000 * $near_drop}] $where]
    if {$current < 1e-6} {
      lappend failures "$net $side tap at $x $y feeds nothing"
    }
  }
}

foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "ir: FAIL" : "ir: PASS"}]
close $report
puts [exec cat $out/ir.rpt]
if {[llength $failures]} {
  exit 1
}
