source $::env(FLOW)/open.tcl
open_stage pins

source $::env(FLOW)/$level/plan.tcl

dict for {role place} $places {
  lassign $place orient x0 y0 x1 y1
  set inst [dict get $roles $role]
  $inst setOrient $orient
  $inst setLocation $x0 $y0
  $inst setPlacementStatus FIRM
  puts [format "macros: %-8s %-40s %s at %.3f %.3f" $role [$inst getName] $orient [to_um $x0] [to_um $y0]]
}

# no rows under the memories and their halos
cut_rows -halo_width_x $::env(HALO) -halo_width_y $::env(HALO)

# the nets between the channels cross rows M1 and M2 in the passages: no
# cells there, and no rows either, since the grid's via stacks down to the
# rails would take a third of the passages' Metal2 to Metal4
proc cut_rows_in {x0 y0 x1 y1} {
  set cut 0
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set west_sites [expr {($x0 - [$box xMin]) / $width}]
    set east_start [expr {[$box xMin] + ($x1 - [$box xMin] + $width - 1) / $width * $width}]
    set east_sites [expr {([$box xMax] - $east_start) / $width}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create [block] ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $width
    }
    if {$east_sites > 0} {
      odb::dbRow_create [block] ${name}_east $site $east_start [$box yMin] $orient HORIZONTAL $east_sites $width
    }
    incr cut
  }
  return $cut
}
if {[info exists passages]} {
  foreach passage $passages {
    odb::dbBlockage_create [block] {*}$passage
    puts "macros: [cut_rows_in {*}$passage] rows cut at the passage [lmap value $passage {to_um $value}]"
  }
}

# At the top no cell may stand over the partition: its rows are cut, and a
# blockage on its box also keeps out repair and hold buffers that a later
# stage places before legalizing them
if {[info exists partition]} {
  set box [$partition getBBox]
  odb::dbBlockage_create [block] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  puts "macros: blockage over [$partition getName]"
}

source $::env(FLOW)/macro_check.tcl

write_db $out/macros.odb
