# LAST ECO ON THE ROUTED TOP
# Runs after the repair stage and its antenna margin step (make top-eco), on the database that they
# left, which make saves as 6_2_last_in.odb, and writes 6_1_fill.odb for the flow's report and GDS
# steps. It mends two kinds of miss that those steps cannot see, changes nothing else, and stops with
# an error unless the result meets setup, hold, the electrical limits and the stage's clock bounds on
# its own extraction.
#
# CLOCK LEAVES
# The tree builder can hang sinks of one net on both sides of an SRAM row. Sign-off holds each
# register clock pin to 150 ps of slew at the typical corner. A clock net with a register clock pin
# over 150 ps at the slow corner of this stage's extraction, where slews are higher than at the
# typical one, is split: its sinks are grouped by distance (single linkage within 60 um), the group
# beside the driver stays on it, and every other group gets a clock buffer of its own at its centre.
# Run run-2262e96: clknet_3_1_0_u_merge/_08714_ (a sg13g2_buf_16 west of image bank 6) drove four
# flops in the channel between banks 6 and 7 and one flop 300 um north, on 1,837 um of wire; sign-off
# read 223.1 ps at typical, and 281.9 ps at slow on its own extraction. The next clock net read 120 ps
# at slow.
#
# ANTENNA GATES
# (a) A gate whose cumulative ratio stands over 95% of the plain limit on a metal layer gets a diode
# even where one stands beside it: the plain limit on that layer shows that no diffusion joins the
# gate there. The margin step skips gates under the limit with a diode within 20 um (run-2262e96:
# u_replay/g_walker[1].u_walker/_701_/A1 read 197.84 on Metal2 with ANTENNA_MARGIN_9 3.5 um away,
# which the router joined on Metal3; the strict deck read 200.29).
# (b) The tile's abstract gives each input its gate area but no metal (scripts/antenna_lef.py), so
# check_antennas reads the top's wiring alone. A tile input whose top-side ratio on a layer under the
# plain limit, plus the tile's own metal behind the pin up to that layer (RAST_TILE_INPUT_METAL,
# written by scripts/tile_input_metal.py), stands over 95% of the limit gets a diode beside the pin,
# outside the tile (run-2262e96: pc_piece[34] of g_tile[3] read 43.74 on Metal3 at the top, and the
# tile has 145 um of Metal3 from that pin to its input buffer, ratio 169.67; the strict deck read
# 204.66).
#
# The stage runs in three sessions, RAST_LAST_STEP = select, mend and judge: extraction rewrites the
# router's patches so that the router cannot read the wires back (DRT-1010 on SRAM pins and ports off
# the grid, seen when the mend followed the extraction in one session), so the session that routes
# reads no parasitics. 'select' extracts the received database, judges it and writes what to mend
# (6_last_selection.tcl); 'mend' makes the changes on a fresh load and writes 6_1_fill.odb; 'judge'
# extracts that and judges it against the received database.
set step $::env(RAST_LAST_STEP)
if {$step ni {select mend judge}} {
  error "RAST_LAST_STEP is '$step', not select, mend or judge"
}
set selection $::env(RESULTS_DIR)/6_last_selection.tcl
source $::env(SCRIPTS_DIR)/load.tcl
if {$step eq "judge"} {
  load_design 6_1_fill.odb 6_1_fill.sdc
} else {
  load_design 6_2_last_in.odb 6_2_last_in.sdc
}
set ::clock_tree_built 1
source $::env(RAST_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
source $::env(RAST_FLOW)/scripts/antenna_margin.tcl
source $::env(RAST_FLOW)/scripts/eco_close.tcl

set ::last_clock_slew 0.150
set ::last_link_um 60
set ::last_clock_buffer sg13g2_buf_8
set ::last_fraction 0.95
set ::last_limit 200

# PARASITICS
# One extraction with the kit's rules, read at the slow corner with 1.12 times its capacitance and at
# the fast one with 0.88 times, the scales that sign-off's extraction writes into its SPEF headers, as
# in the repair stage.
define_process_corner -ext_model_index 0 X
set spef $::env(RESULTS_DIR)/6_last.spef
proc extract_both {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed "0,/^\\*C_UNIT .*/s//*C_UNIT $scale PF/" $spef > $spef.$corner
    if {[exec grep -m1 {^\*C_UNIT} $spef.$corner] ne "*C_UNIT $scale PF"} {
      error "no capacitance unit rewritten in $spef.$corner"
    }
    read_spef -corner $corner $spef.$corner
  }
}

