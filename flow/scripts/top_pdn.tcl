# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal1 runs north-south and is fed at its ends on the north and south edges, TopMetal2 runs
# east-west. Straps stay at 4 um, under the 5 um above which TopMetal2 needs wider spacing.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 6.0 -pitch 75.6 -offset 20.0 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 6.0 -pitch 75.6 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# TILE GRIDS
# Each tile's supply pins are its Metal5 straps, which the TopMetal1 straps above cross.
define_pdn_grid -name tiles -macro -cells rast_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {Metal5 TopMetal1}

# SRAM GRIDS
# The SRAM supplies run north-south on Metal4. Metal5 straps cross them and are joined to TopMetal1.
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} \
  -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width 2.2 -spacing 2.0 -pitch 20.16 -offset 5.04
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
