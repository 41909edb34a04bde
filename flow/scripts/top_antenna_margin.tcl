# ANTENNA MARGIN ON THE ROUTED TOP
# Runs after the repair stage (flow/scripts/top_eco.tcl), on the database that it wrote before its
# last extraction (6_1_fill.odb), or on the flow's 6_final.odb where it changed nothing: extraction
# drops the router's patches, so this step cannot run inside the repair stage after its judgement.
# Every gate whose cumulative antenna ratio stands over 95% of the plain limit in check_antennas,
# with no diffusion to credit on that layer, gets a diode beside it, and its net is routed again
# (flow/scripts/antenna_margin.tcl). Where none is found, the database stands as it is.
source $::env(SCRIPTS_DIR)/load.tcl
if {[file exists $::env(RESULTS_DIR)/6_eco.written]} {
  load_design 6_1_fill.odb 6_1_fill.sdc
} else {
  load_design 6_final.odb 6_final.sdc
}
set block [ord::get_db_block]
source $::env(RAST_FLOW)/scripts/antenna_margin.tcl

# The repair stage's routing settings
source $::env(RAST_FLOW)/scripts/route_layers.tcl
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.25
set_routing_layers -clock Metal4-Metal5
set route_args [list -output_drc $::env(REPORTS_DIR)/6_margin_drc.rpt -droute_end_iter 64 -verbose 1]

set fraction 0.95
# Where no gate is near the limit the database stands. The script is not sourced inside a procedure,
# so it cannot end early by return: OpenROAD stops on a return here.
set gates [gates_near_antenna_limit $block 200 $fraction 20 40]
if {[llength $gates] == 0} {
  puts "Antenna margin: no gate near the limit, the database stands"
} else {
  remove_fillers
  set repairs 0
  while {[llength $gates] > 0 && $repairs < 3} {
    repair_antenna_margin $block $gates $route_args
    incr repairs
    set gates [gates_near_antenna_limit $block 200 $fraction 20 40]
  }
  set left [check_antennas -report_file $::env(REPORTS_DIR)/6_margin_antennas.log]
  puts "Antenna margin: $repairs repairs, [llength $gates] gates still near the limit, $left nets over an antenna limit"
  if {$left > 0} {
    error "antenna margin repair left $left nets over an antenna limit"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  if {![file exists $::env(RESULTS_DIR)/6_eco.written]} {
    file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    close [open $::env(RESULTS_DIR)/6_eco.written w]
  }
}
