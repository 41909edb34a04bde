# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TILE GRID
# Metal1 rails, Metal4 straps across them and Metal5 straps on top, which are the tile's supply pins.
# The top lands its TopMetal1 grid on the Metal5 straps.
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile -layer Metal4 -width 1.84 -pitch 60.48 -offset 15.12 -spacing 4.0
add_pdn_stripe -grid tile -layer Metal5 -width 2.20 -pitch 30.24 -offset 7.56 -spacing 4.0 -extend_to_boundary
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
