# CAPTURE FLOPS
# Every SRAM output goes straight into a capture flop, and the global placer pulled the flops of the
# outer SRAMs into the middle channels, so their data crossed a whole SRAM row beside the column.
# Each capture flop is put in the channel in front of its own output pin, two rows back from the
# pin edge, even bits in one row and odd bits in the next. They stay FIRM through global placement,
# which then draws the logic behind them into the same channel, and are released afterwards.
set block [ord::get_db_block]
set ::rast_capture_flops {}

proc row_at {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
      return $row
    }
  }
  return NULL
}

set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y [$core yMin]
set placed 0
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
    continue
  }
  set box [$sram getBBox]
  # Pins face south in R0 and north in MX.
  if {[$sram getOrient] eq "R0"} {
    set edge_row [expr {([$box yMin] - $core_y) / $row_height}]
    set rows [list [expr {$edge_row - 3}] [expr {$edge_row - 4}]]
  } else {
    set edge_row [expr {([$box yMax] - $core_y + $row_height - 1) / $row_height}]
    set rows [list [expr {$edge_row + 2}] [expr {$edge_row + 3}]]
  }

  set flops {}
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^A_DOUT\[(\d+)\]$} $pin -> bit] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst ne $sram && [$load isInputSignal] && [[$inst getMaster] isSequential]} {
        lappend flops [list $bit [[$iterm getBBox] xCenter] $inst]
      }
    }
  }
  if {[llength $flops] == 0} {
    error "no capture flops found at [$sram getName]"
  }

  # One row takes every other bit; a flop that would overlap its neighbour moves east.
  foreach parity {0 1} {
    set row_y [expr {$core_y + [lindex $rows $parity] * $row_height}]
    set next_x 0
    foreach flop [lsort -integer -index 1 $flops] {
      lassign $flop bit pin_x inst
      if {$bit % 2 != $parity} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      set row [row_at $block $pin_x $row_y]
      if {$row eq "NULL"} {
        error "no row at [ord::dbu_to_microns $pin_x], [ord::dbu_to_microns $row_y] um for [$inst getName]"
      }
      set site_width [[$row getSite] getWidth]
      set row_x [[$row getBBox] xMin]
      set x [expr {max($pin_x - $width / 2, $next_x)}]
      set x [expr {$row_x + (($x - $row_x + $site_width - 1) / $site_width) * $site_width}]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      lappend ::rast_capture_flops $inst
      set next_x [expr {$x + $width}]
      incr placed
    }
  }
}
puts "Placed $placed SRAM capture flops in front of their output pins"

# INPUT REGISTERS
# A register that reaches the inputs of exactly one SRAM, directly or through up to two gates (the
# address and enable muxes), is an input register of that SRAM. The global placer sees no reason to
# put it at either end of its path, so each one is held behind the capture flops in front of the
# input pins that it reaches, sorted by their mean x over four rows.
proc driver_inst {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_sources {inst depth} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} {
    return {}
  }
  if {[$master isSequential]} {
    return [list $inst]
  }
  if {$depth == 0} {
    return {}
  }
  set sources {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set driver [driver_inst [$iterm getNet]]
      if {$driver ne "NULL"} {
        lappend sources {*}[input_sources $driver [expr {$depth - 1}]]
      }
    }
  }
  return $sources
}

array set reached {}
array set reached_x {}
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
    continue
  }
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [driver_inst [$iterm getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    set pin_x [[$iterm getBBox] xCenter]
    # In the order of their names: sorted as handles (text with a memory address), they came in
    # an order that differed from run to run.
    set named [dict create]
    foreach flop [input_sources $driver 2] {
      dict set named [$flop getName] $flop
    }
    foreach flop [lmap name [lsort [dict keys $named]] {dict get $named $name}] {
      set name [$flop getName]
      if {[$flop getPlacementStatus] eq "FIRM"} {
        continue
      }
      dict set reached($name) [$sram getName] 1
      lappend reached_x($name) $pin_x
    }
  }
}

