# The pins over or near a limit on the extracted parasitics get a buffer of
# their own. repair_design judges its edits here by a wire-load model
# (EST-0027), and its buffers beside the drivers left such pins over in run
# 27. A load pin within ECO_MARGIN percent of its slew limit, or a register
# clock pin over CLOCK_SINK_SLEW at the slow corner, gets a buffer at the
# pin. A driver within the margin of a limit gets one beside it for its loads
# beyond 100 um. The margin covers the change of every wire when the ECO
# routes all nets again: without it, run 29 had five other pins 0.4 to 1.2%
# over. The buffers are made inside the incremental global route, so their
# nets get guides.
proc near_limits {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_count 400 -digits 4
  set text [sta::redirect_string_end]
  set near [dict create]
  foreach line [split $text \n] {
    lassign $line name limit value
    if {[llength $line] < 4 || ![string is double -strict $limit] || ![string is double -strict $value] || $limit <= 0} {
      continue
    }
    set ratio [expr {$value / $limit}]
    if {$ratio > 1.0 - $::env(ECO_MARGIN) / 100.0 &&
        (![dict exists $near $name] || [dict get $near $name] < $ratio)} {
      dict set near $name $ratio
    }
  }
  return $near
}

proc eco_buffer {cell net loads x y} {
  set index [incr ::eco_index]
  insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location [list [to_um $x] [to_um $y]] \
    -buffer_name ${::eco_prefix}_$index -net_name ${::eco_prefix}_net_$index
}

proc buffer_violators {prefix} {
  set ::eco_prefix $prefix
  set ::eco_index 0
  set at_pin 0
  set at_driver 0
  set near [near_limits]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] > $::env(CLOCK_SINK_SLEW) ||
        [get_property $pin slew_max_fall] > $::env(CLOCK_SINK_SLEW)} {
      dict set near [get_full_name $pin] sink
    }
  }
  dict for {name ratio} $near {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: $name is near a limit and has no net"
    }
    set net [get_nets -of_objects $pin]
    if {[$iterm getIoType] eq "INPUT"} {
      set cell [expr {$ratio eq "sink" ? [lindex $::env(CTS_BUFFERS) 0] : $::env(PORT_BUFFER)}]
      lassign [$iterm getAvgXY] found x y
      eco_buffer $cell $net $pin $x $y
      incr at_pin
      continue
    }
    lassign [$iterm getAvgXY] found x0 y0
    set far {}
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} {
        continue
      }
      lassign [$load getAvgXY] found x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      lappend loads [list $distance $pin]
      if {$distance > [um 100]} {
        lappend far $pin
      }
    }

    # a driver that a buffer beside it left near the limit, with its loads
    # close by, hands the farther half of them to a second buffer
    if {![llength $far] && [llength $loads] > 1} {
      set loads [lsort -integer -index 0 $loads]
      foreach load [lrange $loads [expr {[llength $loads] / 2}] end] {
        lappend far [lindex $load 1]
      }
    }
    if {[llength $far]} {
      eco_buffer $::env(PORT_BUFFER) $net $far $x0 $y0
      incr at_driver
    } else {
      error "eco: $name at [format %.3f $ratio] of a limit drives one load"
    }
  }
  puts "eco: $at_pin buffers at load pins, $at_driver beside drivers"
}

