set_thread_count $::env(THREADS)
read_db $::env(DB)
set upf $::env(UPF)

# the whole file, as read_upf takes it
set whole_failed [catch {read_upf -file $upf} message]
if {$whole_failed} {
  puts "upf_check: read_upf stopped: [lindex [split $message \n] 0]"
}

# Each statement alone, so that the log shows every one that this build
# refuses and not only the first. The objects that it builds stay in the
# database and are reported below.
if {$whole_failed} {
  set file [open $upf]
  set rows [split [read $file] \n]
  close $file
  set statement ""
  set line 0
  foreach row $rows {
    incr line
    if {$statement eq ""} {
      if {[regexp {^\s*(#|$)} $row]} continue
      set first $line
    }
    append statement $row \n
    if {![info complete $statement]} continue
    set command [lindex [regexp -inline {^\s*(\S+)} $statement] 1]
    if {[catch {uplevel #0 $statement} message]} {
      puts "upf_check: line $first $command refused: [lindex [split $message \n] 0]"
    } else {
      puts "upf_check: line $first $command read without error"
    }
    set statement ""
  }
}

# what the database holds
set block [ord::get_db_block]
set held 0
foreach domain [$block getPowerDomains] {
  puts "upf_check: power domain [$domain getName], elements {[$domain getElements]}"
  incr held
}
foreach isolation [$block getIsolations] {
  puts "upf_check: isolation [$isolation getName], applies to [$isolation getAppliesTo],\
    clamp [$isolation getClampValue], signal [$isolation getIsolationSignal]\
    sense [$isolation getIsolationSense], location [$isolation getLocation]"
  incr held
}
foreach shifter [$block getLevelShifters] {
  puts "upf_check: level shifter [$shifter getName]"
  incr held
}
foreach switch [$block getPowerSwitches] {
  puts "upf_check: power switch [$switch getName]"
  incr held
}
foreach port [$block getLogicPorts] {
  puts "upf_check: logic port [$port getName]"
  incr held
}
write_upf $::env(REPORT)
puts "upf_check: $held objects held, written back to $::env(REPORT)"

if {$whole_failed || $held == 0} {
  error "upf_check: $upf is not read by this OpenROAD build"
}
