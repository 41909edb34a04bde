# CLOCK ARRIVAL SPREAD AND ELECTRICAL MARGINS ON THE ROUTED TOP
# Procedures of the repair stage (flow/scripts/top_eco.tcl), run on extracted parasitics.
#
# Sign-off holds every register on a port path to the mean clock arrival plus 3% of the period, and
# in the shift mode, where scan_en is free, every register is on a port path: 0.6 ns at 20 ns. The
# stage measures that spread (clock_spread) and judges a round by it; it no longer moves clock leaves.
# A first round that moved the leaves of late registers up their chains of buffers (lift_late_leaves,
# runs top-cl6 to top-cl11) loaded the nets that it moved them to: in clean-2178064 seven leaves on one
# sg13g2_buf_8 (0.34 pF) put 30 registers 0.71 ns after the mean at sign-off, where the routed top had
# had its latest at +0.71 ns before the round. The spread is now met where the tree is built
# (flow/scripts/top_pre_cts.tcl, clock regions between SRAM rows).

# Sign-off's electrical check reads the extraction; the resizer, after routing, judges new nets by
# wire loads, and the stage's reroute moves loads, so run top-cl6 ended with 27 pins over a slew or
# capacitance limit, each a small or weak driver on a long net (sg13g2_buf_1, sdfrbpq_1, xnor2_1).
# size_electrical reads the slow corner's extraction with a further capacitance margin and gives
# each driver over a limit there the next drive strength of its cell, or a buffer where its cell has
# no stronger twin.

