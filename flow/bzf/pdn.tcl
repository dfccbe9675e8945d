# cells of the ring and strip on VDD, the partition on VDD_SW over its pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SW -inst_pattern "^[$partition getName]\$" -pin_pattern {^VDD_SW$} -power
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins

# TopMetal2 across the whole die, the three nets in turn
set top_width $::env(TOP_STRAP_WIDTH)
set top_pitch $::env(TOP_STRAP_PITCH)
add_pdn_stripe -grid top -layer TopMetal2 -nets {VDD VDD_SW VSS} -width $top_width -pitch $top_pitch \
  -spacing [expr {$top_pitch / 3 - $top_width}] -offset [expr {$top_pitch / 6}] -extend_to_boundary

# a VDD and VSS pair of TopMetal1 straps down each side channel
set channel_width $::env(CHANNEL_STRAP_WIDTH)
set side_um [to_um $side]
set channel_spacing [expr {$side_um - 2 * $channel_width - 6}]
add_pdn_stripe -grid top -layer TopMetal1 -nets {VDD VSS} -width $channel_width -spacing $channel_spacing \
  -offset 3 -pitch [to_um $core_width] -number_of_straps 1
add_pdn_stripe -grid top -layer TopMetal1 -nets {VSS VDD} -width $channel_width -spacing $channel_spacing \
  -offset [expr {[to_um $core_width] - $side_um + 3}] -pitch [to_um $core_width] -number_of_straps 1

# strip straps on the lattice of the partition's TopMetal1 pins: VDD_SW and
# VSS abut the pins, VDD stands midway from VSS to the next VDD_SW
proc pin_lattice {net} {
  set xs {}
  foreach {name box} [partition_pins "^$net\$" TopMetal1] {
    lappend xs [lindex $box 0]
    set width [expr {[lindex $box 2] - [lindex $box 0]}]
  }
  set xs [lsort -integer -unique $xs]
  set pitch [expr {[lindex $xs 1] - [lindex $xs 0]}]
  foreach x $xs {
    if {($x - [lindex $xs 0]) % $pitch} {
      error "pdn: the partition's $net pins stand on no regular pitch"
    }
  }
  return [list [lindex $xs 0] $width $pitch]
}
lassign [pin_lattice VDD_SW] switched_x strap_width strap_pitch
lassign [pin_lattice VSS] ground_x
set always_x [expr {($ground_x + $switched_x + $strap_pitch) / 2}]
foreach {net x} [list VDD_SW $switched_x VSS $ground_x VDD $always_x] {
  add_pdn_stripe -grid top -layer TopMetal1 -nets $net -width [to_um $strap_width] \
    -pitch [to_um $strap_pitch] -offset [to_um [expr {$x + $strap_width / 2 - $core_x}]]
}
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# the lattice is cut by the partition, and pdngen then takes the south
# channel for one that it must fill with TopMetal1 VSS, and stops when it
# can't: let it go on with a warning, since those rails are fed from the side
# pairs and the lattice's VDD stubs, and the supply check below still runs
pdn::allow_repair_channels 1

# the partition joins TopMetal2 at its TopMetal1 pins
define_pdn_grid -name partition -macro -instances [$partition getName] -grid_over_pg_pins
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# straps that reach the die edge are no pins: the taps below are
set pdngen_options -dont_add_pins

# The strip's straps stand on the lattice of the partition's supply pins,
# and their via stacks on the rail along the partition's north edge must
# stay clear of the partition's signal pins as well as the top's
proc after_pdngen {} {
  abut_partition_pins
  set pin_boxes [signal_pin_boxes]
  foreach {name box} [partition_pins "."] {
    if {![regexp {^(VDD|VDD_SW|VSS)$} $name]} {
      lappend pin_boxes $box
    }
  }
  check_pin_vias $pin_boxes
  guard_partition_stacks
  supply_taps
}

