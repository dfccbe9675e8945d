source $::env(FLOW)/open.tcl
open_stage macros

source $::env(FLOW)/$level/plan.tcl
set pdngen_options {}

proc signal_pin_boxes {} {
  set pin_boxes {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $pin_boxes
}

# no grid via within 0.5 um of a signal pin: the pins are placed off the
# strap columns, so every via stack of the grid stays
proc check_pin_vias {pin_boxes} {
  set spacing [um 0.5]
  set near {}
  foreach net [[block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        foreach pin $pin_boxes {
          lassign $pin x0 y0 x1 y1
          if {[$box xMin] < $x1 + $spacing && $x0 - $spacing < [$box xMax] &&
              [$box yMin] < $y1 + $spacing && $y0 - $spacing < [$box yMax]} {
            lappend near [format "%s via at %.2f %.2f" [$net getName] [to_um [$box xMin]] [to_um [$box yMin]]]
            break
          }
        }
      }
    }
  }
  if {[llength $near]} {
    error "pdn: [llength $near] grid vias beside signal pins: [lrange $near 0 4]"
  }
  puts "pdn: no grid via beside [llength $pin_boxes] signal pin shapes"
}
source $::env(FLOW)/$level/pdn.tcl

pdngen {*}$pdngen_options
if {[info procs after_pdngen] ne ""} {
  after_pdngen
}

# every supply pin on its net, and every net joined to its pins or taps
set supply_check_floorplan 1
source $::env(FLOW)/supply_check.tcl

write_db $out/pdn.odb
