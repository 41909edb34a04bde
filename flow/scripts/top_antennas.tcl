# AFTER GLOBAL ROUTING (POST_GLOBAL_ROUTE_TCL)
# The flow's data slew limit (flow/scripts/data_slew.tcl) served the repair after global routing; it
# is lifted here, above every cell's own limit, since SDC has no command that removes it.
set_max_transition 100 [current_design]
# Buffer chains from the flow's repair go first, then the antennas.
source $::env(RAST_FLOW)/scripts/top_grt_chains.tcl

# STRICT ANTENNA MARGIN
# check_antennas credits a gate with its driver's diffusion once a higher metal joins them, as the kit's
# deck does, and the flow's repair stops just under the limit of 200 (the routed top had 740 gates
# between 100 and 199.9). The strict deck gives no such credit and read 200 to 235 at eight of them.
# A second repair with a 20% margin puts diodes at those gates while the routes are still global.
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
