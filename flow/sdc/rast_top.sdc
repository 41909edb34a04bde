source /opt/signoff/sdc.tcl

# RAST_MODE is func or shift for sign-off. The flow leaves it unset and closes both at once, with the
# functional clocks and scan_en and test_mode free, so that shift paths also get hold repair. Shift holds
# test_mode and leaves scan_en free, so that its network and the capture cycle are timed at the shift period.
set mode flow
if {[info exists ::env(RAST_MODE)]} {
  set mode $::env(RAST_MODE)
}

# CLOCKS
set clk_period 8.70
set reg_clk_period 20.0
set shift_period 20.0
if {$mode eq "shift"} {
  set clk_period $shift_period
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
if {$mode eq "func"} {
  # Functional mode keeps the SRAMs enabled and every flop on its functional data input.
  set_case_analysis 0 [get_ports test_mode]
  # Scan shift is off in functional mode, so the scan data inputs of every flop are idle.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Test mode holds every SRAM's MEN low during scan, so no macro is written by shift data.
  set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {rd_ready rd_rsp_valid rd_rsp_data[*]}]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers. Minimum delays are zero.
proc port_budget {outside max inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $max $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $max $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
  }
}

# In shift mode every port has half of the 20 ns period.
set core_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]
set sample_budget 3.5
set read_budget 4.7
set control_budget 3.5
set reg_budget 10.0
set shift_control_budget 10.0
if {$mode eq "shift"} {
  set sample_budget 10.0
  set read_budget 10.0
  set control_budget $shift_control_budget
}

# SAMPLE INPUT
port_budget $core_outside $sample_budget \
  [get_ports {smp_valid smp_x[*] smp_y[*] smp_intensity[*] smp_blank}] [get_ports smp_ready]

# READOUT
port_budget $core_outside $read_budget \
  [get_ports {rd_valid rd_addr[*]}] [get_ports {rd_ready rd_rsp_valid rd_rsp_data[*]}]

# RESET AND TEST CONTROL
port_budget $core_outside $control_budget [get_ports {rst_n scan_en test_mode}] {}

# The flow's own mode leaves scan_en free, and it reaches every flop across the die, those on reg_clk
# too. Sign-off holds scan_en at 0 in func and times it in shift, where it has 10 ns after the mean clk
# arrival and its endpoints on clk (the scan flops, clock gates and the tiles' scan_en pins) have the
# 20 ns shift period, with capture latency, uncertainty and setup as in any check. The flow gives
# scan_en 3.5 ns against clk, so it bounds the paths to every endpoint by 20 - (10 - 3.5) ns, which
# leaves the network the same 9.7 ns plus the capture latency less the mean arrival as shift does, and
# the repair sees every shift miss. The hold check stays at the first edge. A delay limit and not a
# multicycle path is used, since a multicycle path keeps the 8.7 ns period's uncertainty on a second
# edge and would not match shift.
set scan_en_bound [expr {$shift_period - ($shift_control_budget - $control_budget)}]
if {$mode eq "flow"} {
  set_max_delay -from [get_ports scan_en] $scan_en_bound
}

# In shift, scan_en's budget against clk (10 ns after the mean clk arrival) also reaches the reg_clk
# flops, where the 20 ns bound between the clocks below applies, which leaves out the capture tree:
# the wire from scan_en to those flops gets 20 - 10 ns less the mean clk arrival. The flow's own mode
# bounds the same paths by 20 - (10 - 3.5) ns without clock latency; the more specific limit to
# reg_clk overrides the one above for them. On one layout it reads the slack of sign-off's shift at
# these endpoints (runs/top_closure.rst).
if {$mode eq "flow"} {
  set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk] $scan_en_bound
}

# In shift, scan_en also switches the scan flops on reg_clk, so it gets the same budget against reg_clk and
# is checked for setup and hold at the flops of each clock. Its pairings of one clock's budget with the
# other clock's flops fall under the bound between the clocks below, as every crossing must.
if {$mode eq "shift"} {
  set_input_delay {*}$reg_outside -max $control_budget -add_delay [get_ports scan_en]
  set_input_delay {*}$reg_outside -min 0.0 -add_delay [get_ports scan_en]
}

# REGISTER PORT
port_budget $reg_outside $reg_budget \
  [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}] [get_ports {reg_ack reg_rdata[*]}]

# SCAN
# The last chain holds the reg_clk flops, so its ports are timed against that clock.
set scan_bits [llength [get_ports {scan_in[*]}]]
set reg_chain [expr {$scan_bits - 1}]
for {set bit 0} {$bit < $reg_chain} {incr bit} {
  port_budget $core_outside $control_budget [get_ports "scan_in\[$bit\]"] [get_ports "scan_out\[$bit\]"]
}
port_budget $reg_outside $control_budget [get_ports "scan_in\[$reg_chain\]"] [get_ports "scan_out\[$reg_chain\]"]

# REGISTER PORT CROSSING
# The request and acknowledge levels cross through two-flop synchronizers, with address and data held
# stable behind them, and each reset is synchronized into the other domain. The clocks are asynchronous,
# so each direction is bounded by one core period from launch to capture, whatever the tree latencies.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $clk_period
# Hold between asynchronous clocks has no fixed edge to check against, and the synchronizers take the
# metastable window.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
