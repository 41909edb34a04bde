# Usage: openroad -no_init -exit scripts/check_floorplan.tcl, with RAST_CHECK_LEVEL (tile or top),
# RAST_CHECK_CONFIG (its config.mk) and, once the level is placed, RAST_CHECK_DB (a placed .odb).
# Without a database only the flow settings are checked, and the output says so. For a later stage,
# RAST_CHECK_PLACED_DB names the placed database of the same run, on which utilization is judged.
set level $::env(RAST_CHECK_LEVEL)
set faults {}
set checked {}

proc fault {text} {
  lappend ::faults $text
}

# FLOW SETTINGS
set settings [dict create]
set handle [open $::env(RAST_CHECK_CONFIG)]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
foreach line [split $text "\n"] {
  if {[regexp {^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
proc setting {name} {
  if {![dict exists $::settings $name]} {
    fault "$::env(RAST_CHECK_CONFIG) does not set $name"
    return ""
  }
  return [dict get $::settings $name]
}

set expected [dict create \
  tile {MAX_ROUTING_LAYER Metal4 RAST_SCAN_SIDE west RAST_UTILIZATION 58} \
  top {MAX_ROUTING_LAYER Metal5 RAST_SCAN_SIDE south RAST_KEEPOUT {200 200}}]
dict for {name value} [dict get $expected $level] {
  if {[setting $name] ne $value} {
    fault "$name is '[setting $name]', the floorplan needs '$value'"
  }
}
if {[setting MIN_ROUTING_LAYER] ni {Metal1 Metal2}} {
  fault "MIN_ROUTING_LAYER is '[setting MIN_ROUTING_LAYER]', signals route from Metal1 or Metal2"
}
if {[setting RAST_SCAN_MAX_LENGTH] > 2000} {
  fault "RAST_SCAN_MAX_LENGTH is [setting RAST_SCAN_MAX_LENGTH], chains hold at most 2000 flops"
}
if {$level eq "top" && [setting RAST_TILE_CHANNEL] > 40} {
  fault "RAST_TILE_CHANNEL is [setting RAST_TILE_CHANNEL] um, channels between tiles are at most 40 um"
}
lappend checked "settings"

# PLACED DESIGN
if {![info exists ::env(RAST_CHECK_DB)] || $::env(RAST_CHECK_DB) eq ""} {
  puts "$level: no placed database given, so only the flow settings were checked"
} else {
  read_db $::env(RAST_CHECK_DB)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  proc um {value} {
    return [format %.2f [ord::dbu_to_microns $value]]
  }

  # PIN SIDES
  set sides [dict get {
    tile {west {clk rst_n pc_* scan_*} east {res_*}}
    top {west {smp_*} east {rd_*} south {clk reg_* scan_* rst_n test_mode}}
  } $level]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set want ""
    dict for {side patterns} $sides {
      foreach pattern $patterns {
        if {$want eq "" && [string match $pattern $name]} {
          set want $side
        }
      }
    }
    set box [$bterm getBBox]
    set have [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                    [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
    if {[llength [$bterm getBPins]] == 0} {
      set have "unplaced"
    }
    if {$want eq ""} {
      fault "pin $name has no side in the floorplan"
    } elseif {$have ne $want} {
      fault "pin $name is on the $have edge, the floorplan puts it $want"
    }
  }
  lappend checked "pin sides"

  # UTILIZATION
  # The tile's 58% holds at detailed placement, with scan flops, ties and placement buffers in and no
  # clock tree. A later stage is judged on the placed database of its own run, and its own figure,
  # which the tree and the repairs raise, is printed for information only.
  proc utilization {block} {
    set core [$block getCoreArea]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
      } elseif {[$master isCore] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    return [expr {100.0 * $cell_area / (double([$core dx]) * [$core dy] - $macro_area)}]
  }
  set utilization [utilization $block]
  set stage [file rootname [file tail $::env(RAST_CHECK_DB)]]
  set judged_stage $stage
  if {[info exists ::env(RAST_CHECK_PLACED_DB)] && $::env(RAST_CHECK_PLACED_DB) ne ""} {
    set placed_path $::env(RAST_CHECK_PLACED_DB)
    set judged_stage [file rootname [file tail $placed_path]]
    puts [format "%s: %.1f%% of the free core area holds cells on %s (not judged)" $level $utilization $stage]
    if {[file dirname [file normalize $placed_path]] ne [file dirname [file normalize $::env(RAST_CHECK_DB)]]} {
      fault "the placed database $placed_path is not from the run of $::env(RAST_CHECK_DB)"
      set utilization ""
    } elseif {![file exists $placed_path]} {
      fault "no placed database $placed_path, so utilization at placement cannot be judged"
      set utilization ""
    } else {
      set placed_db [odb::dbDatabase_create]
      odb::read_db $placed_db $placed_path
      set utilization [utilization [[$placed_db getChip] getBlock]]
      odb::dbDatabase_destroy $placed_db
    }
  }
  if {$utilization ne ""} {
    puts [format "%s: %.1f%% of the free core area holds cells on %s" $level $utilization $judged_stage]
    if {$level eq "tile" && abs($utilization - 58.0) > 5.0} {
      fault [format "tile utilization is %.1f%% on %s, the floorplan asks for 58%% within 5 points" \
        $utilization $judged_stage]
    }
  }
  lappend checked "utilization"

  # MACROS
  set tiles {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst getOrient] ni {R0 MX}} {
      fault "macro [$inst getName] is in [$inst getOrient], the floorplan allows R0 and MX"
    }
    if {[[$inst getMaster] getName] eq "rast_tile"} {
      lappend tiles $inst
    }
  }
  lappend checked "macro orientation"

  # CHANNELS BETWEEN TILES
  if {$level eq "top"} {
    set boxes [lsort -integer -index 1 [lmap tile $tiles {set box [$tile getBBox]; list $tile [$box yMin] [$box yMax] [$box xMin] [$box xMax]}]]
    if {[llength $boxes] != 4} {
      fault "found [llength $boxes] tiles, the floorplan stacks 4"
    }
    foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
      set channel [expr {[lindex $upper 1] - [lindex $lower 2]}]
      if {[ord::dbu_to_microns $channel] > 40.0 || $channel < 0} {
        fault "the channel between [[lindex $lower 0] getName] and [[lindex $upper 0] getName] is [um $channel] um, at most 40 um"
      }
      if {[lindex $upper 3] != [lindex $lower 3]} {
        fault "tiles [[lindex $lower 0] getName] and [[lindex $upper 0] getName] do not share a west edge"
      }
    }
    lappend checked "tile channels"

    # KEEP-OUT
    lassign [setting RAST_KEEPOUT] keepout_width keepout_height
    set keepout [list [$die xMin] [$die yMin] [expr {[$die xMin] + [ord::microns_to_dbu $keepout_width]}] \
      [expr {[$die yMin] + [ord::microns_to_dbu $keepout_height]}]]
    proc overlaps {box area} {
      lassign $area x0 y0 x1 y1
      return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
    }
    foreach inst [$block getInsts] {
      if {[overlaps [$inst getBBox] $keepout]} {
        fault "instance [$inst getName] lies in the keep-out"
      }
    }
    set covered {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      lassign $keepout x0 y0 x1 y1
      if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
        lappend covered [[$box getTechLayer] getName]
      }
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
      if {$layer ni $covered} {
        fault "no routing blockage covers the keep-out on $layer"
      }
    }
    set placement_blocked 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      lassign $keepout x0 y0 x1 y1
      if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
        set placement_blocked 1
      }
    }
    if {!$placement_blocked} {
      fault "no hard placement blockage covers the keep-out"
    }
    # Signal wires in the keep-out are measured on the GDS (scripts/check_keepout.py), since a
    # wire's shapes cannot be listed from Tcl.
    lappend checked "keep-out"
  }

  # SCAN CHAINS
  # Each chain is followed from its scan_in pin, through any buffers, from scan flop to scan flop until
  # it meets its scan_out pin. Buffers on a Q net may also feed logic, so every branch is searched.
  proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dly* $master]} {
        lappend found {*}[scan_loads [[$inst findITerm X] getNet]]
      }
    }
    return $found
  }
  proc reaches_port {net port} {
    if {$port in [$net getBTerms]} {
      return 1
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ([string match sg13g2_buf* $master] || [string match sg13g2_dly* $master])} {
        if {[reaches_port [[[$iterm getInst] findITerm X] getNet] $port]} {
          return 1
        }
      }
    }
    return 0
  }
  set on_chain [dict create]
  foreach chain [setting RAST_SCAN_CHAINS] {
    set bit [lindex [split $chain :] 1]
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set length 0
    set reached 0
    while {$length <= 100000} {
      if {[reaches_port $net $scan_out]} {
        set reached 1
        break
      }
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        if {[llength $loads] > 1} {
          fault "scan chain $bit branches to [llength $loads] scan flops after $length flops"
        }
        break
      }
      set inst [lindex $loads 0]
      if {[dict exists $on_chain [$inst getName]]} {
        fault "scan chain $bit meets [$inst getName] a second time"
        break
      }
      incr length
      dict set on_chain [$inst getName] $bit
      set net [[$inst findITerm Q] getNet]
    }
    puts "$level: scan chain $bit holds $length flops"
    if {!$reached} {
      fault "scan chain $bit does not reach scan_out\[$bit\] (it stops after $length flops)"
    }
    if {$length > 2000} {
      fault "scan chain $bit holds $length flops, at most 2000"
    }
  }
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
      fault "scan flop [$inst getName] is on no chain"
      break
    }
  }
  lappend checked "scan chains"
}

if {[llength $faults]} {
  foreach text $faults {
    puts "FLOORPLAN FAULT ($level): $text"
  }
  puts "FLOORPLAN CHECK FAILED: $level, [llength $faults] faults"
  exit 1
}
puts "FLOORPLAN CHECK PASSED: $level ([join $checked {, }])"
