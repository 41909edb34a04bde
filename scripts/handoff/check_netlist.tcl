proc fail {message} {
  puts "NETLIST CHECK FAILED: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set netlist [setting RAST_CHECK_NETLIST]
set design [setting RAST_CHECK_TOP]

# LINK
foreach library [setting RAST_CHECK_LIBS] {
  read_liberty $library
}
sta::redirect_string_begin
set status [catch {
  read_verilog $netlist
  link_design $design
} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$status} {
  fail "$netlist does not link: $message"
}
if {[regexp -line {^Warning.*not found.*$} $log missing]} {
  fail "$netlist: $missing"
}
set cells [get_cells -hierarchical *]
set unresolved [lmap cell $cells {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} continue
  get_full_name $cell
}]
if {[llength $unresolved]} {
  fail "[llength $unresolved] instances have no Liberty cell, first [lindex $unresolved 0]"
}
if {![llength $cells]} {
  fail "$design in $netlist holds no instance"
}
puts "LINKED $netlist as $design, [llength $cells] instances, every one with its Liberty cell"

# PARASITICS
# One corner's SPEF and one mode's SDC of that corner, so that the session holds one corner only.
if {[info exists ::env(RAST_CHECK_SPEF)] && $::env(RAST_CHECK_SPEF) ne ""} {
  set spef $::env(RAST_CHECK_SPEF)
  sta::redirect_string_begin
  set status [catch {read_spef $spef} message]
  set log [sta::redirect_string_end]
  if {$status || $message ne "1"} {
    fail "read_spef $spef: $message"
  }
  set missing [regexp -all -line {^.*not found.*$} $log]
  if {$missing} {
    fail "$missing names of $spef are not in $netlist"
  }
  puts "SPEF $spef read, every name found"
}

# CONSTRAINTS
if {[info exists ::env(RAST_CHECK_SDC)] && $::env(RAST_CHECK_SDC) ne ""} {
  set sdc $::env(RAST_CHECK_SDC)
  sta::redirect_string_begin
  set status [catch {read_sdc $sdc} message]
  set log [sta::redirect_string_end]
  if {$status} {
    fail "read_sdc $sdc: $message"
  }
  if {[regexp -line {^.*(Warning|Error).*$} $log problem]} {
    fail "read_sdc $sdc: $problem"
  }
  set setup [format %.3f [expr {1e9 * [sta::worst_slack_cmd max]}]]
  set hold [format %.3f [expr {1e9 * [sta::worst_slack_cmd min]}]]
  puts "SDC $sdc read; worst slack setup $setup ns, hold $hold ns"
}
puts "NETLIST CHECK PASSED: $netlist"
