# HOLD, SETUP, SLEW AND CAPACITANCE ECO ON THE ROUTED TOP
# The top's timing is judged once on extracted parasitics at both corners. Where it is met, the
# routed database stands as it is. Otherwise the misses are repaired in place and every signal net is
# routed again from a new global route, as the tile's round does (flow/scripts/eco_hold.tcl).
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
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "ECO before: $electrical slew and capacitance misses"
if {$hold >= 0.0 && $setup >= 0.0 && $electrical == 0} {
  puts "ECO: setup, hold, slew and capacitance met on extracted parasitics, the routed database stands"
  close [open $::env(RESULTS_DIR)/6_eco.unchanged w]
  return
}

# REPAIR
remove_fillers

# Setup is repaired on the extracted parasitics by sizing and pin swaps only: with extracted
# parasitics every rebuffering failed (RSZ-0075) and removing a buffer crashed the resizer, and on
# placement estimates the routed top showed 9 failing endpoints where the extraction showed 247.
# Slew and capacitance misses are buffered first: after global routing the top still had weak gates
# driving up to 0.3 pF across the piece column (slew 2.8 ns). New nets have no extracted parasitics
# until the reroute, and the round reports its timing again after extracting once more.
repair_design -verbose
if {$setup < 0.0} {
  repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap" -verbose
}
repair_timing -hold -hold_margin 0.03 -verbose
detailed_placement
check_placement -verbose

# REROUTE
# An incremental round first rerouted only the nets it had changed. The detailed router could not read
# back its own wires where they meet SRAM pins and ports off the routing grid (DRT-1010 on 127 nets,
# none changed by the repair), and with those nets' wires removed as well its first pass reported
# 672,712 violations against the old wires. Every signal wire is removed instead, and the top's
# global-route settings of flow/scripts/route_layers.tcl and flow/scripts/top_route.tcl are set again
# (the diodes that top_route.tcl adds are in the database already).
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "ECO: wires of $removed signal nets removed"
source $::env(RAST_FLOW)/scripts/route_layers.tcl
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.25
set_routing_layers -clock Metal4-Metal5
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
# Antenna repair as the flow's own route stage does it, at most three rounds
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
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
