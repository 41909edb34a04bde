source /opt/signoff/sdc.tcl

# RAST_MODE is func or shift for sign-off. The flow leaves it unset and closes both at once, with the
# functional clock and scan_en free, so that shift paths also get hold repair. Shift also leaves scan_en
# free, so that its network and the capture cycle are timed at the shift period.
set mode flow
if {[info exists ::env(RAST_MODE)]} {
  set mode $::env(RAST_MODE)
}

# CLOCK
set clk_period 8.70
if {$mode eq "shift"} {
  set clk_period 20.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
if {$mode eq "func"} {
  # Scan shift is off in functional mode, so the scan data inputs of every flop are idle.
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
# Timing views are written without the port driver, which write_timing_model would add into every arc.
if {![info exists ::env(RAST_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Every pc_ and res_ port meets a register on both sides of the boundary. The wire between tile and top
# then gets the cycle less clock skew, and the tile keeps 2.2 ns of it for its own side of each port path.
set outside [at_mean_arrival clk]
set tile_share 2.2
set data_inputs [get_ports {pc_valid pc_last pc_piece[*] res_row_sel[*] res_release}]
set data_outputs [get_ports {pc_credit res_valid res_seq res_row[*]}]
set_input_delay {*}$outside -max [expr {$clk_period - $tile_share}] $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max [expr {$clk_period - $tile_share}] $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# The reset reaches every flop of the tile without a register of its own, and scan ports pass through
# the top on wires with no register, so each side of these paths gets half the period.
set half_inputs [get_ports {rst_n scan_en scan_in[*]}]
set half_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max [expr {$clk_period / 2.0}] $half_inputs
set_input_delay {*}$outside -min 0.0 $half_inputs
set_output_delay {*}$outside -max [expr {$clk_period / 2.0}] $half_outputs
set_output_delay {*}$outside -min 0.0 $half_outputs
