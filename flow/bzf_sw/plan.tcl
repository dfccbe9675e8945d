set coef_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sample_master RM_IHPSG13_2P_512x32_c2_bm_bist
set weight_master RM_IHPSG13_1P_256x16_c2_bm_bist
set result_master RM_IHPSG13_2P_256x32_c2_bm_bist

proc macros_of {master} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc lane_of {inst} {
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    error "plan: [$inst getName] is in no lane"
  }
  return $lane
}

# bank and sample buffer of each lane, the weight table and the result buffer
set roles [dict create]
foreach inst [macros_of $coef_master] {
  dict set roles bank[lane_of $inst] $inst
}
foreach inst [macros_of $sample_master] {
  dict set roles sample[lane_of $inst] $inst
}
dict set roles weight [lindex [macros_of $weight_master] 0]
dict set roles result [lindex [macros_of $result_master] 0]

set lanes [llength [macros_of $coef_master]]
if {$lanes != 5 || [dict size $roles] != 12} {
  error "plan: $lanes lanes and [dict size $roles] memories; the four rows of three hold\
    exactly five lanes, so [expr {2 * $lanes + 2}] memories need a new arrangement"
}

# rows north to south: N and S on the edges, M1 and M2 back to back, channel
# A between N and M1 and channel B between M2 and S
set rows {
  N  R0 {bank0 weight bank1}
  M1 MX {sample0 result sample1}
  M2 R0 {bank2 sample3 bank4}
  S  MX {sample2 bank3 sample4}
}

proc row_width {members} {
  set width 0
  foreach role $members {
    incr width [[[dict get $::roles $role] getMaster] getWidth]
  }
  return $width
}

proc row_height {members} {
  set height 0
  foreach role $members {
    set height [expr {max($height, [[[dict get $::roles $role] getMaster] getHeight])}]
  }
  return $height
}

# outline: the widest row plus two gaps for nets between the channels, and the
# four rows plus two channels, rounded up to whole sites and rows
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [$site getWidth]
set row_pitch [$site getHeight]
set widest 0
set heights 0
foreach {row orient members} $rows {
  set widest [expr {max($widest, [row_width $members])}]
  incr heights [row_height $members]
}
proc round_up {value step} {
  return [expr {int(ceil(double($value) / $step)) * $step}]
}
set die_width [round_up [expr {$widest + 2 * [um $::env(NET_GAP)]}] $site_width]
set die_height [round_up [expr {$heights + 2 * [um $::env(CHANNEL)]}] $row_pitch]

# Rows M1 and M2 stand BACK_GAP apart, taken from the two channels: abutted,
# the memories' supply rings touch (VDD_SW to VSS on Metal4) and their wells
# come closer than NW.b1 allows
set back_gap [round_up [um $::env(BACK_GAP)] [um 0.01]]
set channel [expr {($die_height - $heights - $back_gap) / 2}]

# the partition's core is its whole outline, so rows N and S lie on its edges
set core_x 0
set core_y 0
set core_width $die_width
set core_height $die_height
set plan_notes [list \
  lanes $lanes \
  widest_row_um [to_um $widest] \
  rows_height_um [to_um $heights] \
  net_gap_um [to_um [expr {($die_width - $widest) / 2}]] \
  channel_um [to_um $channel] \
  back_gap_um [to_um $back_gap]]

# planned box and orientation of each memory: west and east macros flush with
# the side edges, the centre one centred; backs to the outline or to the other
# middle row, so pins face the channels and shorter macros leave pockets open
# to them
set middle [expr {[row_height [lindex $rows 11]] + $channel + [row_height [lindex $rows 8]]}]
set places [dict create]
foreach {row orient members} $rows {
  foreach role $members position {west centre east} {
    set master [[dict get $roles $role] getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    switch $position {
      west {set x 0}
      centre {set x [expr {($die_width - $width) / 2 / 10 * 10}]}
      east {set x [expr {$die_width - $width}]}
    }
    switch $row {
      N {set y [expr {$die_height - $height}]}
      M1 {set y [expr {$middle + $back_gap}]}
      M2 {set y [expr {$middle - $height}]}
      S {set y 0}
    }
    dict set places $role [list $orient $x $y [expr {$x + $width}] [expr {$y + $height}]]
  }
}

# gaps between the macros of a row, west to east, as {x0 x1}
proc row_gaps {row} {
  set members [lindex $::rows [expr {[lsearch -exact $::rows $row] + 2}]]
  set gaps {}
  set previous_edge ""
  foreach role $members {
    lassign [dict get $::places $role] orient x0 y0 x1 y1
    if {$previous_edge ne ""} {
      lappend gaps [list $previous_edge $x0]
    }
    set previous_edge $x1
  }
  return $gaps
}

# passages for the nets between channels A and B: where the gaps of rows M1
# and M2 overlap, {x0 y0 x1 y1}
set passages {}
foreach west_gap_m1 [row_gaps M1] west_gap_m2 [row_gaps M2] {
  lassign $west_gap_m1 m1_from m1_to
  lassign $west_gap_m2 m2_from m2_to
  set bottom [expr {$middle - [row_height [lindex $rows 8]]}]
  set top [expr {$middle + $back_gap + [row_height [lindex $rows 5]]}]
  lappend passages [list [expr {max($m1_from, $m2_from)}] $bottom [expr {min($m1_to, $m2_to)}] $top]
}

# x of each TopMetal1 strap's centre (um), the two nets in turn, as pdngen
# places them from STRAP_OFFSET
proc strap_centers {} {
  set core [[block] getCoreArea]
  set step [expr {$::env(STRAP_PITCH) / 2}]
  set centers {}
  for {set x [expr {[to_um [$core xMin]] + $::env(STRAP_OFFSET)}]} {$x < [to_um [$core xMax]]} {set x [expr {$x + $step}]} {
    lappend centers $x
  }
  return $centers
}