# Clock nets with a register clock pin over the slew bound, the worst pin's slew first. With
# 'cells_only', the clock pins of SRAMs and tiles are left out: a buffer in front of one would move its
# clock against the balanced tree.
proc slow_clock_nets {bound {cells_only 0}} {
  set worst [dict create]
  set pins [all_registers -clock_pins]
  if {[llength $pins] == 0} {
    error "no register clock pin found"
  }
  foreach pin $pins {
    if {$cells_only && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} {
      error "no slew at [get_full_name $pin]"
    }
    if {$slew > $bound} {
      # The database's own name, whose hierarchy separators are escaped where STA's are not
      set net [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
      if {![dict exists $worst $net] || [dict get $worst $net] < $slew} {
        dict set worst $net $slew
      }
    }
  }
  set nets {}
  foreach {net slew} $worst {
    lappend nets [list $net $slew]
  }
  return [lsort -real -decreasing -index 1 $nets]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Splits a clock net as described above. Returns the buffers that it made.
proc split_clock_net {block net} {
  set link [ord::microns_to_dbu $::last_link_um]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] == 0} {
    error "clock net [$net getName] has no driver or no sink in the block"
  }
  # Single-linkage groups of the sinks
  set groups [lmap sink $sinks {list $sink}]
  set merged 1
  while {$merged} {
    set merged 0
    for {set i 0} {$i < [llength $groups] && !$merged} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $groups] && !$merged} {incr j} {
        foreach a [lindex $groups $i] {
          foreach b [lindex $groups $j] {
            if {[distance [pin_centre $a] [pin_centre $b]] <= $link} {
              set merged 1
            }
          }
        }
        if {$merged} {
          set joined [concat [lindex $groups $i] [lindex $groups $j]]
          set groups [lreplace [lreplace $groups $j $j] $i $i $joined]
        }
      }
    }
  }
  set master [[ord::get_db] findMaster $::last_clock_buffer]
  if {$master eq "NULL"} {
    error "no $::last_clock_buffer in the libraries"
  }
  set origin [pin_centre $driver]
  set buffers {}
  foreach group $groups {
    set near 0
    foreach sink $group {
      if {[distance [pin_centre $sink] $origin] <= $link} {
        set near 1
      }
    }
    if {$near} {
      continue
    }
    set x 0
    set y 0
    foreach sink $group {
      lassign [pin_centre $sink] sx sy
      set x [expr {$x + $sx}]
      set y [expr {$y + $sy}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set index 0
    while {[$block findInst "clock_split_$index"] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master "clock_split_$index"]
    set branch [odb::dbNet_create $block "clock_split_net_$index"]
    $branch setSigType CLOCK
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach sink $group {
      $sink disconnect
      $sink connect $branch
    }
    puts "Last ECO: [$buffer getName] ($::last_clock_buffer) at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) takes [llength $group] sinks of [$net getName]: [join [lmap sink $group {[$sink getInst] getName}] {, }]"
    lappend buffers $buffer
  }
  return $buffers
}

# The tile's own metal behind each input, as ratios up to each metal layer.
proc read_tile_input_metal {path} {
  set table [dict create]
  set channel [open $path]
  set layers {}
  while {[gets $channel line] >= 0} {
    if {[string match "# pin*" $line]} {
      set layers [lrange [split $line \t] 2 end]
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != [expr {2 + [llength $layers]}] || [llength $layers] == 0} {
      close $channel
      error "unreadable line in $path: $line"
    }
    foreach layer $layers ratio [lrange $fields 2 end] {
      dict set table [lindex $fields 0] $layer $ratio
    }
  }
  close $channel
  if {[dict size $table] == 0} {
    error "no tile input in $path"
  }
  return $table
}

# For each pin of a net, the highest cumulative ratio in check_antennas on a metal layer that still
# carries the plain limit, with that layer: {pin {ratio layer}}.
proc plain_limit_ratios {net} {
  utl::redirectStringBegin
  check_antennas -net [$net getName] -verbose
  set text [utl::redirectStringEnd]
  if {![string match "*Net: *" $text]} {
    error "check_antennas gave no report for net [$net getName]"
  }
  set result [dict create]
  set pin ""
  set layer ""
  set ratio 0.0
  foreach line [split $text \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
    } elseif {[regexp {^\s*Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} {
    } elseif {[regexp {^\s*Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required]} {
      if {[string match *Metal* $layer] && abs($required - $::last_limit) < 0.001 && $pin ne ""} {
        if {![dict exists $result $pin] || [lindex [dict get $result $pin] 0] < $ratio} {
          dict set result $pin [list $ratio $layer]
        }
      }
    }
  }
  return $result
}

# Tile inputs whose top-side ratio plus the tile's metal stands over the fraction of the limit, as
# {iterm x y}, the place for a diode just outside the tile beside the pin.
proc tile_inputs_near_limit {block table} {
  set found {}
  set read 0
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getMaster] eq "NULL"} {
      continue
    }
    if {[[$inst getMaster] getName] ne "rast_tile"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![dict exists $table $name] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        continue
      }
      incr read
      set ratios [plain_limit_ratios $net]
      set key "[$inst getName]/$name"
      if {![dict exists $ratios $key]} {
        continue
      }
      lassign [dict get $ratios $key] ratio layer
      if {![dict exists $table $name $layer]} {
        error "no tile metal for $name on $layer"
      }
      set inner [dict get $table $name $layer]
      set share [expr {($ratio + $inner) / $::last_limit}]
      if {$share > $::last_fraction} {
        set box [$iterm getBBox]
        set tile [$inst getBBox]
        # Beside the pin, outside the tile edge that it lies on
        if {[$box xMin] <= [$tile xMin] + 10} {
          set x [expr {[$tile xMin] - [$diode getWidth] - [ord::microns_to_dbu 1]}]
        } else {
          set x [expr {[$tile xMax] + [ord::microns_to_dbu 1]}]
        }
        lappend found [list $iterm $x [$box yMin]]
        puts [format "Last ECO: tile input %s on %s: %.2f at the top and %.2f in the tile on %s, %.0f%% of the limit" \
          $key [$net getName] $ratio $inner $layer [expr {$share * 100}]]
      }
    }
  }
  puts "Last ECO: $read tile inputs read, [llength $found] over [format %.0f [expr {$::last_fraction * 100}]]% of the limit with the tile's metal"
  return $found
}

