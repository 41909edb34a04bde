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

# The new nets can run several hundred um to their SRAM, so long ones get repeaters like the tree's own.
estimate_parasitics -placement
repair_clock_nets
global_connect
detailed_placement

source $::env(RAST_FLOW)/scripts/post_cts.tcl
