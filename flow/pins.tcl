source $::env(FLOW)/open.tcl
open_stage floorplan

source $::env(FLOW)/$level/plan.tcl

# ports whose names match a regular expression, in bus order
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# one group of ports, in order, on a stretch of an edge (microns)
set constrained {}
set excluded {}
set pin_distance 2
set pin_grouping {-group -order}
proc pin_group {edge from to pattern} {
  set names [ports_matching $pattern]
  if {![llength $names]} {
    error "pins: no port matches $pattern"
  }
  set_io_pin_constraint -pin_names $names -region $edge:[format %.2f $from]-[format %.2f $to] {*}$::pin_grouping
  lappend ::constrained {*}$names
}

source $::env(FLOW)/$level/pins.tcl

# every signal port has its place
set free {}
foreach name [ports_matching .] {
  if {$name ni $constrained} {
    lappend free $name
  }
}
if {[llength $free]} {
  error "pins: no side for [llength $free] ports: [lrange $free 0 9]"
}

# the pin placer for the groups that a level leaves to it
set unplaced 0
foreach bterm [[block] getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    incr unplaced
  }
}
if {$unplaced} {
  set exclude_options {}
  foreach region $excluded {
    lappend exclude_options -exclude $region
  }
  place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance $pin_distance -corner_avoidance 0 \
    {*}$exclude_options
}
write_db $out/pins.odb
