source $::env(FLOW)/open.tcl
source $::env(FLOW)/report.tcl
open_stage cts
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_dont_use_cells
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]

proc add_diode {net x y} {
  set inst [odb::dbInst_create [block] $::diode_master "edge_diode_[$net getId]_[incr ::diodes]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

# The abstract of a hardened level carries no antenna values, so a net that
# crosses its edge is judged on one side only. The partition puts a diode on
# each input at its pin; the top puts one beside each partition input pin
# and beside each gate that the partition drives.
set diodes 0
if {$::env(EDGE_DIODES) eq "ports"} {
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$net getName] in $::env(CLOCK_PORTS)} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    add_diode $net $x $y
  }
} elseif {$::env(EDGE_DIODES) eq "partition"} {
  set partition [[block] findInst $::env(PARTITION_INSTANCE)]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in $::env(CLOCK_PORTS) ||
        [string match clknet* [$net getName]] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $partition} {
          lassign [$load getAvgXY] found x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "route: $diodes diodes at the partition's edge"
detailed_placement
global_connect

# Metal2 is the most crowded layer: routing takes half the time when global
# route leaves it more room
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $out/route.guide -congestion_iterations 50 \
  -congestion_report_file $out/route.congestion.rpt -verbose

# repair on the routed estimate, the changed nets routed again
estimate_parasitics -global_routing
report_stage grt_before_repair
global_route -start_incremental
repair_design -slew_margin $::env(DRV_MARGIN) -cap_margin $::env(DRV_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_connect
global_route -end_incremental -guide_file $out/route.guide

repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin 20
check_placement -verbose

# fill only, no decaps: placed before detailed routing they route clean
filler_placement $::env(FILL_CELLS)
global_connect
write_db $out/grt.odb
estimate_parasitics -global_routing
report_stage grt