# The partition's via stacks on its north and south boundary rails reach up to
# 0.31 um past its outline on Metal2 to Metal5, where its abstract's
# obstructions end. A routing obstruction 1 um deep over each of its supply
# columns keeps the top's wires off those pads; it stops short of the top's
# own supply shapes on the same layer, which the router already keeps clear.
proc guard_partition_stacks {} {
  set tech [[ord::get_db] getTech]
  set bottom_edge $::partition_y
  set top_edge [expr {$::partition_y + [$::partition_master getHeight]}]
  set depth [um 1]
  set layers {}
  foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
    lappend layers [$tech findLayer $layer_name]
  }

  # the top's supply shapes in the two bands, as {layer x0 y0 x1 y1}
  set nearby {}
  foreach net_name {VDD VDD_SW VSS} {
    foreach swire [[[block] findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {!([$shape yMin] < $top_edge + $depth && [$shape yMax] > $top_edge) &&
            !([$shape yMin] < $bottom_edge && [$shape yMax] > $bottom_edge - $depth)} {
          continue
        }
        if {[$shape isVia]} {
          set via [$shape getBlockVia]
          if {$via eq "NULL"} {
            set via [$shape getTechVia]
          }
          set shape_layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set shape_layers [list [$shape getTechLayer]]
        }
        foreach layer $shape_layers {
          if {$layer in $layers} {
            lappend nearby [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
  }

  set count 0
  foreach {name box} [partition_pins {^(VDD_SW|VSS)$} TopMetal1] {
    lassign $box x0 y0 x1 y1
    foreach layer $layers {
      foreach {from to} [list $top_edge [expr {$top_edge + $depth}] [expr {$bottom_edge - $depth}] $bottom_edge] {
        set north [expr {$from == $top_edge}]
        foreach shape $nearby {
          lassign $shape shape_layer sx0 sy0 sx1 sy1
          if {$shape_layer ne $layer || $sx1 <= $x0 || $sx0 >= $x1 || $sy1 <= $from || $sy0 >= $to} {
            continue
          }
          if {$north} {
            set to [expr {min($to, $sy0)}]
          } else {
            set from [expr {max($from, $sy1)}]
          }
        }
        if {$to > $from} {
          odb::dbObstruction_create [block] $layer $x0 $from $x1 $to
          incr count
        }
      }
    }
  }
  if {!$count} {
    error "pdn: no routing obstruction over the partition's supply columns"
  }
  puts "pdn: $count routing obstructions beside the partition's supply columns"
}

# pdngen keeps the strip's straps a spacing away from the partition's
# obstruction; close the gap down to each TopMetal1 pin of the same net
proc abut_partition_pins {} {
  set layer [[[ord::get_db] getTech] findLayer TopMetal1]
  set top_edge [expr {$::partition_y + [$::partition_master getHeight]}]
  foreach net_name {VDD_SW VSS} {
    set net [[block] findNet $net_name]
    set pins {}
    foreach {name box} [partition_pins "^$net_name\$" TopMetal1] {
      if {[lindex $box 3] == $top_edge} {
        lappend pins [lindex $box 0] [lindex $box 2]
      }
    }
    set lowest [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer || [$box yMin] <= $top_edge} {
          continue
        }
        foreach {x0 x1} $pins {
          if {[$box xMin] == $x0 && [$box xMax] == $x1 &&
              (![dict exists $lowest $x0] || [$box yMin] < [lindex [dict get $lowest $x0] 1])} {
            dict set lowest $x0 [list $x1 [$box yMin]]
          }
        }
      }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    dict for {x0 strap} $lowest {
      lassign $strap x1 y1
      odb::dbSBox_create $wire $layer $x0 $top_edge $x1 $y1 STRIPE
    }
    set joined [dict size $lowest]
    puts "pdn: $joined strip straps of $net_name joined to the partition's pins"
  }
}

# four taps per net on TopMetal2, two on its northmost strap and two on its
# southmost, a quarter of the die in from each side; they are the block's
# supply pins and sign-off's power.sources
proc supply_taps {} {
  set layer [[[ord::get_db] getTech] findLayer TopMetal2]
  set die [[block] getDieArea]
  set sources [open $::out/power_sources.txt w]
  foreach net_name {VDD VDD_SW VSS} {
    set net [[block] findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDX] > [$die dx] / 2} {
          lappend straps [list [$box yMin] [$box yMax]]
        }
      }
    }
    set straps [lsort -integer -index 0 $straps]
    set bterm [[block] findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    foreach strap [list [lindex $straps end] [lindex $straps 0]] side {north south} {
      lassign $strap y0 y1
      foreach quarter {1 3} {
        set x [expr {[$die xMin] + [$die dx] * $quarter / 4}]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [expr {$x - [um 10]}] $y0 [expr {$x + [um 10]}] $y1
        $pin setPlacementStatus FIRM
        puts $sources [format "%s TopMetal2 %.3f %.3f %s" $net_name [to_um $x] [to_um [expr {($y0 + $y1) / 2}]] $side]
      }
    }
  }
  close $sources
  puts [exec cat $::out/power_sources.txt]
}
