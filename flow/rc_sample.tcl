source $::env(FLOW)/open.tcl
read_views
read_db $::env(DB)

# routed database: its wires, for the length of each net on each layer;
# global-routed one: the flow's two estimates of the same nets
if {[info exists ::env(ROUTED)]} {
  write_def $::env(SAMPLE)/routed.def
} else {
  read_sdc $::env(SDC)
  source $::env(RC_FILE)
  estimate_parasitics -global_routing -spef_file $::env(SAMPLE)/global_route.spef

  # 1 fF and 1 ohm a micron: the placement estimate's capacitance is then
  # the Steiner length of each net
  set_wire_rc -signal -resistance 1e-3 -capacitance 1e-3
  estimate_parasitics -placement -spef_file $::env(SAMPLE)/steiner.spef
}
