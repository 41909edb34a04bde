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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_eco.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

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
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# Setup is repaired on placement estimates. With extracted parasitics every rebuffering failed
# (RSZ-0075) and removing a buffer crashed the resizer, so that move is left out too.
if {$setup < 0.0} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap,buffer" -verbose
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
repair_timing -hold -hold_margin 0.02 -verbose
detailed_placement
check_placement -verbose

# REROUTE
# Every net on a new, moved or resized cell loses its wires and is routed again from incremental guides.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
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
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
timing_report after
close [open $::env(RESULTS_DIR)/6_eco.written w]
