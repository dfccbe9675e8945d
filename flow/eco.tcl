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

source $::env(FLOW)/buffer_pins.tcl

set before [dict create]
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# slew, capacitance and timing; new and resized cells are placed, the rest stays
if {$::env(ECO_REPAIR)} {
  remove_fillers
  global_route -start_incremental
  buffer_violators eco_buffer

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
