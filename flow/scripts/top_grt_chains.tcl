# BUFFER CHAINS AFTER GLOBAL ROUTING (from flow/scripts/top_antennas.tcl)
# The flow's repair on global-route parasitics can string rebuffer cells into chains (flow/scripts/
# buffer_chains.tcl): they are removed, their nets routed again, and setup is repaired by sizing and
# pin swaps only, which add no buffers.
source $::env(RAST_FLOW)/scripts/buffer_chains.tcl
global_route -start_incremental
set removed [remove_buffer_chains]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_chains.rpt
if {$removed > 0} {
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "sizeup,swap" -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_chain_repair.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
