proc fail {message} {
  puts "BLOCK VIEW CHECK FAILED: $message"
  exit 1
}

set lef $::env(RAST_CHECK_LEF)
set library $::env(RAST_CHECK_LIB)
set cell $::env(RAST_CHECK_TOP)

foreach {command file} [list read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef read_lef $lef \
  read_liberty $library] {
  if {[catch {$command $file} message]} {
    fail "$command $file: $message"
  }
}
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  fail "$lef has no macro $cell"
}
set lib_cells [get_lib_cells -quiet */$cell]
if {[llength $lib_cells] != 1} {
  fail "$library holds [llength $lib_cells] cells named $cell"
}
source [file join [file dirname [info script]] pins.tcl]
set pins [compare_pins $master [lindex $lib_cells 0]]
if {![string is integer $pins]} {
  fail $pins
}
puts "BLOCK VIEW CHECK PASSED: $cell, $pins signal pins alike in $lef and $library"
