# The committed SDC on the database in RAST_CHECK_DB, in a session of its own, with every object
# query counted. An empty match is a fault, since the constraint on it would vanish from the flow's
# own copy of the SDC without a trace.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RAST_CHECK_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::plain_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::plain_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::empty_queries "QUERY $args"
    }
    return $found
  }]
}
source $::env(RAST_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::plain_$query ::$query
}

set faults [lmap query $::empty_queries {string cat "constraint matches nothing: " $query}]
set report $::env(RAST_CHECK_REPORT)
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set handle [open $report]
set text [string trim [read $handle]]
close $handle
if {$text ne ""} {
  lappend faults "check_setup reports problems, see $report:\n$text"
}
foreach fault $faults {
  puts "FAULT: $fault"
}
exit [expr {[llength $faults] > 0}]
