# The grid's TopMetal1 straps stand in columns over the whole outline, and
# each has a via stack on the boundary rails: no pin in a column, so that
# every stack stays and the edge rails are fed at every strap. The pin placer
# keeps no bus order across the columns, so each group is placed here on the
# free Metal2 tracks of its stretch, in bus order from west to east.
set clearance 1.0
set pin_distance 1.44
set columns {}
foreach x [strap_centers] {
  lappend columns [expr {$x - $::env(STRAP_WIDTH) / 2 - $clearance}] [expr {$x + $::env(STRAP_WIDTH) / 2 + $clearance}]
}

# Metal2 track centres from x0 to x1 (um), pin_distance apart, outside the columns
proc free_tracks {x0 x1} {
  set grid [[block] findTrackGrid [[ord::get_db_tech] findLayer Metal2]]
  lassign [$grid getGridPatternX 0] origin count step
  set tracks {}
  set last -1e9
  for {set index 0} {$index < $count} {incr index} {
    set x [to_um [expr {$origin + $index * $step}]]
    if {$x < $x0 || $x > $x1 || $x - $last < $::pin_distance - 1e-6} {
      continue
    }
    set blocked 0
    foreach {from to} $::columns {
      if {$x > $from - 0.1 && $x < $to + 0.1} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend tracks $x
      set last $x
    }
  }
  return $tracks
}

# A group keeps at least a tenth of its tracks spare: with none, a slightly
# shorter stretch made the pin placer put a pin on Metal4 without a message
proc pins_in_order {edge x0 x1 pattern} {
  set names [ports_matching $pattern]
  set tracks [free_tracks $x0 $x1]
  set needed [expr {int(ceil(1.1 * [llength $names]))}]
  if {[llength $tracks] < $needed} {
    error "pins: $pattern has [llength $tracks] free Metal2 tracks from $x0 to $x1 um for\
      [llength $names] pins, and needs $needed"
  }
  set first [expr {([llength $tracks] - [llength $names]) / 2}]
  set die [[block] getDieArea]
  set y [expr {$edge eq "top" ? [to_um [$die yMax]] : [to_um [$die yMin]]}]
  foreach name $names x [lrange $tracks $first end] {
    if {$name eq ""} {
      break
    }
    place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.2 0.72} -force_to_die_boundary
  }
  lappend ::constrained {*}$names
  puts "pins: $pattern, [llength $names] pins on [llength $tracks] tracks from $x0 to $x1 um"
}

# north: samples at the west end of the western gap of row N, then the loader
# and power control, each with a share of the gap by its pin count; the range
# stream in the eastern gap, beside the crossfade
lassign [row_gaps N] west_gap east_gap
set margin $::env(HALO)
set west_from [expr {[to_um [lindex $west_gap 0]] + $margin}]
set west_to [expr {[to_um [lindex $west_gap 1]] - $margin}]
set west_groups {^smp_ ^cfg_ {^(clk_core|sw_rst_n|proc_)}}
set counts {}
foreach pattern $west_groups {
  lappend counts [llength [ports_matching $pattern]]
}
set total [tcl::mathop::+ {*}$counts]
set from $west_from
foreach pattern $west_groups count $counts {
  set to [expr {$from + ($west_to - $west_from) * $count / double($total)}]
  pins_in_order top $from $to $pattern
  set from $to
}
pins_in_order top [expr {[to_um [lindex $east_gap 0]] + $margin}] [expr {[to_um [lindex $east_gap 1]] - $margin}] {^xf_}

# south: scan between the macros of row S, chains 0 to 2 west, 3 to 5 east
lassign [row_gaps S] west_gap east_gap
pins_in_order bottom [expr {[to_um [lindex $west_gap 0]] + $margin}] [expr {[to_um [lindex $west_gap 1]] - $margin}] \
  {^(scan_en|scan_(in|out)\[[0-2]\])$}
pins_in_order bottom [expr {[to_um [lindex $east_gap 0]] + $margin}] [expr {[to_um [lindex $east_gap 1]] - $margin}] \
  {^scan_(in|out)\[[3-5]\]$}
