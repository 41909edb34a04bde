proc fail {message} {
  puts stderr "HANDOFF FAILED: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# The layout and parasitics that sign-off timed, with the libraries of one corner. The SPEF names
# flat instances that hold slashes, so it is read with its own divider.
proc load_corner {run corner} {
  set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  set srams [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
  foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$srams.lib
  }
  read_liberty [setting RAST_HANDOFF_TILE_LIB]
  read_db $run/layout/final.odb
  set spef $run/parasitics/$cells.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  sta::redirect_string_begin
  read_spef $spef
  set log [sta::redirect_string_end]
  sta::set_path_divider /
  set missing [regexp -all -line {^(?:Warning|\[WARNING STA-[0-9]+\]).* not found} $log]
  if {$missing} {
    fail "$missing names of $spef are not in $run/layout/final.odb"
  }
}

set step [setting RAST_HANDOFF_STEP]
set out [setting RAST_HANDOFF_OUT]

switch $step {
  lef {
    # ABSTRACT
    read_db [setting RAST_HANDOFF_DB]
    set block [ord::get_db_block]
    write_abstract_lef -bloat_occupied_layers $out.abstract

    # KEEP-OUT
    # The abstract covers the whole block on every layer. The process monitor's corner carries no
    # Metal1 to Metal5 of the block, so those layers leave it open for the chip's own cells and wires.
    set die [$block getDieArea]
    set corner {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] != [$die xMin] || [$box yMin] != [$die yMin]} continue
      dict set corner [[$box getTechLayer] getName] [list [$box xMax] [$box yMax]]
    }
    set open_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
    foreach layer $open_layers {
      if {![dict exists $corner $layer] || [dict get $corner $layer] ne [dict get $corner Metal1]} {
        fail "the layout has no keep-out obstruction on $layer at its south-west corner"
      }
    }
    set units [$block getDbUnitsPerMicron]
    lassign [dict get $corner Metal1] keepout_x keepout_y
    set width [expr {[$die dx] / double($units)}]
    set height [expr {[$die dy] / double($units)}]
    set keepout_x [expr {$keepout_x / double($units)}]
    set keepout_y [expr {$keepout_y / double($units)}]
    set whole [format "RECT  0 0 %g %g ;" $width $height]
    set input [open $out.abstract]
    set output [open $out.tmp w]
    set layer ""
    set carved 0
    while {[gets $input line] >= 0} {
      regexp {^\s+LAYER (\S+) ;} $line -> layer
      if {$layer in $open_layers && [string trim $line] eq $whole} {
        puts $output [format "     RECT  %g 0 %g %g ;" $keepout_x $width $height]
        puts $output [format "     RECT  0 %g %g %g ;" $keepout_y $keepout_x $height]
        incr carved
        continue
      }
      puts $output $line
    }
    close $input
    close $output
    file delete $out.abstract
    if {$carved != [llength $open_layers]} {
      fail "the abstract's obstructions on Metal1 to Metal5 are not one rectangle each ($carved carved)"
    }
    file rename -force $out.tmp $out
    puts "KEEP-OUT 0 0 $keepout_x $keepout_y left open on $open_layers"
  }

  sdc {
    # CONSTRAINTS AS SIGNED OFF
    # One mode and corner, from the committed SDC on the timed layout, written out flat.
    set run [setting RAST_HANDOFF_RUN]
    set corner [setting RAST_HANDOFF_CORNER]
    set mode [setting RAST_MODE]
    load_corner $run $corner
    set ::clock_tree_built 1
    source [setting RAST_SDC]
    write_sdc $out.tmp
    set clocks [open [setting RAST_HANDOFF_CLOCKS] w]
    foreach clock {clk reg_clk} {
      puts $clocks [join [list $mode $corner $clock [format %.3f [mean_clock_arrival $clock]]] \t]
    }
    close $clocks
    file rename -force $out.tmp $out
  }

  liberty {
    # TIMING VIEW
    # write_timing_model counts a port's driving cell into every arc, so the view is written from the
    # signed-off SDC without set_driving_cell.
    set run [setting RAST_HANDOFF_RUN]
    set corner [setting RAST_HANDOFF_CORNER]
    set mode [setting RAST_MODE]
    set sdc [setting RAST_HANDOFF_SDC]
    set input [open $sdc]
    set view_sdc [setting RAST_HANDOFF_WORK]/[file rootname [file tail $out]]_view.sdc
    set output [open $view_sdc w]
    set dropped 0
    while {[gets $input line] >= 0} {
      if {[string match "set_driving_cell *" $line]} {
        if {[string index $line end] eq "\\"} {
          fail "set_driving_cell continues past its line in $sdc"
        }
        incr dropped
        continue
      }
      puts $output $line
    }
    close $input
    close $output
    if {!$dropped} {
      fail "$sdc sets no driving cell, so it is not the signed-off SDC"
    }
    load_corner $run $corner
    read_sdc $view_sdc
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name rast_top_${mode}_$corner $out.tool

    # CLOCK-TREE ARCS
    # write_timing_model's min_clock_tree_path and max_clock_tree_path arcs leave out the tiles'
    # registers behind their clock pins and the derate (the view's comment on each clock pin gives the
    # tool's figures). The arcs here are the earliest and latest arrivals at the top's registers and
    # SRAM clock pins and, through each tile's own arcs, at the tiles' registers, measured in this
    # session and written in.
    source [file join [file dirname [file normalize [info script]]] .. clock_tree_arcs.tcl]
    set tile_lib [setting RAST_HANDOFF_TILE_LIB]
    set text [::rast_arcs::read_file $out.tool]
    set all_measured {}
    foreach port {clk reg_clk} {
      set measured [::rast_arcs::measure $port [dict create rast_tile $tile_lib]]
      dict set all_measured $port $measured
      set tool_values {}
      foreach bound {min max} {
        foreach transition {rise fall} {
          lappend tool_values [format %.3f [::rast_arcs::lib_arc $out.tool $port ${bound}_clock_tree_path $transition]]
        }
      }
      set note [format "Clock-tree arcs of %s: the earliest and latest arrival at the top's sequential sinks after %s in %s mode at the %s corner, on sign-off's extraction, with the SDC's on-chip variation derate and no port driver, the tiles' registers counted through the tile view's own arcs; written in by the hand-off (scripts/clock_tree_arcs.tcl) in place of write_timing_model's %s / %s and %s / %s ns." \
        $port $port $mode $corner {*}$tool_values]
      set text [::rast_arcs::rewrite $text $port $measured $note]
      puts "CLOCK ARCS [::rast_arcs::summary $port $measured]"
      puts "CLOCK ARCS $port: write_timing_model gave $tool_values ns (min rise, min fall, max rise, max fall)"
    }
    set channel [open $out.tmp w]
    puts -nonewline $channel $text
    close $channel
    file delete $out.tool
    foreach port {clk reg_clk} {
      if {[::rast_arcs::compare $out.tmp $port [dict get $all_measured $port] 0.0005]} {
        fail "the clock-tree arcs of $port written into $out.tmp do not read back"
      }
    }
    file delete $view_sdc
    file rename -force $out.tmp $out
    puts "LIBERTY $out from $sdc without its $dropped set_driving_cell lines"
  }

  default {
    fail "RAST_HANDOFF_STEP is $step, not lef, sdc or liberty"
  }
}
