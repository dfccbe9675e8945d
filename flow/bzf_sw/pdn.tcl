# every cell and memory of the partition is on VDD_SW
add_global_connection -net VDD_SW -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -pin_pattern {^VDD!$}
add_global_connection -net VDD_SW -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
global_connect

set_voltage_domain -name CORE -power VDD_SW -ground VSS

# cell rails, and TopMetal1 straps over the whole outline, which are the
# partition's supply pins
set strap_width $::env(STRAP_WIDTH)
set strap_pitch $::env(STRAP_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $::env(STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# memories: Metal5 straps across their Metal4 supply pins, joined to TopMetal1
define_pdn_grid -name memories -macro -cells $::env(MACROS) -grid_over_boundary \
  -orient {R0 MX} -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width $::env(MEMORY_STRAP_WIDTH) \
  -pitch $::env(MEMORY_STRAP_PITCH) -spacing [expr {$::env(MEMORY_STRAP_PITCH) / 2 - $::env(MEMORY_STRAP_WIDTH)}] \
  -offset 2
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

proc after_pdngen {} {
  check_pin_vias [signal_pin_boxes]
}
