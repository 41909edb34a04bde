# HOLD AND SETUP ECO ON THE ROUTED TOP
# The top's timing is judged once on extracted parasitics at both corners. Where it is met, the
# routed database stands as it is. Otherwise the misses are repaired in place and only the nets
# that the repair touched are routed again, since a full reroute of the top takes over an hour.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
source $::env(RAST_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# PARASITICS
# One extraction with the kit's rules, read at the slow corner with 1.12 times its capacitance and at
# the fast one with 0.88 times, the scales that sign-off's extraction writes into its SPEF headers.
define_process_corner -ext_model_index 0 X
set spef $::env(RESULTS_DIR)/6_eco.spef
proc read_corner_spefs {spef} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed "0,/^\\*C_UNIT .*/s//*C_UNIT $scale PF/" $spef > $spef.$corner
    if {[exec grep -m1 {^\*C_UNIT} $spef.$corner] ne "*C_UNIT $scale PF"} {
      error "no capacitance unit rewritten in $spef.$corner"
    }
    read_spef -corner $corner $spef.$corner
  }
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_corner_spefs $spef

proc timing_report {label} {
  puts "ECO $label:"
  report_worst_slack -min -digits 3
  report_worst_slack -max -digits 3
  report_tns -digits 3
}
timing_report before
set hold [worst_slack -min]
set setup [worst_slack -max]
if {$hold >= 0.0 && $setup >= 0.0} {
  puts "ECO: setup and hold met on extracted parasitics, the routed database stands"
  close [open $::env(RESULTS_DIR)/6_eco.unchanged w]
  return
}

# REPAIR
# An instance's signature is its place, its master and the net on each of its pins, so that swapped
# pins count as a change: an earlier round that left them out kept the old wires of swapped nets and
# stopped in detailed routing (DRT-1010, non-orthogonal wire).
proc signature {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [$inst getLocation] [[$inst getMaster] getName] $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [signature $inst]
}
remove_fillers
global_route -start_incremental

# Setup is repaired on the extracted parasitics by sizing and pin swaps only: with extracted
# parasitics every rebuffering failed (RSZ-0075) and removing a buffer crashed the resizer, and on
# placement estimates the routed top showed 9 failing endpoints where the extraction showed 247.
if {$setup < 0.0} {
  repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap" -verbose
}
repair_timing -hold -hold_margin 0.03 -verbose
detailed_placement
check_placement -verbose

# REROUTE
# Every net on a new, moved, resized or re-pinned cell loses its wires and is routed again from incremental guides.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [signature $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO: [dict size $touched] nets rerouted"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# AFTER
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_corner_spefs $spef
timing_report after
close [open $::env(RESULTS_DIR)/6_eco.written w]
