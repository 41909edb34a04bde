# PINS
# Samples enter at mid-height on the west beside the front end, and the readout leaves at mid-height
# on the east beside its column. Register port, scan, reset and test pins take the south edge east of
# the process monitor's corner, with the clock at the middle of that edge.
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set middle [expr {[ord::dbu_to_microns [$die dy]] / 2}]
lassign $::env(RAST_KEEPOUT) keepout_width keepout_height
set_io_pin_constraint -region left:[expr {$middle - 300}]-[expr {$middle + 300}] -pin_names [get_ports smp_*]
set_io_pin_constraint -region right:[expr {$middle - 400}]-[expr {$middle + 400}] -pin_names [get_ports rd_*]
set_io_pin_constraint -region bottom:[expr {$width / 2 - 20}]-[expr {$width / 2 + 20}] -pin_names [get_ports clk]
set_io_pin_constraint -region bottom:[expr {$keepout_width + 40}]-[expr {$width - 40}] \
  -pin_names [get_ports {reg_* scan_* rst_n test_mode}]
