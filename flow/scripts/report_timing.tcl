# Timing of one stage's database at one corner and mode, with placement parasitics before routing.
# RAST_REPORT_DB, RAST_REPORT_CORNER (slow or fast), RAST_MODE and RAST_SDC select what is read.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(RAST_REPORT_CORNER)
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
foreach lib [glob -nocomplain $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*P_512x*_c2_bm_bist_$sram_suffix.lib] {
  read_liberty $lib
}
foreach lib [glob -nocomplain $::env(RAST_REPORT_VIEWS)/rast_tile_$corner.lib] {
  read_liberty $lib
}
read_db $::env(RAST_REPORT_DB)
source $platform/setRC.tcl
if {[regexp {^[456]_} [file tail $::env(RAST_REPORT_DB)]]} {
  set ::clock_tree_built 1
}
source $::env(RAST_SDC)
estimate_parasitics -placement

puts "MODE $::env(RAST_MODE) CORNER $corner DATABASE [file tail $::env(RAST_REPORT_DB)]"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -violators -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 2 -digits 3

# REGISTER TO REGISTER
# The port paths above count the outside budget. The logic's own worst paths are reported apart.
set internal [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -path_delay max -group_path_count 1]
puts "worst internal slack [format %.3f [tcl::mathfunc::min {*}[lmap path $internal {get_property $path slack}]]]"
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max \
  -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
