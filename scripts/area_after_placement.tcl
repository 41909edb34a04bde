proc load {path} {
  if {![file exists $path]} {
    puts "AREA FAILED: $path is missing"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc accumulate {name keys value} {
  upvar $name table
  if {[dict exists $table {*}$keys]} {
    set value [expr {[dict get $table {*}$keys] + $value}]
  }
  dict set table {*}$keys $value
}

proc area {master} {
  set scale [[$master getLib] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($scale * $scale)}]
}

# CLASSES
# Instances are told apart by the names that each tool gives the cells it inserts. The name may stand
# below the hierarchy of the cell it serves (u_fifo/hold12), and a clock buffer's name holds its net's
# (clkbuf_leaf_3_u_result/_3077_), so any level of the name may carry the prefix.
proc named {inst pattern} {
  foreach part [split [$inst getName] /] {
    if {[string match $pattern $part]} {
      return 1
    }
  }
  return 0
}

# A clock buffer hangs either under the clock port or under a clock gate's output.
proc clock_root {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return "from the clock port"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    if {[string match sg13g2_slgcp* [[$driver getMaster] getName]]} {
      return "behind clock gates"
    }
    if {[$driver findITerm A] eq "NULL"} {
      return "from the clock port"
    }
    set inst $driver
  }
}

proc class {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isFiller]} {
    return "fill and decap"
  } elseif {[string match sg13g2_slgcp* $cell]} {
    return "clock gates"
  } elseif {[named $inst delaybuf_*]} {
    return "clock latency-balancing buffers"
  } elseif {[named $inst clkload*]} {
    return "clock dummy loads"
  } elseif {[named $inst clkbuf_*]} {
    return "clock tree buffers, [clock_root $inst]"
  } elseif {[named $inst hold*]} {
    return "hold buffers"
  } elseif {[string match sg13g2_antenna* $cell]} {
    return "antenna diodes"
  } elseif {[string match sg13g2_tie* $cell]} {
    return "ties"
  }
  return "other inserted cells"
}

set placed [load $::env(RAST_AREA_PLACED)]
set final [load $::env(RAST_AREA_FINAL)]

# FREE CORE AREA
set scale [$placed getDbUnitsPerMicron]
set core [$placed getCoreArea]
set free [expr {double([$core dx]) * [$core dy] / ($scale * $scale)}]
foreach inst [$placed getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set free [expr {$free - double([$box getDX]) * [$box getDY] / ($scale * $scale)}]
  }
}

# CELL AREA OF EACH DATABASE
proc cell_area {block} {
  set total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![$master isFiller]} {
      set total [expr {$total + [area $master]}]
    }
  }
  return $total
}
set placed_area [cell_area $placed]
set final_area [cell_area $final]

# ADDED, RESIZED AND REMOVED
set before [dict create]
foreach inst [$placed getInsts] {
  dict set before [$inst getName] [$inst getMaster]
}
set count [dict create]
set added [dict create]
set masters [dict create]
set seen [dict create]
foreach inst [$final getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set name [$inst getName]
  dict set seen $name 1
  if {[dict exists $before $name]} {
    set old [dict get $before $name]
    if {[$old getName] ne [$master getName]} {
      set label [expr {[$master isFiller] ? "fill and decap" : "resized cells"}]
      dict incr count $label
      accumulate added [list $label] [expr {[area $master] - [area $old]}]
    }
    continue
  }
  set label [class $inst]
  dict incr count $label
  accumulate added [list $label] [area $master]
  accumulate masters [list $label [$master getName]] 1
}
foreach inst [$placed getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![dict exists $seen [$inst getName]]} {
    set label [expr {[$master isFiller] ? "fill and decap" : "removed cells"}]
    dict incr count $label
    accumulate added [list $label] [expr {-[area $master]}]
  }
}

# REPORT
puts [format "placed:  %s, %.0f um2 of cells, %.1f%% of %.0f um2 free core" \
  [file tail $::env(RAST_AREA_PLACED)] $placed_area [expr {100.0 * $placed_area / $free}] $free]
puts [format "final:   %s, %.0f um2 of cells, %.1f%%" \
  [file tail $::env(RAST_AREA_FINAL)] $final_area [expr {100.0 * $final_area / $free}]]
puts [format "%-42s %8s %12s %8s" class cells um2 points]
set sum 0.0
foreach label [lsort [dict keys $count]] {
  set value [dict get $added $label]
  puts [format "%-42s %8d %12.1f %8.2f" $label [dict get $count $label] $value [expr {100.0 * $value / $free}]]
  if {$label ne "fill and decap"} {
    set sum [expr {$sum + $value}]
  }
}
puts [format "%-42s %8s %12.1f %8.2f" "all but fill" "" $sum [expr {100.0 * $sum / $free}]]
foreach label [lsort [dict keys $masters]] {
  puts "$label: [dict get $masters $label]"
}

# CLOCK GATE SUBTREES
# Buffers and flops under each clock gate of the later database, grouped by gates of one shape.
proc subtree {net} {
  set buffers 0
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[named $inst clkbuf_*] || [named $inst delaybuf_*]} {
      lassign [subtree [[$inst findITerm X] getNet]] below flops_below
      incr buffers [expr {1 + $below}]
      incr flops $flops_below
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  return [list $buffers $flops]
}
set shapes [dict create]
foreach inst [$final getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    dict incr shapes [subtree [[$inst findITerm GCLK] getNet]]
  }
}
foreach shape [lsort -integer -index 1 [dict keys $shapes]] {
  lassign $shape buffers flops
  puts "[dict get $shapes $shape] clock gates, each with $flops flops under $buffers buffers"
}

# The classes must add up to the difference of the two cell areas.
if {abs($sum - ($final_area - $placed_area)) > 0.01} {
  puts [format "AREA FAILED: the classes add up to %.1f um2, the databases differ by %.1f um2" \
    $sum [expr {$final_area - $placed_area}]]
  exit 1
}
