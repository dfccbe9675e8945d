source $::env(FLOW)/open.tcl
source $::env(FLOW)/report.tcl
source $::env(FLOW)/buffer_pins.tcl
source eco/edit.tcl
open_routed $::env(START)/final.odb
file mkdir $out
read_spef -corner slow $out/start_slow.spef
read_spef -corner fast $out/start_fast.spef
begin_edit

# Three clock buffers stand together in the channel's corner beside sample
# buffer 1, and their current gave the rail's worst drop in release 1.0.
# Each moves to the middle of the way from its driver to its loads, which
# leaves its wire length about as it was and puts the three apart.
set targets {}
foreach name $::env(ECO_CLOCK_MOVES) {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no clock buffer $name"
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set driver [lindex [lmap iterm [$input getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  lassign [$driver getAvgXY] found driver_x driver_y
  set xs {}
  set ys {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set load_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set load_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set x [expr {round(($driver_x + $load_x) / 2 - [[$inst getMaster] getWidth] / 2)}]
  set y [expr {round(($driver_y + $load_y) / 2)}]
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  dict set targets $name [list $x $y]
  puts [format "eco: %s from %.1f %.1f towards %.1f %.1f" $name [to_um $old_x] [to_um $old_y] [to_um $x] [to_um $y]]
}

# A weak driver on a long net is the cause of a slow path's delay: a driver
# over ECO_WEAK_SLEW at the slow corner on a path with less than
# ECO_WEAK_SLACK of setup slack gets the next size of its function, or, where
# the kit has none, a buffer beside it for all its loads.
set weak {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $::env(ECO_WEAK_SLEW) && [get_property $pin slack_max] < $::env(ECO_WEAK_SLACK)} {
    lappend weak [list $pin $slew]
  }
}
set ::eco_prefix eco_driver
set ::eco_index 0
foreach entry $weak {
  lassign $entry pin slew
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [[$inst getMaster] getName]
  set larger ""
  if {[regexp {^(.*_)(\d+)$} $master -> function drive]} {
    foreach size {2 4 8} {
      if {$size > $drive && [get_lib_cells -quiet */$function$size] ne ""} {
        set larger $function$size
        break
      }
    }
  }
  if {$larger ne ""} {
    replace_cell [$inst getName] $larger
    puts [format "eco: %s (%s, %.2f ns) sized to %s" [get_full_name $pin] $master $slew $larger]
    continue
  }
  set net [get_nets -of_objects $pin]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  eco_buffer $::env(PORT_BUFFER) $net $loads $x $y
  puts [format "eco: %s (%s, %.2f ns) buffered for %d loads" [get_full_name $pin] $master $slew [llength $loads]]
}
legalize_changed

# the clock buffers must land apart and near their targets
set placed {}
dict for {name target} $targets {
  lassign [[[block] findInst $name] getLocation] x y
  lassign $target target_x target_y
  set distance [to_um [expr {abs($x - $target_x) + abs($y - $target_y)}]]
  puts [format "eco: %s placed at %.2f %.2f, %.1f um from its target" $name [to_um $x] [to_um $y] $distance]
  if {$distance > $::env(ECO_CLOCK_TOLERANCE)} {
    error "eco: $name landed $distance um from its target"
  }
  foreach {other location} $placed {
    lassign $location other_x other_y
    set apart [to_um [expr {abs($x - $other_x) + abs($y - $other_y)}]]
    if {$apart < $::env(ECO_CLOCK_APART)} {
      error "eco: $name stands $apart um from $other"
    }
  }
  lappend placed $name [list $x $y]
}
route_changed place
write_db $out/place.odb
