source $::env(RAST_FLOW)/scripts/route_layers.tcl
# The repair after global routing holds data nets to the flow's own slew limit.
source $::env(RAST_FLOW)/scripts/data_slew.tcl

# The image and piece SRAM channels carry about 280 bank wires each across 60 um, more than Metal3
# offers at the tile's derating. The first top run overflowed there by about 7,000 and did not
# converge in 30 rounds, so Metal2 and Metal3 keep more of their tracks at this level.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.25

# CLOCK LAYERS
# On all layers the global router put the top's clock trunks, 2 mm and more between the clock port,
# the region roots and the tile column, partly on Metal2 and Metal3, and their estimated wire delays
# reached 0.85 ns a segment: flops of the west register tree then came 1.2 ns after the gated flops of
# the replay beside them (run record: clock tree of the top). Metal4 and Metal5 have a quarter of
# Metal2's resistance per um.
set_routing_layers -clock Metal4-Metal5

# The flow repairs timing after global routing, on the global routes' parasitics. An earlier run
# skipped that repair, since about 1,700 hold buffers against a 1.3 ns clock skew between gated and
# ungated flops made its incremental route overflow (GRT-0116); the tree now has no such skew
# (flow/scripts/top_pre_cts.tcl).

# LEGALISATION RANGE
# The flow's repair after global routing puts wire buffers along long nets, some of them over an
# SRAM, and the legaliser's default range (500 sites, 100 rows) then found no free site for one of
# them where the channels beside the SRAMs are full of the SRAMs' input hold cells: with clock
# regions between SRAM rows, run top-bd1 stopped there (DPL-0036 on u_image_store/wire31660), as
# top-cts2 had. The flow calls detailed_placement without arguments, so within this stage it is given
# a range of 1,000 um across and 500 um up and down, which reaches a channel from any point of an
# SRAM pair. A cell that is already legal does not move further for it.
if {[info commands ::rast_detailed_placement] eq ""} {
  rename ::detailed_placement ::rast_detailed_placement
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {1000 500}
    }
    uplevel 1 [list ::rast_detailed_placement {*}$args]
  }
}

# SRAM TOP EDGES
# Over an SRAM, Metal5 is free between the straps of its grid, and a wire there can leave only sideways,
# since Metal4 below is the SRAM's. On the single-port SRAMs the top strap straddles the top edge, so
# the global route's cell that holds that edge offers Metal5 tracks on both sides of the strap and
# treats them as joined: in run top-bd1 the detailed router ran a net of the readout on the tracks
# below the strap of image bank 5 and then had to cross the strap to reach its load in the channel
# above, and left three shorts to VDD through every iteration. The Metal5 tracks within one global
# route cell (7.2 um) below such a strap are blocked for routing, for every later stage.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer Metal5]
set cell_height [ord::microns_to_dbu 7.2]
set straps {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m5} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
set blocked 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set strap_low ""
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {$x1 > [$box xMin] && $x0 < [$box xMax] && $y0 < [$box yMax] && $y1 >= [$box yMax]} {
      set strap_low $y0
    }
  }
  if {$strap_low eq ""} {
    continue
  }
  odb::dbObstruction_create $block $m5 [$box xMin] [expr {$strap_low - $cell_height}] [$box xMax] $strap_low
  incr blocked
}
if {$blocked == 0} {
  error "no SRAM with a Metal5 strap across its top edge found"
}
puts "Blocked Metal5 below the top strap of $blocked SRAMs"

# TILE ANTENNAS
# The tile's abstract carries the antenna values of its pins (scripts/antenna_lef.py, in the views
# stage): the gate area behind each input and the diffusion of each output's driver. check_antennas
# and the flow's repair_antennas therefore count the tiles' pins like any cell's, and the tiles'
# inputs need no stand-in diode. The gates that a tile output drives still get one beside them, ahead
# of global routing: the project's strict antenna deck credits no driver, and the output's net runs
# on through the tile's own wiring to a driver deep inside it, which the abstract does not give (no
# partial metal areas). Built without them, run clean-c625ee6 had no marker at the tiles' inputs and
# 101 gates marked, the flops of u_capture that the tiles' res_row outputs drive, cumulative ratios up
# to 775 against 200 (run record: clock-tree arcs and antenna values of the views, section Stand-in
# diodes).
set block [ord::get_db_block]
set ::rast_diode [[ord::get_db] findMaster sg13g2_antennanp]
set ::rast_diode_count 0

proc add_diode {net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::rast_diode "tile_antenna_$::rast_diode_count"]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::rast_diode_count
}

foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "rast_tile"} {
    continue
  }
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $tile} {
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "Placed $::rast_diode_count antenna diodes at the gates that the tiles' outputs drive"
global_connect
detailed_placement
check_placement -verbose
