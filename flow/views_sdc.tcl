source $::env(FLOW)/open.tcl

# one corner a session: the port delays take this corner's clock arrival
set corner $::env(CORNER)
set mode $::env(MODE)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $out/final.odb
read_spef $out/final_$corner.spef

set source_sdc constraints/$level/$mode.sdc
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]

set written $::env(VIEWS)/${level}_${mode}_$corner.sdc
write_sdc -no_timestamp -digits 4 $written.tool
set file [open $written.tool]
set tool_lines [split [string trimright [read $file] \n] \n]
close $file
file delete $written.tool

# A port delay counted from a register's clock pin becomes a plain number:
# that pin's late arrival for -max and its early one for -min, added to an
# input delay and taken from an output delay. This is how OpenSTA applies a
# reference pin, so the numbers hold for this corner only.
set delay_pattern {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin (\[get_pins \{[^\}]*\}\]) (.*)$}
set lines {}
set references {}
foreach line $tool_lines {
  if {![regexp $delay_pattern $line -> command delay before reference after]} {
    if {[string match *-reference_pin* $line]} {
      error "views_sdc: unread reference pin in: $line"
    }
    lappend lines $line
    continue
  }
  set pin [eval [string range $reference 1 end-1]]
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set sides [regexp -all -inline {\-(?:min|max)\M} $before]
  if {![llength $sides]} {
    set sides {-min -max}
  }
  regsub -all { ?-(min|max)\M} $before {} before
  foreach side $sides {
    set arrival [get_property $pin arrival_[string range $side 1 end]_rise]
    set number [format %.4f [expr {$delay + $sign * $arrival}]]
    lappend lines "$command $number $before $side $after"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  dict set references [sta::get_full_name $pin] [format "early %.4f ns, late %.4f ns" $early $late]
}

# the standalone file may name nothing outside itself and the netlist
foreach line $lines {
  if {[regexp {^\s*source\s|env\(|-reference_pin|/opt/} $line]} {
    error "views_sdc: $written would depend on another file: $line"
  }
}

set file [open $written w]
puts $file "# written by flow/views_sdc.tcl from $source_sdc on the final database, $corner corner"
puts $file "# port delays as numbers, each counting the clock arrival at this corner's reference register"
dict for {pin arrivals} $references {
  puts $file "# $pin $arrivals"
}
puts $file [join $lines \n]
close $file
puts "views_sdc: $written, [llength $lines] lines, [dict size $references] reference pins"
