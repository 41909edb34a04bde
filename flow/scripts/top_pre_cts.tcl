# SRAM AND TILE CLOCK PINS
# The tree builder would put the SRAMs on its macro tree with the tiles and clock them apart from the
# flops that capture their outputs. Their clock pins leave the clock net here, and the post-tree hook
# hangs each one on the register tree beside its capture flops.
#
# The tiles leave the clock net too. With them on it, the tree builder split the net into a macro tree
# (the four tiles and every clock gate) and a register tree, and delayed the register tree by the
# tiles' insertion delay from their views. The gated flops, which hang on the macro tree through their
# clock gates, then came 1.3 ns ahead of the other flops at the slow corner: the routed top missed
# hold by 0.70 ns and setup by 3.06 ns across that gap (run record: clock tree of the top). Without
# the tiles the net holds only registers and clock gates and gets one balanced tree, and the post-tree
# hook hangs each tile's clock pin on it where the tile's own insertion delay brings its flops level
# with the top's.
set ::rast_sram_clocks {}
set ::rast_tile_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master]} {
    foreach pin {A_CLK B_CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      lappend ::rast_sram_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
      $iterm disconnect
    }
  } elseif {$master eq "rast_tile"} {
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "tile [$inst getName] has no clock net"
    }
    lappend ::rast_tile_clocks [list [$inst getName] clk [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
if {[llength $::rast_tile_clocks] == 0} {
  error "no tile clock pin found ahead of the tree"
}
puts "Disconnected [llength $::rast_sram_clocks] SRAM and [llength $::rast_tile_clocks] tile clock pins ahead of the tree"

# CLOCK REGIONS BETWEEN SRAM ROWS
# The tile column runs the height of the die between the west columns (front, piece, replay) and the
# east ones (merge, image, readout), and holds only the tiles and their capture flops at its east
# edge. On one net the tree builder placed its branch points in that column and legalised them into
# the 30 um channels between tiles, so that leaf-level nets ran up to 1.3 mm to their sinks (slew up
# to 0.93 ns on placement estimates; run record: clock tree of the top). The clock net was therefore
# split into a west and an east net. Within each side, though, the SRAMs stand in rows across the
# column, and the tree builder still placed branch points of the west tree over them: legalised into
# the channel below, a level-7 buffer drove leaves 800 um away across three SRAMs through three wire
# repeaters, and those registers came 0.71 ns after the mean clock arrival on the routed top (runs
# top-cl11 and clean-2178064; sign-off holds them to 0.6 ns in shift). So each side is cut further
# into regions, one for each channel between SRAM rows at least RAST_CLOCK_CHANNEL um high; a sink
# beside an SRAM row joins the nearest such channel. Each region's net is driven by a buffer at the
# sink nearest its sinks' centre, and the tree builder builds one tree in each region and balances
# their latencies under the root tree (CTS-0033).
set block [ord::get_db_block]
set tile_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rast_tile"} {
    set box [$inst getBBox]
    lappend tile_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set split_x [expr {[tcl::mathop::+ {*}$tile_x] / [llength $tile_x]}]
set root_net [$block findNet [lindex $::rast_tile_clocks 0 2]]
set root_master [[ord::get_db] findMaster sg13g2_buf_16]
set min_channel [ord::microns_to_dbu $::env(RAST_CLOCK_CHANNEL)]
set core [$block getCoreArea]
set sides {west east}

# SRAM rows on each side, merged where they overlap in y, and the channels between them
foreach side $sides {
  set rows {}
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {($x < $split_x) == ($side eq "west")} {
      lappend rows [list [$box yMin] [$box yMax]]
    }
  }
  set channels($side) {}
  set y [$core yMin]
  foreach row [lsort -integer -index 0 $rows] {
    lassign $row low high
    if {$low - $y >= $min_channel} {
      lappend channels($side) [list $y $low]
    }
    set y [expr {max($y, $high)}]
  }
  if {[$core yMax] - $y >= $min_channel} {
    lappend channels($side) [list $y [$core yMax]]
  }
  if {[llength $channels($side)] == 0} {
    error "no clock channel on the $side side"
  }
  foreach channel $channels($side) {
    set members($side,$channel) {}
  }
}

foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] ok x y
  set side [expr {$x < $split_x ? "west" : "east"}]
  set best {}
  set best_distance 0
  foreach channel $channels($side) {
    lassign $channel low high
    set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $channel
      set best_distance $distance
    }
  }
  lappend members($side,$best) [list $iterm $x $y]
}

set region 0
foreach side $sides {
  foreach channel $channels($side) {
    set group $members($side,$channel)
    set count [llength $group]
    if {$count == 0} {
      continue
    }
    set sx 0
    set sy 0
    foreach member $group {
      set sx [expr {$sx + [lindex $member 1]}]
      set sy [expr {$sy + [lindex $member 2]}]
    }
    set cx [expr {$sx / $count}]
    set cy [expr {$sy / $count}]
    # The buffer stands at the sink nearest the centre, which is placeable ground in the region.
    set at {}
    set nearest 0
    foreach member $group {
      set d [expr {abs([lindex $member 1] - $cx) + abs([lindex $member 2] - $cy)}]
      if {$at eq "" || $d < $nearest} {
        set at [[[lindex $member 0] getInst] getLocation]
        set nearest $d
      }
    }
    set name "${side}_$region"
    set buffer [odb::dbInst_create $block $root_master "clkroot_$name"]
    set net [odb::dbNet_create $block "clk_$name"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm X] connect $net
    foreach member $group {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation {*}$at
    $buffer setPlacementStatus PLACED
    puts [format "Clock region %s: channel %.1f to %.1f um, %d sinks on clk_%s, root buffer at (%.1f, %.1f) um" \
      $name [ord::dbu_to_microns [lindex $channel 0]] [ord::dbu_to_microns [lindex $channel 1]] $count $name \
      [ord::dbu_to_microns [lindex $at 0]] [ord::dbu_to_microns [lindex $at 1]]]
    incr region
  }
}
global_connect
detailed_placement
