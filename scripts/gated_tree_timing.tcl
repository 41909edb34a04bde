# CORNER
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(RAST_TREE_CORNER)
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set near_um [expr {[info exists ::env(RAST_TREE_NEAR_UM)] ? $::env(RAST_TREE_NEAR_UM) : 30.0}]

proc fail {message} {
  puts "GATED TREE FAILED: $message"
  exit 1
}

foreach path [list $::env(RAST_TREE_DB) $::env(RAST_SDC)] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}

# DESIGN AND PARASITICS
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
read_db $::env(RAST_TREE_DB)

# A database with modules is read flat through DEF, as sign-off reads it. Read with its modules, a
# tree built in another session can leave the timer without clock arrivals.
if {[[ord::get_db] hasHierarchy]} {
  set flat [file join [pwd] [file rootname [file tail $::env(RAST_TREE_DB)]]_flat.def]
  write_def $flat
  foreach point [[ord::get_db_block] getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  odb::dbChip_destroy [[ord::get_db] getChip]
  [ord::get_db] setHierarchy 0
  read_def $flat
  file delete $flat
}

# Extracted parasitics when RAST_TREE_SPEF names them, else placement estimates.
if {[info exists ::env(RAST_TREE_SPEF)] && $::env(RAST_TREE_SPEF) ne ""} {
  if {![file exists $::env(RAST_TREE_SPEF)]} {
    fail "$::env(RAST_TREE_SPEF) is missing"
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(RAST_TREE_SPEF)] 1]
  read_spef $::env(RAST_TREE_SPEF)
  sta::set_path_divider /
  set parasitics [file tail $::env(RAST_TREE_SPEF)]
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set ::clock_tree_built 1
set ::env(RAST_MODE) func
source $::env(RAST_SDC)
if {![llength [all_clocks]] || [info commands mean_clock_arrival] eq ""} {
  fail "$::env(RAST_SDC) defines no clock or does not load the sign-off SDC helper"
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# CLOCK ROOT OF EACH FLOP
# A flop's clock is traced back through buffers to the clock port or to the first clock gate.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_gate {inst} {
  string match sg13g2_slgcp* [[$inst getMaster] getName]
}

proc clock_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return undriven
    }
    if {[llength [$net getBTerms]]} {
      return port
    }
    set out [driver $net]
    if {$out eq ""} {
      return undriven
    }
    set inst [$out getInst]
    set iterm [$inst findITerm A]
    if {[is_gate $inst] || $iterm eq "NULL"} {
      return [$inst getName]
    }
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Instances are found in the database and their pins in the timer through this map, which holds for
# flat and hierarchical databases alike.
set ::pins [dict create]
foreach pin [get_pins -hierarchical *] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "" && $iterm ne "NULL"} {
    dict set ::pins $iterm $pin
  }
}

proc timer_pin {iterm} {
  if {![dict exists $::pins $iterm]} {
    fail "[$iterm getName /] is not in the timer's netlist"
  }
  dict get $::pins $iterm
}

proc arrival {iterm edge} {
  set value [get_property [timer_pin $iterm] arrival_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no clock arrival at [$iterm getName /]"
  }
  return $value
}

proc slack {iterm side} {
  set value [get_property [timer_pin $iterm] slack_$side]
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc least {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  if {![llength $values]} {
    return ""
  }
  tcl::mathfunc::min {*}$values
}

proc most {values} {
  tcl::mathfunc::max {*}$values
}

proc mean {values} {
  expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}
}

# FLOPS BY CLOCK SOURCE
set flops [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_*df* [$master getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set source [clock_source $clock]
  if {$source eq "undriven"} {
    fail "[$inst getName] has no driven clock"
  }
  dict lappend flops $source [list $inst $clock [center $inst]]
}
if {![dict exists $flops port]} {
  fail "no flop is clocked from the port without a gate"
}

set ungated {}
foreach flop [dict get $flops port] {
  lassign $flop inst clock position
  lappend ungated [list $position [arrival $clock max_rise] [arrival $clock min_rise]]
}

# GATES
proc subtree_buffers {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"} {
      continue
    }
    set out [[$iterm getInst] findITerm X]
    if {$out eq "NULL"} {
      continue
    }
    incr count
    if {[$out getNet] ne "NULL"} {
      incr count [subtree_buffers [$out getNet]]
    }
  }
  return $count
}

proc group {name} {
  if {[string match g_bank* $name]} {
    return word
  } elseif {[string match u_fifo* $name]} {
    return fifo
  }
  return other
}

puts "CORNER $corner DATABASE [file tail $::env(RAST_TREE_DB)] PARASITICS $parasitics"
puts [format "mean clock arrival at the flops (SDC reference) %.3f ns" [mean_clock_arrival clk]]
set late [lmap entry $ungated {lindex $entry 1}]
puts [format "ungated flops: %d, late arrival %.3f to %.3f ns, mean %.3f" \
  [llength $ungated] [least $late] [most $late] [mean $late]]