# Standard-cell gates over the fraction of the plain limit, whatever diode stands beside them, as
# {iterm x y} beside the gate's cell.
proc gates_over_fraction {block} {
  set found {}
  foreach gate [gates_near_antenna_limit $block $::last_limit $::last_fraction 0 40] {
    set iterm [lindex $gate 0]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend found [list $iterm [$box xMax] [$box yMin]]
    puts [format "Last ECO: gate %s/%s at %.1f%% of the plain limit" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [expr {[lindex $gate 1] * 100}]]
  }
  return $found
}

# A diode on the net of each {iterm x y}, placed at x y. Returns the nets.
proc add_diodes {block places} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "no sg13g2_antennanp in the libraries"
  }
  set nets {}
  foreach place $places {
    lassign $place iterm x y
    set net [$iterm getNet]
    set index 0
    while {[$block findInst "ANTENNA_LAST_$index"] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master "ANTENNA_LAST_$index"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
    puts "Last ECO: [$diode getName] on [$net getName] beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $nets
}

# Legalises the cells that are PLACED and not in 'held', with every cell of 'held' locked.
proc legalise_new {held} {
  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc placed_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend cells $inst
    }
  }
  return $cells
}

proc judge_last {label} {
  puts "Last ECO $label:"
  report_worst_slack -min -digits 3
  report_worst_slack -max -digits 3
  with_output_to_variable fanout_report {
    report_check_types -max_fanout -violators
  }
  set fanout [regexp -all {\(VIOLATED\)} $fanout_report]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + $fanout}]
  if {$electrical > 0} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set slow_nets [slow_clock_nets $::last_clock_slew]
  lassign [clock_spread] mean spread latest count
  puts [format "Last ECO %s: %d slew, capacitance and fanout misses; %d clock nets over %.0f ps at a register clock pin; clock arrival of %d registers, mean %.3f ns, latest %s at +%.3f ns" \
    $label $electrical [llength $slow_nets] [expr {$::last_clock_slew * 1000}] $count $mean $latest $spread]
  set ::last_electrical $electrical
  return [expr {[worst_slack -min] >= 0.0 && [worst_slack -max] >= 0.0 &&
                [llength $slow_nets] == 0 && $spread <= 0.5}]
}

