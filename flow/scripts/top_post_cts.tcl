# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own on the register tree. Of the leaf nets that clock the
# flops capturing the SRAM's outputs, the one whose buffer lies nearest the clock pin is taken, and
# the buffer hangs on the net two buffer levels above it, beside the buffers of that level. The SRAM
# then comes about one buffer delay ahead of its capture flops rather than after them. A net with no
# fanout to spare, or one behind a clock gate, sends the search a level further up.
set block [ord::get_db_block]
set max_fanout 8

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc capture_flops {net depth} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] || [string match sg13g2_df* $master]} {
      lappend flops $inst
    } elseif {$depth > 0 && [string match sg13g2_buf* $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend flops {*}[capture_flops [$out getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $flops
}

proc gated {net} {
  while {[set driver [driver_of $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match sg13g2_*gcp* [[$inst getMaster] getName]]} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc sink_count {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

# TILE CLOCKS ON THE REGISTER TREE
# Each tile clock pin gets a buffer of its own on an ungated net of the tree, chosen so that the pin's
# arrival plus the tile's minimum clock tree path (from its slow view) meets the median clock arrival
# of the top's flops. The tile's flops then come on average half the spread of its tree after the
# top's: hold binds at the flops that capture the tile's outputs, while the boundary's setup had
# 1.4 ns to spare (run record: clock tree of the top). The new branch is estimated at one buffer
# delay plus 0.45 ps per um of distance, as a first try of this script measured, and the arrival
# reached is printed for each tile once the branch has been buffered.
proc lib_value {file type} {
  set text [read [set f [open $file]]]
  close $f
  set at [string first "timing_type : $type;" $text]
  if {$at < 0 || ![regexp -start $at {values\("([0-9.eE+-]+)"\)} $text -> value]} {
    error "no $type in $file"
  }
  return $value
}

proc tree_root {net} {
  while {[set driver [driver_of $net]] ne "NULL"} {
    set inst [$driver getInst]
    set input [expr {[string match sg13g2_*gcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return [$net getName]
}

proc arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

set tile_lib [lsearch -inline -glob $::env(SLOW_LIB_FILES) *rast_tile_slow.lib]
if {$tile_lib eq ""} {
  error "no slow view of the tile in SLOW_LIB_FILES"
}
set tile_latency [lib_value $tile_lib min_clock_tree_path]
set branch_buffer 0.10
set branch_per_um 0.00045

estimate_parasitics -placement
if {[llength $::rast_tile_clocks]} {
  set root_name [lindex $::rast_tile_clocks 0 2]
  set flop_arrivals [lsort -real [lmap pin [all_registers -clock $root_name -edge_triggered -clock_pins] {
    get_property $pin arrival_max_rise
  }]]
  set reference [lindex $flop_arrivals [expr {[llength $flop_arrivals] / 2}]]
  set target [expr {$reference - $tile_latency}]
  puts [format "Tile clocks: median flop clock arrival %.3f ns over %d flops, tile minimum insertion delay %.3f ns, pin target %.3f ns" \
    $reference [llength $flop_arrivals] $tile_latency $target]

  # Ungated nets of this clock's tree with fanout to spare, and the arrival at their drivers
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [sink_count $net] >= $max_fanout} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[gated $net] || [tree_root $net] ne $root_name} {
      continue
    }
    lappend candidates [list $net $driver [arrival $driver]]
  }
  puts "Tile clocks: [llength $candidates] candidate tree nets"

  set tile_index 0
  foreach entry $::rast_tile_clocks {
    lassign $entry inst_name pin root
    set inst [$block findInst $inst_name]
    set pin_box [[$inst findITerm $pin] getBBox]
    set best {}
    set best_score 0
    foreach candidate $candidates {
      lassign $candidate net driver at
      if {[sink_count $net] >= $max_fanout} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [ord::dbu_to_microns [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]]
      set error [expr {$at + $branch_buffer + $branch_per_um * $distance - $target}]
      # Within 0.1 ns of the target the nearest net wins; beyond it the error counts.
      set score [expr {max(abs($error) - 0.1, 0.0) * 10000.0 + $distance}]
      if {$best eq "" || $score < $best_score} {
        set best [list $net $driver $at $distance $error]
        set best_score $score
      }
    }
    if {$best eq ""} {
      error "no tree net for the clock of $inst_name"
    }
    lassign $best parent model at distance error
    set name "clkbuf_tile_$tile_index"
    set buffer [odb::dbInst_create $block [[$model getInst] getMaster] $name]
    set net [odb::dbNet_create $block "clknet_tile_$tile_index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $net
    [$inst findITerm $pin] connect $net
    $buffer setLocation {*}[[$model getInst] getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "Tile clock %s/%s: buffer %s on %s (arrival %.3f ns, %.0f um away, estimated error %+.3f ns)" \
      $inst_name $pin $name [$parent getName] $at $distance $error]
    incr tile_index
  }
}

set index 0
foreach entry $::rast_sram_clocks {
  lassign $entry inst_name pin root_name
  set inst [$block findInst $inst_name]
  set port [string index $pin 0]

  # Capture flops of this port's outputs and their leaf clock nets. A write-only port (port B of a
  # head SRAM) follows the capture flops of the other port.
  set leaves [dict create]
  foreach outputs [list ${port}_DOUT* *_DOUT*] {
    foreach iterm [$inst getITerms] {
      if {[string match $outputs [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        foreach flop [capture_flops [$iterm getNet] 2] {
          dict incr leaves [[[$flop findITerm CLK] getNet] getName]
        }
      }
    }
    if {[dict size $leaves]} {
      break
    }
  }
  if {![dict size $leaves]} {
    error "no capture flop found for $inst_name/$pin"
  }
  set pin_box [[$inst findITerm $pin] getBBox]
  set leaf ""
  set nearest 0
  foreach name [dict keys $leaves] {
    set driver [driver_of [$block findNet $name]]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])}]
    if {$leaf eq "" || $distance < $nearest} {
      set leaf $name
      set nearest $distance
    }
  }
  set leaf_net [$block findNet $leaf]

  set net $leaf_net
  set parent NULL
  set model NULL
  set levels 0
  while {[set driver [driver_of $net]] ne "NULL"} {
    set above [$driver getInst]
    set input [expr {[string match sg13g2_*gcp* [[$above getMaster] getName]] ? "CLK" : "A"}]
    set net [[$above findITerm $input] getNet]
    if {$input eq "A"} {
      incr levels
    }
    if {$levels >= 2 && ![gated $net] && [sink_count $net] < $max_fanout} {
      set parent $net
      set model $above
      break
    }
  }
  if {$parent eq "NULL"} {
    error "no ungated clock net with fanout to spare above $leaf for $inst_name/$pin"
  }

  # New buffer beside the buffers of its level
  set name "clkbuf_sram_$index"
  set buffer [odb::dbInst_create $block [$model getMaster] $name]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  [$inst findITerm $pin] connect $net
  $buffer setLocation {*}[$model getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "SRAM clock %s/%s: buffer %s on %s, two levels above leaf %s (%d capture flops)" \
    $inst_name $pin $name [$parent getName] $leaf [dict get $leaves $leaf]]
  incr index
}
global_connect

# GATED SUBTREE ROOTS BESIDE THEIR GATES
# The tree builder puts the root buffer of each gated subtree at the centre of its flops, so the clock
# gate (sg13g2_slgcp_1, the only one) drove up to 1 mm of wire to it, with slews of 0.3 to 1.1 ns on
# placement estimates. The root buffer moves beside its gate, and drives that wire itself.
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*gcp* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
    if {[llength $loads] != 1} {
      continue
    }
    set root [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf* [[$root getMaster] getName]]} {
      continue
    }
    $root setLocation {*}[$inst getLocation]
    incr moved
  }
}
puts "Moved $moved gated subtree root buffers beside their clock gates"

# REGISTERS ON TREE TRUNKS
# The tree builder hangs a few registers on nets that also drive the next level's buffers. One image
# capture flop sat on such a net with three sg13g2_buf_16 inputs and 300 um of trunk, and its clock
# pin saw 182 ps of slew against the limit of 150 at the typical corner. Each such group of registers
# gets a leaf buffer of its own at its centre, which also puts it one level down, as its neighbours.
set lifted 0
set trunk_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match sg13g2_*gcp* [$master getName]] || [$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [set net [$iterm getNet]] ne "NULL"} {
      dict set trunk_nets [$net getName] $net
    }
  }
}
foreach {name net} $trunk_nets {
  set sinks {}
  set drives_buffers 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_*gcp* [$master getName]]} {
      lappend sinks $load
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
        set drives_buffers 1
      }
    }
  }
  if {!$drives_buffers || [llength $sinks] == 0} {
    continue
  }
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "clkbuf_lift_$lifted"]
  set leaf_net [odb::dbNet_create $block "clknet_lift_$lifted"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $leaf_net
  foreach sink $sinks {
    $sink disconnect
    $sink connect $leaf_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "Clock net %s: %d registers moved under a leaf buffer at (%.1f, %.1f) um" \
    $name [llength $sinks] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr lifted
}
global_connect
puts "Gave $lifted groups of registers on tree trunks a leaf buffer"

# New and long clock nets get repeaters. At the default length limit (about 1.5 mm here) tree nets of
# up to 1.3 mm stayed unbuffered with slews near 0.4 ns at the slow corner on placement estimates; at
# 400 um only the clock gates' outputs were left above 0.3 ns.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 400
global_connect
detailed_placement

# Arrival reached at each tile clock pin, with the tile's insertion delay added, against the median
estimate_parasitics -placement
foreach entry $::rast_tile_clocks {
  lassign $entry inst_name pin root
  set at [get_property [get_pins $inst_name/$pin] arrival_max_rise]
  puts [format "Tile clock %s/%s: arrival %.3f ns, with insertion delay %.3f ns against the flops' median %.3f ns" \
    $inst_name $pin $at [expr {$at + $tile_latency}] $reference]
}

# SRAM input hold before the flow's repair, so that it finds those pins met
source $::env(RAST_FLOW)/scripts/sram_hold.tcl
set ::clock_tree_built 1
source $::env(RAST_SDC)
estimate_parasitics -placement
repair_sram_input_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement

source $::env(RAST_FLOW)/scripts/post_cts.tcl

# BUFFER CHAINS
# The repair above can string rebuffer cells into chains (flow/scripts/buffer_chains.tcl). They are
# removed and setup is repaired again by sizing and pin swaps only, which add no buffers.
source $::env(RAST_FLOW)/scripts/buffer_chains.tcl
if {[remove_buffer_chains] > 0} {
  estimate_parasitics -placement
  report_worst_slack -max -digits 3
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "sizeup,swap" -verbose
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