# Clock pins of the standard-cell registers of clock clk.
proc clk_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {![$master isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# Mean arrival and the latest register's distance from it, at the latest corner loaded.
proc clock_spread {} {
  set sum 0.0
  set pins [clk_register_pins]
  if {[llength $pins] == 0} {
    error "no register of clock clk found"
  }
  set latest ""
  set latest_arrival -1e9
  foreach pin $pins {
    set arrival [pin_arrival $pin]
    set sum [expr {$sum + $arrival}]
    if {$arrival > $latest_arrival} {
      set latest_arrival $arrival
      set latest [get_full_name $pin]
    }
  }
  set mean [expr {$sum / [llength $pins]}]
  return [list $mean [expr {$latest_arrival - $mean}] $latest [llength $pins]]
}

proc driver_pin {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

# The next stronger twin of a cell (sg13g2_NAME_N with a larger N, not barred), or "".
proc stronger_twin {master_name} {
  if {![regexp {^(sg13g2_.+)_([0-9]+)$} $master_name -> base drive]} {
    return ""
  }
  set best ""
  set best_drive 1000
  foreach lib_cell [get_lib_cells -quiet ${base}_*] {
    set name [get_name $lib_cell]
    if {![regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" $name -> other]} continue
    if {$other <= $drive || $other >= $best_drive} continue
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} { set barred 1 }
    }
    if {$barred} continue
    set best $name
    set best_drive $other
  }
  return $best
}

# An sg13g2_buf_4 at the driver that takes over all loads of its net. Written in odb, since
# insert_buffer stopped with signal 11 in odb::dbBlock::makeNewInstName on this database.
proc buffer_after_driver {db_net db_driver} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set index 0
  while {[$block findInst eco_buf_$index] ne "NULL" || [$block findNet eco_net_$index] ne "NULL"} {
    incr index
  }
  if {[llength [$db_net getBTerms]] > 0} {
    error "net [$db_net getName] drives a port; no buffer put after its driver"
  }
  set buffer [odb::dbInst_create $block $master eco_buf_$index]
  set new_net [odb::dbNet_create $block eco_net_$index]
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $db_net
  [$buffer findITerm X] connect $new_net
  lassign [$db_driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Drivers over a slew or capacitance limit, read from report_check_types.
proc electrical_drivers {} {
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -violators
  }
  set drivers {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "violating pin $name not found"
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [driver_pin [get_nets -of_objects $pin]]
      if {$pin eq ""} continue
    }
    set driver [get_full_name $pin]
    if {[lsearch -exact $drivers $driver] < 0} {
      lappend drivers $driver
    }
  }
  return $drivers
}

# Reads the slow corner's SPEF again with its capacitance scaled by 'margin', gives each driver over
# a limit there a stronger twin or a buffer, and reads the plain slow SPEF back.
proc size_electrical {spef slow_scale margin} {
  set scale [format %.4f [expr {$slow_scale * $margin}]]
  exec sed "0,/^\\*C_UNIT .*/s//*C_UNIT $scale PF/" $spef > $spef.margin
  if {[exec grep -m1 {^\*C_UNIT} $spef.margin] ne "*C_UNIT $scale PF"} {
    error "no capacitance unit rewritten in $spef.margin"
  }
  read_spef -corner slow $spef.margin
  set changed 0
  set settled {}
  set buffered {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set drivers {}
    foreach driver [electrical_drivers] {
      if {[lsearch -exact $settled $driver] < 0} {
        lappend drivers $driver
      }
    }
    puts "Electrical margin, pass $pass: [llength $drivers] drivers over a limit with [format %.2f $margin] times the capacitance"
    if {[llength $drivers] == 0} break
    foreach driver $drivers {
      set inst [[get_pins $driver] instance]
      set db_inst [sta::sta_to_db_inst $inst]
      set master [[$db_inst getMaster] getName]
      if {[$db_inst isFixed] || [[$db_inst getMaster] isBlock]} {
        puts "Electrical margin: $driver ($master) is fixed, left as it is"
        lappend settled $driver
        continue
      }
      set twin [stronger_twin $master]
      if {$twin ne ""} {
        replace_cell $inst $twin
        puts "Electrical margin: [get_full_name $inst] $master -> $twin"
        incr changed
      } else {
        lappend settled $driver
        lappend buffered $driver
      }
    }
  }
  # Buffers change the nets, so they go in once the plain extraction is read again.
  read_spef -corner slow $spef.slow
  foreach driver $buffered {
    set pin [get_pins $driver]
    set db_inst [sta::sta_to_db_inst [$pin instance]]
    buffer_after_driver [sta::sta_to_db_net [get_nets -of_objects $pin]] $db_inst
    puts "Electrical margin: sg13g2_buf_4 after $driver ([[$db_inst getMaster] getName], no stronger twin)"
    incr changed
  }
  return $changed
}

# Weak drivers on failing setup paths. The timing repair of the stage sizes cells and swaps pins only,
# so a gate without a stronger twin that drives a long net stays as it is: in the clean run at
# c0fb34c the worst setup paths (-0.58 ns, walker credits) held an sg13g2_o21ai_1 and an
# sg13g2_nand4_1, each driving about 0.07 pF with slews of 1.1 and 1.27 ns (0.9 and 1.06 ns of
# delay). Every driver on a path that misses setup, whose output slew exceeds 'slew' ns and whose cell
# has no stronger twin, gets an sg13g2_buf_4 beside it that takes over its loads. Returns the count.
proc buffer_weak_drivers {slew {paths 2000}} {
  set done {}
  foreach path [find_timing_paths -path_delay max -group_path_count $paths -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} continue
      set name [get_full_name $pin]
      if {[lsearch -exact $done $name] >= 0} continue
      set db_inst [sta::sta_to_db_inst $inst]
      set master [$db_inst getMaster]
      if {[$master isBlock] || [$db_inst isFixed]} continue
      if {[stronger_twin [$master getName]] ne ""} continue
      if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} continue
      if {[get_property $pin slew_max] <= $slew} continue
      lappend done $name
    }
  }
  foreach name $done {
    set pin [get_pins $name]
    buffer_after_driver [sta::sta_to_db_net [get_nets -of_objects $pin]] [sta::sta_to_db_inst [$pin instance]]
    puts "Weak driver: sg13g2_buf_4 after $name"
  }
  return [llength $done]
}