set held_inputs 0
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
    continue
  }
  set flops {}
  foreach name [lsort [array names reached]] {
    if {[dict size $reached($name)] == 1 && [lindex [dict keys $reached($name)] 0] eq [$sram getName]} {
      set xs $reached_x($name)
      lappend flops [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [$block findInst $name]]
    }
  }
  if {[llength $flops] == 0} {
    continue
  }
  set box [$sram getBBox]
  if {[$sram getOrient] eq "R0"} {
    set edge_row [expr {([$box yMin] - $core_y) / $row_height}]
    set rows [list [expr {$edge_row - 6}] [expr {$edge_row - 7}] [expr {$edge_row - 8}] [expr {$edge_row - 9}]]
  } else {
    set edge_row [expr {([$box yMax] - $core_y + $row_height - 1) / $row_height}]
    set rows [list [expr {$edge_row + 5}] [expr {$edge_row + 6}] [expr {$edge_row + 7}] [expr {$edge_row + 8}]]
  }
  set next_x [lrepeat 4 0]
  set index 0
  foreach flop [lsort -integer -index 0 $flops] {
    lassign $flop target_x inst
    set slot [expr {$index % 4}]
    incr index
    set row_y [expr {$core_y + [lindex $rows $slot] * $row_height}]
    set width [[$inst getMaster] getWidth]
    set row [row_at $block $target_x $row_y]
    if {$row eq "NULL"} {
      error "no row at [ord::dbu_to_microns $target_x], [ord::dbu_to_microns $row_y] um for [$inst getName]"
    }
    set site_width [[$row getSite] getWidth]
    set row_x [[$row getBBox] xMin]
    set x [expr {max($target_x - $width / 2, [lindex $next_x $slot])}]
    set x [expr {$row_x + (($x - $row_x + $site_width - 1) / $site_width) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    lset next_x $slot [expr {$x + $width}]
    incr held_inputs
  }
}
puts "Placed $held_inputs SRAM input registers behind the capture flops"

# PIECE CHANNELS
# Each piece channel holds the capture flops and input registers of the two SRAMs that face across it.
# The global placer filled the rest of the lower channel with about 1,800 binner cells, whose wires
# then left through the 80 um column sides, and global routing overflowed there by 1,260 (run
# top-cl4). The channel's free rows are blocked for global placement and opened again after it
# (flow/scripts/top_global_place.tcl), so that the tree, hold cells and repair may still use them.
source $::env(RAST_FLOW)/scripts/piece_channels.tcl
set boxes [piece_channel_boxes $block]
if {[llength $boxes] != 6} {
  error "found [llength $boxes] boxes in the piece channels between facing SRAMs, the floorplan has 2 channels of 3"
}
foreach box $boxes {
  odb::dbBlockage_create $block {*}$box
  puts [format "Blocked a piece channel box from (%.2f, %.2f) to (%.2f, %.2f) um for global placement" \
    {*}[lmap value $box {ord::dbu_to_microns $value}]]
}

# BACK-TO-BACK GAPS
# Two SRAMs of one column that turn their backs to each other (MX above R0) stand about 20 um apart,
# with rows between them. A cell there can reach the rest only along the gap or across an SRAM, whose
# Metal5 carries its straps. In the build of commit cd3afb8 the flow's repair after global placement
# left 99 to 121 cells in each such gap of the image column (61 to 80 before), and global routing
# stopped with 1,159 overflows, most of them in and beside the gap between image banks 3 and 4. These
# gaps are blocked for every stage.
set back_gaps 0
foreach upper [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$upper getMaster] getName]] || [$upper getOrient] ne "MX"} {
    continue
  }
  set upper_box [$upper getBBox]
  foreach lower [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$lower getMaster] getName]] || [$lower getOrient] ne "R0"} {
      continue
    }
    set lower_box [$lower getBBox]
    set gap [expr {[$upper_box yMin] - [$lower_box yMax]}]
    if {[$lower_box xMin] != [$upper_box xMin] || $gap <= 0 || $gap > [ord::microns_to_dbu 40.0]} {
      continue
    }
    set box [list [$upper_box xMin] [$lower_box yMax] [$upper_box xMax] [$upper_box yMin]]
    odb::dbBlockage_create $block {*}$box
    incr back_gaps
    puts [format "Blocked the gap between %s and %s from (%.2f, %.2f) to (%.2f, %.2f) um" \
      [$upper getName] [$lower getName] {*}[lmap value $box {ord::dbu_to_microns $value}]]
  }
}
if {$back_gaps != 4} {
  error "found $back_gaps gaps between SRAMs back to back, the floorplan has 4 (three image, one piece)"
}

# READOUT FENCE
# The readout selects one of 512 bank outputs, so its logic gathers wires from all four pin channels.
# Left to itself the placer put it in the middle channels, where the wires from the outer channels
# cannot reach it past the SRAM rows. It is fenced into its own column east of the image SRAMs, where
# nothing blocks north-south routing.
set readout [list]
foreach inst [$block getInsts] {
  if {[string match u_readout/* [$inst getName]]} {
    lappend readout $inst
  }
}
if {[llength $readout] == 0} {
  error "no readout cells found for the readout fence"
}
set image_east 0
foreach inst [$block getInsts] {
  if {[string match *u_image_store* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set image_east [expr {max($image_east, [[$inst getBBox] xMax])}]
  }
}
# The fence edge sits on the site grid, or legalisation leaves cells straddling it.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fence_west [expr {$image_east + [ord::microns_to_dbu $::env(RAST_SRAM_SIDE)] - [$core xMin]}]
set fence_west [expr {[$core xMin] + (($fence_west + $site_width - 1) / $site_width) * $site_width}]
set region [odb::dbRegion_create $block readout]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $fence_west [$core yMin] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region readout]
foreach inst $readout {
  $group addInst $inst
}
puts [format "Fenced %d readout cells east of x = %.2f um" [llength $readout] [ord::dbu_to_microns $fence_west]]
