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

# TWO REGIONS
# The tile column runs the height of the die between the west columns (front, piece, replay) and the
# east ones (merge, image, readout), and holds only the tiles and their capture flops at its east
# edge. On one net the tree builder placed its branch points in that column and legalised them into
# the 30 um channels between tiles, so that leaf-level nets ran up to 1.3 mm to their sinks (slew up
# to 0.93 ns on placement estimates; run record: clock tree of the top). The clock net is split here
# into a west and an east net, each driven by a buffer at the centre of its sinks, and the tree builder
# then builds one tree in each region under a root tree that balances the two.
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
set sides {west east}
foreach side $sides {
  set members($side) {}
}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] ok x y
  lappend members([expr {$x < $split_x ? "west" : "east"}]) [list $iterm $x $y]
}
foreach side $sides {
  set count [llength $members($side)]
  if {$count == 0} {
    error "no clock sink in the $side region"
  }
  set sx 0
  set sy 0
  foreach member $members($side) {
    set sx [expr {$sx + [lindex $member 1]}]
    set sy [expr {$sy + [lindex $member 2]}]
  }
  set buffer [odb::dbInst_create $block $root_master "clkroot_$side"]
  set net [odb::dbNet_create $block "clk_$side"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm X] connect $net
  foreach member $members($side) {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$sx / $count}] [expr {$sy / $count}]
  $buffer setPlacementStatus PLACED
  puts [format "Clock region %s: %d sinks on clk_%s, root buffer at (%.1f, %.1f) um" $side $count $side \
    [ord::dbu_to_microns [expr {$sx / $count}]] [ord::dbu_to_microns [expr {$sy / $count}]]]
}
global_connect
detailed_placement
