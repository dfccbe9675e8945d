# The grid's TopMetal1 straps stand in columns over the whole outline, and
# each has a via stack on the boundary rails: no pin in a column, so that
# every stack stays and the edge rails are fed at every strap. The pins then
# stand three Metal2 tracks apart instead of five, and a group is no longer
# kept in bus order, since the columns split its stretch of the edge.
set clearance 1.0
set pin_distance 1.44
set pin_grouping {}
foreach x [strap_centers] {
  set from [format %.2f [expr {$x - $::env(STRAP_WIDTH) / 2 - $clearance}]]
  set to [format %.2f [expr {$x + $::env(STRAP_WIDTH) / 2 + $clearance}]]
  lappend excluded top:$from-$to bottom:$from-$to
}

# north: samples at the west end of the western gap of row N, then the loader
# and power control; the range stream in the eastern gap, beside the crossfade
lassign [row_gaps N] west_gap east_gap
set margin $::env(HALO)
set west_from [expr {[to_um [lindex $west_gap 0]] + $margin}]
set west_to [expr {[to_um [lindex $west_gap 1]] - $margin}]
set east_from [expr {[to_um [lindex $east_gap 0]] + $margin}]
set east_to [expr {[to_um [lindex $east_gap 1]] - $margin}]
set step [expr {($west_to - $west_from) / 3.0}]
pin_group top $west_from [expr {$west_from + $step}] {^smp_}
pin_group top [expr {$west_from + $step}] [expr {$west_from + 2 * $step}] {^cfg_}
pin_group top [expr {$west_from + 2 * $step}] $west_to {^(clk_core|sw_rst_n|proc_)}
pin_group top $east_from $east_to {^xf_}

# south: scan between the macros of row S, chains 0 to 2 west, 3 to 5 east
lassign [row_gaps S] west_gap east_gap
pin_group bottom [expr {[to_um [lindex $west_gap 0]] + $margin}] [expr {[to_um [lindex $west_gap 1]] - $margin}] \
  {^(scan_en|scan_(in|out)\[[0-2]\])$}
pin_group bottom [expr {[to_um [lindex $east_gap 0]] + $margin}] [expr {[to_um [lindex $east_gap 1]] - $margin}] \
  {^scan_(in|out)\[[3-5]\]$}
