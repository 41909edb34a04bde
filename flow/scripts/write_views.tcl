# One corner's Liberty view of the tile, and its abstract LEF with the slow corner, from the database
# in RAST_VIEW_DB. The SDC is read without port drivers (RAST_VIEWS), which write_timing_model would
# otherwise count into every arc.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(RAST_VIEW_CORNER)
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
read_db $::env(RAST_VIEW_DB)
source $platform/setRC.tcl

set database [file tail $::env(RAST_VIEW_DB)]
if {[regexp {^[456]_} $database]} {
  set ::clock_tree_built 1
}
source $::env(RAST_SDC)
set spef [file rootname $::env(RAST_VIEW_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# write_timing_model counts source latency into the model, and the top has its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rast_tile_$corner $::env(RAST_VIEW_OUT)/rast_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RAST_VIEW_OUT)/rast_tile.lef
}
