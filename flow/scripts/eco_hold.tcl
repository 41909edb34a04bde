# HOLD ECO ON THE ROUTED DATABASE
# The flow repairs hold on estimated wires, and a few short paths miss once the layout is extracted.
# This round repairs them on extracted parasitics, keeping placement and the clock tree, and routes
# the signals again. It reads 6_final.odb and writes 6_1_fill.odb, from which the flow's final report and GDS
# steps rebuild 6_final.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
source $::env(RAST_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# PARASITICS
# One extraction with the kit's rules serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_eco.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

proc hold_report {label} {
  puts "ECO $label:"
  report_worst_slack -min -digits 3
  report_worst_slack -max -digits 3
  report_check_types -violators -max_slew -max_capacitance -max_fanout
}
hold_report before

# REPAIR
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
remove_fillers
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

# REROUTE
# Signal wires are all taken up and routed again from fresh guides. Rerouting only the touched nets
# from incremental guides stopped the router on non-orthogonal wires at the output ports (DRT-1010).
set moved 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne [$inst getLocation]} {
    incr moved
  }
}
puts "ECO: $moved cells new or moved"
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(FASTROUTE_TCL)
source $::env(RAST_FLOW)/scripts/route_layers.tcl
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect

# The database is written ahead of extraction, which drops the router's patches (Metal2 and Metal3
# minimum-area fixes) from the wires it reads.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# AFTER
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
hold_report after
set handle [open $::env(RESULTS_DIR)/6_eco.written w]
close $handle
