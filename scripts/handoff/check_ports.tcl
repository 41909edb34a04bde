proc fail {message} {
  puts "PORT CHECK FAILED: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

source [file join [file dirname [info script]] pins.tcl]

set corner [setting RAST_CHECK_CORNER]
set mode [setting RAST_MODE]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]

# VIEWS IN THE WRAPPER
foreach {command file} [list read_lef $platform/lef/sg13g2_tech.lef read_lef $platform/lef/sg13g2_stdcell.lef \
  read_lef [setting RAST_CHECK_LEF] read_liberty $platform/lib/sg13g2_stdcell_$cells.lib \
  read_liberty [setting RAST_CHECK_LIB] read_verilog [setting RAST_CHECK_WRAPPER]] {
  if {[catch {$command $file} message]} {
    fail "$command $file: $message"
  }
}
if {[catch {link_design rast_top_wrapper} message]} {
  fail "the wrapper does not link on the views: $message"
}

# PINS
# The abstract, the timing view and the wrapper must name the same pins with the same directions.
set master [[ord::get_db] findMaster rast_top]
if {$master eq "NULL"} {
  fail "no LEF macro rast_top"
}
set lib_cells [get_lib_cells -quiet */rast_top]
if {[llength $lib_cells] != 1} {
  fail "[llength $lib_cells] Liberty cells named rast_top"
}
set lib_cell [lindex $lib_cells 0]
set pins [compare_pins $master $lib_cell]
if {![string is integer $pins]} {
  fail $pins
}
set block [ord::get_db_block]
set open {}
foreach iterm [[$block findInst u_block] getITerms] {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
  if {[$iterm getNet] eq "NULL"} {
    lappend open [[$iterm getMTerm] getName]
  }
}
if {[llength $open]} {
  fail "the wrapper leaves [llength $open] pins of rast_top open, first [lindex $open 0]"
}
puts "PINS $pins signal pins alike in the LEF, the Liberty view and the wrapper"

# PORT BUDGETS
source [setting RAST_CHECK_BUDGETS]
set report [open [setting RAST_CHECK_REPORT] w]
puts $report [join {mode corner port direction clock budget_ns setup_ns hold_ns} \t]
set failed 0
set timed 0
set worst {}
foreach {port direction clock limit idle} $::port_budgets {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach delay {max min} {
    set ends [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1]
    lappend slacks [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : ""}]
  }
  lassign $slacks setup hold
  puts $report [join [list $mode $corner $port $direction $clock $limit $setup $hold] \t]
  if {$setup eq "" || $hold eq ""} {
    if {!$idle} {
      puts "PORT CHECK FAILED: $port has no [expr {$setup eq "" ? "setup" : "hold"}] path in the view"
      incr failed
    }
    continue
  }
  incr timed
  regsub {_.*|\[.*} $port {} group
  foreach check {setup hold} {
    set slack [set $check]
    if {![dict exists $worst $group $check] || $slack < [lindex [dict get $worst $group $check] 0]} {
      dict set worst $group $check [list $slack $port]
    }
  }
  foreach check {setup hold} {
    if {[set $check] < 0} {
      puts "PORT CHECK FAILED: $port misses its $limit ns budget against $clock by [set $check] ns ($check)"
      incr failed
    }
  }
}
close $report
dict for {group checks} $worst {
  lassign [dict get $checks setup] setup setup_port
  lassign [dict get $checks hold] hold hold_port
  puts "PORTS ${group}_* worst setup $setup ns ($setup_port), hold $hold ns ($hold_port)"
}
if {!$timed} {
  fail "no port was timed"
}
if {$failed} {
  fail "$failed port checks failed in $mode at $corner"
}
puts "PORT CHECK PASSED: $timed ports within their budgets in $mode at $corner"
