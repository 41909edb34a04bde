# One corner's Liberty view of the tile, and its abstract LEF with the slow corner, from the database
# in RAST_VIEW_DB. The SDC is read without port drivers (RAST_VIEWS), which write_timing_model would
# otherwise count into every arc. A routed tile is timed on sign-off's parasitics of the corner
# (RAST_VIEW_SPEF); a placed one, for trial placements of the top, on placement estimates.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(RAST_VIEW_CORNER)
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
source $::env(RAST_SCRIPTS)/clock_tree_arcs.tcl

read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
read_db $::env(RAST_VIEW_DB)
source $platform/setRC.tcl

set database [file tail $::env(RAST_VIEW_DB)]
set routed [expr {[info exists ::env(RAST_VIEW_SPEF)] && $::env(RAST_VIEW_SPEF) ne ""}]
if {$routed || [regexp {^[456]_} $database]} {
  set ::clock_tree_built 1
}
source $::env(RAST_SDC)
if {$routed} {
  set spef $::env(RAST_VIEW_SPEF)
  if {[file tail $spef] ne "$suffix.spef"} {
    error "$spef is not sign-off's extraction at the $corner corner"
  }
  # The database is sign-off's own export of the routed tile, whose names the SPEF gives. They hold
  # slashes, so the SPEF is read with its own divider, and every name must be found.
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  sta::redirect_string_begin
  read_spef $spef
  set log [sta::redirect_string_end]
  sta::set_path_divider /
  set missing [regexp -all -line {^(?:Warning|\[WARNING STA-[0-9]+\]).* not found} $log]
  if {$missing} {
    error "$missing names of $spef are not in $::env(RAST_VIEW_DB)"
  }
  set parasitics "sign-off's extraction [file tail $spef]"
} elseif {[regexp {^[56]_|^final} $database]} {
  error "a routed tile's views need sign-off's parasitics in RAST_VIEW_SPEF"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# write_timing_model counts source latency into the model, and the top has its own.
set_clock_latency -source 0 [all_clocks]
set view $::env(RAST_VIEW_OUT)/rast_tile_$corner.lib
write_timing_model -library_name rast_tile_$corner $view.tool

# CLOCK-TREE ARCS
# write_timing_model gives min_clock_tree_path and max_clock_tree_path on clk as the earliest and
# latest register arrival with the SDC's on-chip variation derate divided back out (a trial of this
# script found its figures equal to the timed arrivals over 0.95 and 1.05). The arcs here are the timed
# arrivals, measured on this session's database, parasitics and SDC, and written in; the view's
# comment on clk gives the tool's figures beside them.
set measured [::rast_arcs::measure clk {}]
set tool_values {}
foreach bound {min max} {
  foreach transition {rise fall} {
    lappend tool_values [format %.3f [::rast_arcs::lib_arc $view.tool clk ${bound}_clock_tree_path $transition]]
  }
}
set note [format "Clock-tree arcs of clk: the earliest and latest arrival at the tile's registers after clk at the %s corner, on %s, with the SDC's on-chip variation derate and no port driver, written in by the views stage (scripts/clock_tree_arcs.tcl) in place of write_timing_model's %s / %s and %s / %s ns, which leave the derate out." \
  $corner $parasitics {*}$tool_values]
set text [::rast_arcs::rewrite [::rast_arcs::read_file $view.tool] clk $measured $note]
set channel [open $view w]
puts -nonewline $channel $text
close $channel
file delete $view.tool
puts "CLOCK ARCS [::rast_arcs::summary clk $measured]"
puts "CLOCK ARCS write_timing_model gave $tool_values ns (min rise, min fall, max rise, max fall)"
if {[::rast_arcs::compare $view clk $measured 0.0005]} {
  error "the clock-tree arcs written into $view do not read back"
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RAST_VIEW_OUT)/rast_tile.abstract.lef
}
