source $::env(FLOW)/open.tcl
source $::env(FLOW)/report.tcl
source eco/edit.tcl
open_routed $::env(START)/final.odb
read_spef -corner slow $out/start_slow.spef
read_spef -corner fast $out/start_fast.spef
report_stage input_delay_before
begin_edit

# signal loads of a net, antenna diodes aside
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [[ord::get_db] findMaster $::env(DIODE_CELL)]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Hold repair left port, delay cell, input buffer, then the PRI register and
# the PRI compare. The delay is needed only for the register's hold, so the
# buffer now takes the port and the delay cell drives the register alone.
# The cells keep their places; only the three nets change.
foreach name $::env(PRI_DELAY_PORTS) {
  set port [[block] findBTerm $name]
  if {$port eq "NULL"} {
    error "input_delay: no port $name"
  }
  set port_net [$port getNet]
  set delay_in [loads_of $port_net]
  if {[llength $delay_in] != 1} {
    error "input_delay: $name drives [llength $delay_in] loads"
  }
  set delay [[lindex $delay_in 0] getInst]
  if {![string match sg13g2_dlygate* [[$delay getMaster] getName]]} {
    error "input_delay: $name drives [$delay getName], which is no delay cell"
  }
  set delay_net [[$delay findITerm X] getNet]
  set buffer_in [loads_of $delay_net]
  if {[llength $buffer_in] != 1} {
    error "input_delay: [$delay getName] drives [llength $buffer_in] loads"
  }
  set buffer [[lindex $buffer_in 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    error "input_delay: [$delay getName] drives [$buffer getName], which is no buffer"
  }
  set buffer_net [[$buffer findITerm X] getNet]
  set registers {}
  set others {}
  foreach iterm [loads_of $buffer_net] {
    if {[string match $::env(PRI_DELAY_LOADS) [[$iterm getInst] getName]]} {
      lappend registers $iterm
    } else {
      lappend others $iterm
    }
  }
  if {[llength $registers] == 0 || [llength $others] == 0} {
    error "input_delay: [$buffer getName] drives [llength $registers] register pins and [llength $others] other loads"
  }

  [lindex $buffer_in 0] disconnect
  [lindex $delay_in 0] disconnect
  [lindex $buffer_in 0] connect $port_net
  [lindex $delay_in 0] connect $buffer_net
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $delay_net
  }
  puts "input_delay: $name drives [$buffer getName], which drives [$delay getName] and [llength $others] other loads;\
    [$delay getName] drives [join [lmap iterm $registers {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]"
}

legalize_changed
route_changed input_delay
write_db $out/route.odb