# SELECT
proc select_last {block spef selection} {
  extract_both $spef
  judge_last before
  set clock_nets [slow_clock_nets $::last_clock_slew 1]
  foreach entry $clock_nets {
    puts [format "Last ECO: clock net %s, %.1f ps at the slow corner" [lindex $entry 0] [expr {[lindex $entry 1] * 1000}]]
  }
  set table [read_tile_input_metal $::env(RAST_TILE_INPUT_METAL)]
  set places {}
  foreach place [concat [gates_over_fraction $block] [tile_inputs_near_limit $block $table]] {
    lassign $place iterm x y
    lappend places [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $x $y]
  }
  set channel [open $selection.part w]
  puts $channel [list set ::selected_clock_nets [lmap entry $clock_nets {lindex $entry 0}]]
  puts $channel [list set ::selected_places $places]
  puts $channel [list set ::electrical_before $::last_electrical]
  close $channel
  file rename -force $selection.part $selection
  puts "Last ECO: [llength $clock_nets] clock nets and [llength $places] antenna gates selected"
}

# JUDGE
proc judge_mend {spef} {
  extract_both $spef
  # The electrical limits are read here at 1.12 times the extraction's capacitance, as in the repair
  # stage; the database that this stage receives may already miss some there (run-2262e96: two
  # fanout misses counted with diodes, where sign-off, which leaves diodes out, read none), so the
  # stage may add none.
  if {![judge_last after] || $::last_electrical > $::electrical_before} {
    error "the last ECO's result misses setup, hold or a clock bound, or adds electrical misses ($::electrical_before before, $::last_electrical after)"
  }
  puts "Last ECO: met after the mend"
}

# MEND
proc mend_last {block} {
  set clock_nets $::selected_clock_nets
  set places {}
  foreach place $::selected_places {
    lassign $place inst_name mterm_name x y
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $mterm_name] eq "NULL"} {
      error "selected pin $inst_name/$mterm_name not found"
    }
    lappend places [list [$inst findITerm $mterm_name] $x $y]
  }
  if {[llength $clock_nets] == 0 && [llength $places] == 0} {
    puts "Last ECO: nothing to mend, the database stands"
    file copy -force $::env(RESULTS_DIR)/6_2_last_in.odb $::env(RESULTS_DIR)/6_1_fill.odb
    file copy -force $::env(RESULTS_DIR)/6_2_last_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    return
  }
  set table [read_tile_input_metal $::env(RAST_TILE_INPUT_METAL)]

  # The repair stage's routing settings
  source $::env(RAST_FLOW)/scripts/route_layers.tcl
  set_global_routing_layer_adjustment Metal2 0.45
  set_global_routing_layer_adjustment Metal3 0.25
  set_routing_layers -clock Metal4-Metal5
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_last_drc.rpt -droute_end_iter 64 -verbose 1]

  remove_fillers
  set round 0
  while {1} {
    incr round
    set held [placed_cells $block]
    global_route -start_incremental
    set touched {}
    # Names as the database gives them, with escaped separators: read whole, never parsed as lists.
    foreach name $clock_nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "clock net $name not found"
      }
      if {[llength [split_clock_net $block $net]] > 0} {
        lappend touched $net
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[string match clock_split_* [$inst getName]]} {
            lappend touched [[$inst findITerm X] getNet]
          }
        }
      }
    }
    set clock_nets {}
    foreach net [add_diodes $block $places] {
      if {[lsearch -exact $touched $net] < 0} {
        lappend touched $net
      }
    }
    legalise_new $held
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_last_$round.rpt
    foreach net $touched {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "Last ECO round $round: [llength $touched] nets routed again"
    detailed_route {*}$route_args
    set places [concat [gates_over_fraction $block] [tile_inputs_near_limit $block $table]]
    if {[llength $places] == 0 || $round >= 3} {
      break
    }
  }
  set left [check_antennas -report_file $::env(REPORTS_DIR)/6_last_antennas.log]
  puts "Last ECO: $round rounds, [llength $places] gates still near the limit, $left nets over an antenna limit"
  # Gates left near the limit stand: the strict antenna deck judges the final layout.
  if {$left > 0} {
    error "the last ECO left $left nets over an antenna limit"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  # Written before extraction, which drops the router's patches (flow/scripts/top_eco.tcl).
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/6_2_last_in.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}

# The step's own procedure; hook scripts here are not sourced inside a procedure, so none returns early.
if {$step eq "select"} {
  select_last $block $spef $selection
} else {
  if {![file exists $selection]} {
    error "no selection $selection: run the step 'select' first"
  }
  source $selection
  if {$step eq "judge"} {
    judge_mend $spef
  } else {
    mend_last $block
  }
}