set every {}
dict for {source members} $flops {
  foreach flop $members {
    lappend every [arrival [lindex $flop 1] max_rise]
  }
}
puts [format "all flops: %d, late arrival %.3f to %.3f ns, spread %.3f" \
  [llength $every] [least $every] [most $every] [expr {[most $every] - [least $every]}]]
puts ""
puts "Times in ns, late rising arrivals unless marked early. Spread in um. Near: ungated flops within $near_um um of a flop of the gate."
puts [format "%-44s %4s %4s %11s %6s %6s %6s %6s %6s %6s %3s %6s %6s %6s %7s %7s" \
  gate flops bufs spread clk gclk min max early insert near nmin nmax slew setup hold]

set rows [dict create]
foreach gate [lsort [dict keys $flops]] {
  if {$gate eq "port"} {
    continue
  }
  set inst [$block findInst $gate]
  set gclk [$inst findITerm GCLK]
  set members [dict get $flops $gate]

  set late {}
  set early {}
  set slews {}
  set setup {}
  set hold {}
  set xs {}
  set ys {}
  foreach flop $members {
    lassign $flop member clock position
    lappend late [arrival $clock max_rise]
    lappend early [arrival $clock min_rise]
    lappend slews [get_property [timer_pin $clock] slew_max]
    lappend xs [lindex $position 0]
    lappend ys [lindex $position 1]
    foreach iterm [$member getITerms] {
      set name [[$iterm getMTerm] getName]
      if {$name in {D Q Q_N}} {
        lappend setup [slack $iterm max]
        lappend hold [slack $iterm min]
      }
    }
  }
  set spread [format "%.0fx%.0f" [expr {([most $xs] - [least $xs]) / double($scale)}] \
    [expr {([most $ys] - [least $ys]) / double($scale)}]]

  # Ungated flops beside any flop of this gate.
  set near {}
  set limit [expr {$near_um * $scale}]
  foreach entry $ungated {
    lassign $entry position other_late
    lassign $position x y
    foreach fx $xs fy $ys {
      if {abs($x - $fx) <= $limit && abs($y - $fy) <= $limit} {
        lappend near $other_late
        break
      }
    }
  }
  set near_min [expr {[llength $near] ? [format %.3f [least $near]] : "-"}]
  set near_max [expr {[llength $near] ? [format %.3f [most $near]] : "-"}]

  if {[least $setup] eq "" || [least $hold] eq ""} {
    fail "no timed path at the flops of $gate"
  }
  set gclk_arrival [arrival $gclk max_rise]
  set row [list [llength $members] [subtree_buffers [$gclk getNet]] [arrival [$inst findITerm CLK] max_rise] \
    $gclk_arrival [least $late] [most $late] [least $early] [expr {[mean $late] - $gclk_arrival}] \
    [llength $near] $near [most $slews] [least $setup] [least $hold]]
  dict set rows $gate $row
  lassign $row count buffers clk_arrival - min max early insertion near_count - slew worst_setup worst_hold
  puts [format "%-44s %4d %4d %11s %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f %3d %6s %6s %6.3f %7.3f %7.3f" \
    [string range $gate end-43 end] $count $buffers $spread $clk_arrival $gclk_arrival $min $max $early \
    $insertion $near_count $near_min $near_max $slew $worst_setup $worst_hold]
}

# SUMMARY BY GROUP
# Offset: each gated flop's late arrival against the mean of the ungated flops near its gate.
puts ""
puts [format "%-6s %5s %6s %6s %7s %7s %7s %7s %7s %7s %6s %7s %7s" \
  group gates flops bufs gclk insert min max offmin offmax slew setup hold]
foreach kind {word fifo other} {
  set gates 0
  set count 0
  set buffers 0
  set gclks {}
  set insertions {}
  set mins {}
  set maxes {}
  set offsets {}
  set slews {}
  set setups {}
  set holds {}
  dict for {gate row} $rows {
    if {[group $gate] ne $kind} {
      continue
    }
    lassign $row members subtree clk_arrival gclk_arrival min max early insertion near_count near slew setup hold
    incr gates
    incr count $members
    incr buffers $subtree
    lappend gclks $gclk_arrival
    lappend insertions $insertion
    lappend mins $min
    lappend maxes $max
    lappend slews $slew
    lappend setups $setup
    lappend holds $hold
    if {$near_count} {
      set reference [mean $near]
      lappend offsets [expr {$min - $reference}] [expr {$max - $reference}]
    }
  }
  if {!$gates} {
    continue
  }
  set offmin [expr {[llength $offsets] ? [format %.3f [least $offsets]] : "-"}]
  set offmax [expr {[llength $offsets] ? [format %.3f [most $offsets]] : "-"}]
  puts [format "%-6s %5d %6d %6d %7.3f %7.3f %7.3f %7.3f %7s %7s %6.3f %7.3f %7.3f" \
    $kind $gates $count $buffers [mean $gclks] [mean $insertions] [least $mins] [most $maxes] \
    $offmin $offmax [most $slews] [least $setups] [least $holds]]
}
