# PINS
# Pieces, clock, reset and scan come from the top's replay column on the west, and result rows leave
# east toward the merge column.
set west [get_ports {clk rst_n pc_* scan_*}]
set east [get_ports {res_*}]
set_io_pin_constraint -region left:* -pin_names $west
set_io_pin_constraint -region right:* -pin_names $east
