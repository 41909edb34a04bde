# Read-back of the clock-tree arcs of one timing view of either level. The arrivals at the level's
# sequential sinks are measured again on the layout and parasitics that sign-off timed, at the view's
# corner, with its constraints and no port driver, and each min_clock_tree_path and
# max_clock_tree_path arc of the view's clock pins must lie within RAST_CHECK_TOLERANCE ns of them
# (default 0.010).
#
# Environment: RAST_CHECK_LEVEL (tile or top), RAST_CHECK_RUN (the level's sign-off run, with
# layout/final.odb and parasitics/CORNER.spef), RAST_CHECK_CORNER (slow, typ or fast), RAST_CHECK_LIB
# (the view), RAST_CHECK_SDC (the tile's committed SDC, or the top's hand-off SDC of the view's mode
# and corner) and, at the top, RAST_CHECK_TILE_LIB (the tile's view of that corner).

proc fail {message} {
  puts "CLOCK ARC CHECK FAILED: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

if {[catch {
  source [file join [file dirname [file normalize [info script]]] .. clock_tree_arcs.tcl]
  set level [setting RAST_CHECK_LEVEL]
  set run [setting RAST_CHECK_RUN]
  set corner [setting RAST_CHECK_CORNER]
  set view [setting RAST_CHECK_LIB]
  set sdc [setting RAST_CHECK_SDC]
  set tolerance 0.010
  if {[info exists ::env(RAST_CHECK_TOLERANCE)]} {
    set tolerance $::env(RAST_CHECK_TOLERANCE)
  }
  set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set srams [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
  switch $level {
    tile {
      set ports {clk}
      set blocks {}
    }
    top {
      set ports {clk reg_clk}
      foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
        read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$srams.lib
      }
      set tile_lib [setting RAST_CHECK_TILE_LIB]
      read_liberty $tile_lib
      set blocks [dict create rast_tile $tile_lib]
    }
    default {
      fail "RAST_CHECK_LEVEL is $level, not tile or top"
    }
  }
  read_db $run/layout/final.odb
  set spef $run/parasitics/$cells.spef
  if {![file exists $spef]} {
    fail "$run has no $cells.spef"
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  sta::redirect_string_begin
  read_spef $spef
  set log [sta::redirect_string_end]
  sta::set_path_divider /
  set missing [regexp -all -line {^(?:Warning|\[WARNING STA-[0-9]+\]).* not found} $log]
  if {$missing} {
    fail "$missing names of $spef are not in $run/layout/final.odb"
  }

  set ::clock_tree_built 1
  if {$level eq "tile"} {
    # The committed SDC, without its port drivers, as the views stage read it.
    set ::env(RAST_VIEWS) 1
    source $sdc
  } else {
    # The hand-off SDC of the view's mode and corner, without its set_driving_cell lines.
    set input [open $sdc]
    set text [read $input]
    close $input
    set kept {}
    set dropped 0
    foreach line [split $text \n] {
      if {[string match "set_driving_cell *" $line]} {
        incr dropped
        continue
      }
      lappend kept $line
    }
    if {!$dropped} {
      fail "$sdc sets no driving cell, so it is not the hand-off SDC"
    }
    set copy [file join [setting RAST_CHECK_WORK] [file rootname [file tail $view]]_arcs.sdc]
    set output [open $copy w]
    puts $output [join $kept \n]
    close $output
    read_sdc $copy
  }
  set_clock_latency -source 0 [all_clocks]

  set errors 0
  foreach port $ports {
    set measured [::rast_arcs::measure $port $blocks]
    puts "SINKS [::rast_arcs::summary $port $measured]"
    incr errors [::rast_arcs::compare $view $port $measured $tolerance]
  }
} message]} {
  fail $message
}
if {$errors} {
  fail "$errors arcs of $view differ from their measurement by more than $tolerance ns"
}
puts "CLOCK ARC CHECK PASSED: [llength $ports] clock pins of $view, every arc within $tolerance ns of its measurement"
