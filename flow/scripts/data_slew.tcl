# DATA SLEW FOR THE FLOW'S OWN REPAIRS (PRE_RESIZE_TCL, and from flow/scripts/top_route.tcl)
# The cells' own limits let the smallest gates drive long nets: in run clean-c0fb34c an sg13g2_o21ai_1
# of a piece-read mux and an sg13g2_nand4_1 of a walker drove about 0.07 pF each (1.1 and 1.3 ns of
# slew, 0.9 and 1.1 ns of delay) on the worst setup path, and neither the repair on global-route
# parasitics nor the sizing of the repair stage mended them. The flow's repair_design after global
# placement and after global routing therefore holds every net to RAST_DATA_SLEW as well, so that
# such gates get a stronger twin or a buffer at their output. The limit is lifted again once the
# repair after global routing is done (flow/scripts/top_antennas.tcl), and sign-off reads its own SDC.
set_max_transition $::env(RAST_DATA_SLEW) [current_design]
puts "Flow's repair: every net held to $::env(RAST_DATA_SLEW) ns of slew as well"
