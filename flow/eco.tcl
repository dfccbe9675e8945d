source $::env(FLOW)/open.tcl
source $::env(FLOW)/report.tcl
open_stage route
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_dont_use_cells
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Last repairs on the routed database, timed on the parasitics that a
# session of its own extracted from it
read_spef -corner slow $out/route_slow.spef
read_spef -corner fast $out/route_fast.spef
report_stage eco_before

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
    -buffer_name eco_buffer_$index -net_name eco_net_$index
}

proc buffer_violators {} {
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
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm || ![$load isInputSignal]} {
        continue
      }
      lassign [$load getAvgXY] found x y
      if {abs($x - $x0) + abs($y - $y0) > [um 100]} {
        lappend far [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
    }
    if {[llength $far]} {
      eco_buffer $::env(PORT_BUFFER) $net $far $x0 $y0
      incr at_driver
    } elseif {$ratio > 1.0} {
      error "eco: $name is over a limit with every load within 100 um"
    } else {
      puts "eco: $name at [format %.3f $ratio] of its limit, every load within 100 um, left"
    }
  }
  puts "eco: $at_pin buffers at load pins, $at_driver beside drivers"
}

set before [dict create]
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# slew, capacitance and timing; new and resized cells are placed, the rest stays
if {$::env(ECO_REPAIR)} {
  remove_fillers
  global_route -start_incremental
  buffer_violators

  repair_design
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_pin_swap
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

  # only new and resized cells move
  set changed {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  puts "eco: [llength $changed] new or resized cells"

  global_connect
  global_route -end_incremental

  # Every signal net is routed again on its guides. Wires kept on nets whose
  # cells had moved or been taken out stopped the router (DRT-1010).
  set nets 0
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr nets
    }
  }
  puts "eco: $nets nets routed again"
  detailed_route -output_drc $out/eco.drc.rpt -verbose 1

  # antenna rules on the detailed routes: diodes, and the nets routed again
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas $::env(DIODE_CELL)
    detailed_route -output_drc $out/eco.drc.rpt -verbose 1
    incr rounds
  }
  check_antennas -report_file $out/eco.antenna.rpt

  filler_placement $::env(FILL_CELLS)
  global_connect
}

check_placement -verbose
write_db $out/eco.odb
