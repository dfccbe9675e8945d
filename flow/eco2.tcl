source $::env(FLOW)/open.tcl
source $::env(FLOW)/report.tcl
source $::env(FLOW)/buffer_pins.tcl
open_stage eco
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_dont_use_cells
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The first ECO judges pins on the routed database and then routes every net
# again, which moved a 1,230 um write-bus net from 95% of its slew limit to
# 101% in run 31. This round judges the ECO's own wires, extracted in a
# session of their own, and buffers only the pins near a limit. No other cell
# moves and only the nets of the new buffers are routed again.
read_spef -corner slow $out/eco_slow.spef
read_spef -corner fast $out/eco_fast.spef
report_stage eco2_before

set near [near_limits]
if {[dict size $near]} {
  remove_fillers
  set before [dict create]
  foreach inst [[block] getInsts] {
    dict set before [$inst getName] 1
  }
  global_route -start_incremental
  buffer_violators eco2_buffer

  # only the new buffers move
  set added {}
  foreach inst [[block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }

  set touched {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $touched} {
        lappend touched $net
      }
    }
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco2: [llength $added] buffers, [llength $touched] nets routed again"
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $out/eco2.drc.rpt -verbose 1

  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas $::env(DIODE_CELL)
    detailed_route -output_drc $out/eco2.drc.rpt -verbose 1
    incr rounds
  }
  check_antennas -report_file $out/eco2.antenna.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
} else {
  puts "eco2: no pin within $::env(ECO_MARGIN)% of a limit"
}

check_placement -verbose
write_db $out/eco2.odb
