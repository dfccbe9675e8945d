# edits on a routed database: only cells that the edits change move, and
# only nets whose pins changed are routed again

proc open_routed {db} {
  read_views
  read_db $db
  set ::clock_tree_built 1
  read_timing
  set_propagated_clock [all_clocks]
  set_dont_use_cells
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# each signal net by its pins, with the master and place of their cells
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc cell_states {} {
  set states [dict create]
  foreach inst [[block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}

proc begin_edit {} {
  remove_fillers
  set ::start_cells [cell_states]
  set ::start_nets [net_signatures]
  global_route -start_incremental
}

# cells that keep their master and place are locked while the others are
# legalized
proc legalize_changed {} {
  set changed 0
  set locked {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && [dict get $::start_cells $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      incr changed
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: $changed cells new, resized or moved"
}

# cells added (fill aside), resized, moved and removed since begin_edit
proc count_changes {} {
  set added 0
  set resized 0
  set moved 0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $::start_cells $name]} {
      if {$master ni $::env(FILL_CELLS)} {
        incr added
      }
      continue
    }
    lassign [dict get $::start_cells $name] start_master location
    if {$start_master ne $master} {
      incr resized
    } elseif {$location ne [$inst getLocation]} {
      incr moved
    }
  }
  set removed 0
  dict for {name state} $::start_cells {
    if {[[block] findInst $name] eq "NULL"} {
      incr removed
    }
  }
  return [list $added $resized $moved $removed]
}

# The nets whose pins, or whose cells' master or place, changed lose their
# wires and are routed again on the incremental global route; then antenna
# repair, fill and the supply connections
proc route_changed {stage} {
  set touched 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $::start_nets $name] && [dict get $::start_nets $name] eq $pins} {
      continue
    }
    set net [[block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  puts "eco: $touched nets lose their wires"

  global_connect
  global_route -end_incremental
  detailed_route -output_drc $::out/$stage.drc.rpt -verbose 1

  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas $::env(DIODE_CELL)
    detailed_route -output_drc $::out/$stage.drc.rpt -verbose 1
    incr rounds
  }
  if {[check_antennas -report_file $::out/$stage.antenna.rpt]} {
    error "eco: antenna violations remain after $rounds rounds of repair"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # what changed, diodes included; the router also rips up and reroutes
  # neighbouring nets that these counts leave out
  lassign [count_changes] added resized moved removed
  set rerouted 0
  dict for {name pins} [net_signatures] {
    if {![dict exists $::start_nets $name] || [dict get $::start_nets $name] ne $pins} {
      incr rerouted
    }
  }
  set file [open $::out/$stage.changes.txt w]
  puts $file "cells_added $added\ncells_resized $resized\ncells_moved $moved\ncells_removed $removed\nnets_touched $rerouted"
  close $file
  puts "eco: $added cells added, $resized resized, $moved moved, $removed removed; $rerouted nets touched"
}
