source $::env(FLOW)/open.tcl
source $::env(FLOW)/report.tcl
source eco/edit.tcl
open_routed $out/place.odb

# timed as sign-off times it, on the extraction of the placement changes
read_spef -corner slow $out/place_slow.spef
read_spef -corner fast $out/place_fast.spef
report_stage repair_before

# Every cell is locked, so that the repairs' own legalization moves none:
# resized drivers and pin swaps for setup, delay cells at the pins for hold.
# Margins are kept beyond the release targets for the change of every
# rerouted wire.
begin_edit
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
report_stage repair_estimate

legalize_changed
route_changed repair
write_db $out/route.odb
