# Global placement stops here on a constraint that matches nothing, an unconstrained endpoint, an illegal
# macro or a supply pin on no net, before any later stage spends time on them.
set faults {}

# CONSTRAINTS AND ENDPOINTS
# The committed SDC is judged in a fresh session on this database, because the flow's own copy was
# rewritten at the floorplan and no longer shows what matched nothing.
set ::env(RAST_CHECK_DB) $::env(OBJECTS_DIR)/3_3_place_gp_check.odb
set ::env(RAST_CHECK_REPORT) $::env(REPORTS_DIR)/3_3_check_setup.rpt
write_db $::env(RAST_CHECK_DB)
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
if {[catch {exec $openroad -no_init -exit -threads 1 $::env(RAST_FLOW)/scripts/check_constraints.tcl} output]} {
  set found [regexp -all -inline -line {^FAULT: .*$} $output]
  if {![llength $found]} {
    lappend faults "the constraint check did not run:\n$output"
  }
  foreach line $found {
    lappend faults [string range $line 7 end]
  }
}
file delete $::env(RAST_CHECK_DB)

# MACROS
# Hard macros and hardened blocks are placed by script, fixed, inside the core, in R0 or MX, and
# clear of each other.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend faults "macro $name is in [$inst getOrient], not R0 or MX"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# SUPPLIES
# Cells added since the grid get their rails here. A supply pin that no rule reaches stays unconnected.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "FAULT: $fault"
  }
  error "global placement check failed with [llength $faults] faults"
}
puts "Global placement check: constraints, endpoints, [llength $macros] macros and supplies are clean"
