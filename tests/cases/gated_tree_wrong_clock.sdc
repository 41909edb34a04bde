source /opt/signoff/sdc.tcl
create_clock -name clk -period 8.7 [get_ports rst_n]
