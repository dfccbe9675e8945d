source $::env(FLOW)/open.tcl
if {[info exists ::env(CHECK_DB)]} {
  read_views
  read_db $::env(CHECK_DB)
} else {
  open_stage place
}
source $::env(FLOW)/$level/plan.tcl

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "check: FAIL $text"
}
proc passed {text} {
  puts "check: ok   $text"
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# outline and utilization: cells and macros over the core; at the top the
# partition counts by its own cells and memories, as if flat
set die [[block] getDieArea]
set core [[block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  # fill cells fill the free area after routing: they are no utilization
  if {[$master getName] in $::env(FILL_CELLS)} {
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[info exists ::env(PARTITION)]} {
  set partition_area [expr {double([$partition_master getWidth]) * [$partition_master getHeight]}]
  set partition_check [expr {[info exists ::env(PARTITION_CHECK)] ? $::env(PARTITION_CHECK) : "build/$::env(PARTITION)/check.rpt"}]
  set file [open $partition_check]
  regexp {cells_um2 (\S+) macros_um2 (\S+)} [read $file] -> inner_cells inner_macros
  close $file
  set dbu [[block] getDbUnitsPerMicron]
  set cell_area [expr {$cell_area + $inner_cells * $dbu * $dbu}]
  set macro_area [expr {$macro_area - $partition_area + $inner_macros * $dbu * $dbu}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign $::env(UTILIZATION) low high
if {$utilization < $low || $utilization > $high} {
  fault [format "utilization %.1f%% outside %s to %s%%" $utilization $low $high]
} else {
  passed [format "utilization %.1f%% within %s to %s%%" $utilization $low $high]
}
if {[info exists ::env(PARTITION)]} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  if {abs($ratio - 1.5) > 0.001} {
    fault [format "die ratio %.4f, not 3:2" $ratio]
  } else {
    passed [format "die ratio %.4f" $ratio]
  }
}

# macros where plan.tcl puts them, in its orientation, with no cell in
# their keep-out
set halo [um $::env(HALO)]
set macro_boxes {}
dict for {role place} $places {
  lassign $place orient x0 y0 x1 y1
  set inst [dict get $roles $role]
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orient || [$box xMin] != $x0 || [$box yMin] != $y0} {
    fault "$role [$inst getName] is [$inst getOrient] at [to_um [$box xMin]] [to_um [$box yMin]], planned $orient at [to_um $x0] [to_um $y0]"
  } else {
    passed "$role [$inst getName] $orient at [to_um $x0] [to_um $y0]"
  }
  lappend macro_boxes [$inst getName] [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
if {[info exists passages]} {
  foreach passage $passages {
    lappend macro_boxes passage $passage
  }
}
set intruders 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach {name keep_out} $macro_boxes {
    if {[overlaps $cell $keep_out]} {
      if {$intruders < 5} {
        puts "check: [$inst getName] inside the keep-out of $name"
      }
      incr intruders
    }
  }
}
if {$intruders} {
  fault "$intruders cells inside a keep-out (macros with $::env(HALO) um, passages)"
} else {
  passed "no cell inside a keep-out (macros with $::env(HALO) um, passages)"
}

# ports on their edges and layers
set layers {Metal2 Metal3 Metal4 Metal5}
set wrong_side 0
set wrong_layer 0
foreach bterm [[block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {pattern edge} $::env(PIN_SIDES) {
    if {[regexp $pattern $name]} {
      set expected $edge
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge ""
      if {[$box yMax] == [$die yMax]} {set edge north}
      if {[$box yMin] == [$die yMin]} {set edge south}
      if {[$box xMin] == [$die xMin]} {set edge west}
      if {[$box xMax] == [$die xMax]} {set edge east}
      if {$edge ne $expected} {
        puts "check: $name on the [expr {$edge eq "" ? "inside" : $edge}] side, planned $expected"
        incr wrong_side
      }
      if {[[$box getTechLayer] getName] ni $layers} {
        puts "check: $name on [[$box getTechLayer] getName]"
        incr wrong_layer
      }
    }
  }
}
if {$wrong_side} {
  fault "$wrong_side ports off their planned edge"
} else {
  passed "every port on its planned edge"
}
if {$wrong_layer} {
  fault "$wrong_layer ports outside Metal2 to Metal5"
} else {
  passed "every port on Metal2 to Metal5"
}

# routing layers: the flow's setting, and no signal wiring above Metal5,
# regular or special; a routed net's segments and vias are in its regular
# wire, so each one is decoded
if {$::env(MIN_ROUTING_LAYER) ne "Metal2" || $::env(MAX_ROUTING_LAYER) ne "Metal5"} {
  fault "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not Metal2 to Metal5"
}
set highest [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
proc above {layer} {
  expr {$layer ne "NULL" && [$layer getRoutingLevel] > $::highest}
}
set opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set opcodes [set odb::dbWireDecoder_$name] $name
}
set decoder [odb::dbWireDecoder]
set high_wires 0
set high_nets 0
set routed_nets 0
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[above [$box getTechLayer]]} {
        incr count
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    $decoder begin $wire
    set layer NULL
    set points 0
    while 1 {
      set opcode [dict get $opcodes [$decoder next]]
      switch $opcode {
        END_DECODE {
          break
        }
        PATH - JUNCTION - SHORT - VWIRE {
          set layer [$decoder getLayer]
          set points 0
        }
        POINT - POINT_EXT {
          incr points
          if {$points > 1 && [above $layer]} {
            incr count
          }
        }
        VIA - TECH_VIA {
          set via [expr {$opcode eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
          set bottom [$via getBottomLayer]
          set top [$via getTopLayer]
          if {[above $top]} {
            incr count
          }
          set layer [expr {$layer eq $top ? $bottom : $top}]
          set points 1
        }
        RECT {
          if {[above $layer]} {
            incr count
          }
        }
      }
    }
  }
  if {$count} {
    if {$high_nets < 5} {
      puts "check: [$net getName] has $count segments or vias above Metal5"
    }
    incr high_nets
    incr high_wires $count
  }
}
if {$high_wires} {
  fault "$high_wires signal segments and vias above Metal5, on $high_nets nets"
} else {
  passed "signals of $routed_nets routed nets on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}

# scan: every flop a scan flop in exactly one chain of its own clock,
# chains of one clock balanced, none ending on a synchroniser's first stage
source $::env(FLOW)/chains_check.tcl

set report [open $out/check.rpt w]
puts $report [format "utilization_pct %.2f" $utilization]
set dbu [[block] getDbUnitsPerMicron]
puts $report [format "cells_um2 %.1f macros_um2 %.1f" [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}]]
puts $report "faults [llength $faults]"
foreach text $faults {
  puts $report "fault $text"
}
close $report
if {[llength $faults]} {
  error "check: [llength $faults] targets missed"
}
puts "check: every floorplan and scan target met"
