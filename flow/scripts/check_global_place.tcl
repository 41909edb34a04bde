# Global placement stops here on a constraint that matches nothing, an unconstrained endpoint, an illegal
# macro or a supply pin on no net, before any later stage spends time on them.
set faults {}

# CONSTRAINTS
# The committed SDC is read again with every object query counted. An empty match is a fault, since
# the constraint on it would silently vanish from the flow's own copy.
set ::rast_empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::rast_plain_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::rast_plain_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::rast_empty_queries "QUERY $args"
    }
    return $found
  }]
}
source $::env(RAST_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::rast_plain_$query ::$query
}
foreach query $::rast_empty_queries {
  lappend faults "constraint matches nothing: $query"
}

# ENDPOINTS
set report [file join $::env(REPORTS_DIR) 3_3_check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set handle [open $report]
set text [string trim [read $handle]]
close $handle
if {$text ne ""} {
  lappend faults "check_setup reports problems, see $report:\n$text"
}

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
