# Clock-tree arcs of a timing view, measured and written.
#
# A Liberty view's min_clock_tree_path and max_clock_tree_path arcs on a clock pin give the earliest
# and the latest arrival of that pin's edges at the level's sequential sinks. Here they are measured
# in the session that has loaded a level's routed database, its parasitics and its SDC: the clock
# pins of the registers and of the SRAMs that the clock reaches, and for each hardened block the
# clock pin's arrival plus the block's own arcs from its Liberty view. Arrivals count from the clock
# pin with the source latency set to zero; the SDC's on-chip variation derate is in them (early on
# the minimum, late on the maximum), as in sign-off's timing. Rise arcs count from the clock's rising
# edge, fall arcs from its falling edge.
#
# Procedures: lib_arc reads one arc of a Liberty file, measure gives the four figures of a clock pin,
# rewrite puts them into the text of a Liberty view, and compare checks a view against them.

namespace eval ::rast_arcs {}

proc ::rast_arcs::read_file {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Index of the brace that closes the group whose opening brace is at $open.
proc ::rast_arcs::group_end {text open} {
  set depth 0
  set length [string length $text]
  for {set at $open} {$at < $length} {incr at} {
    switch -- [string index $text $at] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return $at
        }
      }
    }
  }
  error "unbalanced braces after character $open"
}

# Start and end of the pin group named $pin (first and last character).
proc ::rast_arcs::pin_group {text pin} {
  set pattern [format {pin\s*\(\s*"?%s"?\s*\)\s*\{} [string map {[ \\[ ] \\]} $pin]]
  if {![regexp -indices $pattern $text match]} {
    error "no pin $pin in the view"
  }
  lassign $match start brace
  return [list $start [group_end $text $brace]]
}

# Library time unit in seconds.
proc ::rast_arcs::time_unit {text} {
  if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit]} {
    error "the view gives no time_unit of 1ps or 1ns"
  }
  return [dict get {ps 1e-12 ns 1e-9} $unit]
}

# Positions of the value of each cell_rise and cell_fall table of the pin's timing group of $type:
# a dict {rise {start end} fall {start end}} of the characters between the quotes.
proc ::rast_arcs::arc_positions {text pin type} {
  lassign [pin_group $text $pin] pin_start pin_end
  set at $pin_start
  while {[regexp -indices -start $at {timing\s*\(\s*\)\s*\{} $text match]} {
    lassign $match group_start brace
    if {$group_start > $pin_end} {
      break
    }
    set group_end [group_end $text $brace]
    set group [string range $text $group_start $group_end]
    if {[regexp "timing_type\\s*:\\s*\"?$type\"?\\s*;" $group]} {
      set positions {}
      foreach edge {rise fall} {
        set table [format {cell_%s\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([^"]*)"\s*\)} $edge]
        if {![regexp -indices $table $group -> value]} {
          error "the $type arc of pin $pin has no scalar cell_$edge"
        }
        lassign $value first last
        dict set positions $edge [list [expr {$group_start + $first}] [expr {$group_start + $last}]]
      }
      return $positions
    }
    set at [expr {$group_end + 1}]
  }
  error "pin $pin has no $type arc"
}

# One arc of a view in ns: type min_clock_tree_path or max_clock_tree_path, transition rise or fall.
proc ::rast_arcs::lib_arc {file pin type transition} {
  set text [read_file $file]
  set range [dict get [arc_positions $text $pin $type] $transition]
  set value [string range $text {*}$range]
  if {![string is double -strict $value]} {
    error "the $type cell_$transition of pin $pin in $file is '$value', not one number"
  }
  return [expr {$value * [time_unit $text] / 1e-9}]
}

# The clock whose source is the port.
proc ::rast_arcs::clock_of {port} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port} {
        return $clock
      }
    }
  }
  error "no clock is defined on port $port"
}

# Edge times of a clock in ns.
proc ::rast_arcs::edge_time {clock transition} {
  return [sta::time_sta_ui [[sta::find_clock [get_name $clock]] time $transition]]
}

# Sequential sinks of the clock on port $port: a list of {pin kind master}, kind register, macro or
# block. blocks is a dict from the master name of each hardened block to its Liberty view.
proc ::rast_arcs::sinks {port blocks} {
  set clock [clock_of $port]
  set name [get_name $clock]
  set sinks {}
  set seen {}
  set block [ord::get_db_block]
  foreach pin [all_registers -clock $name -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    # An integrated clock gate is a part of the tree, not a sink.
    if {[string match *lgcp* $master]} {
      continue
    }
    set full [get_full_name $pin]
    dict set seen $full 1
    # OpenSTA counts an SRAM or a hardened block with timing checks on its clock pin as a register.
    set db_master [[ord::get_db] findMaster $master]
    if {$db_master eq "NULL"} {
      error "no master $master in the database for sink $full"
    }
    if {[$db_master isBlock]} {
      set kind [expr {[dict exists $blocks $master] ? "block" : "macro"}]
    } else {
      set kind register
    }
    lappend sinks [list $full $kind $master]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
        continue
      }
      set full "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $seen $full]} {
        continue
      }
      set pin [get_pins $full]
      if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $name] < 0} {
        continue
      }
      dict set seen $full 1
      set kind [expr {[dict exists $blocks [$master getName]] ? "block" : "macro"}]
      lappend sinks [list $full $kind [$master getName]]
    }
  }
  return $sinks
}

# Earliest and latest arrival of each edge of the clock on port $port at its sinks, in ns after that
# edge at the port: a dict with min_rise, min_fall, max_rise, max_fall, each with a _sink naming the
# pin, and the counts registers, macros and blocks.
proc ::rast_arcs::measure {port blocks} {
  set clock [clock_of $port]
  set name [get_name $clock]
  set edges [dict create rise [edge_time $clock rise] fall [edge_time $clock fall]]
  set result [dict create registers 0 macros 0 blocks 0]
  foreach sink [sinks $port $blocks] {
    lassign $sink full kind master
    set pin [get_pins $full]
    set clocks [lmap c [get_property $pin clocks] {get_name $c}]
    if {$clocks ne [list $name]} {
      error "sink $full is reached by clocks {$clocks}, so its arrivals are not those of $name alone"
    }
    dict incr result [dict get {register registers macro macros block blocks} $kind]
    foreach bound {min max} {
      foreach transition {rise fall} {
        set arrival [get_property $pin arrival_${bound}_$transition]
        if {![string is double -strict $arrival]} {
          error "sink $full has no $bound $transition arrival ('$arrival')"
        }
        set latency [expr {$arrival - [dict get $edges $transition]}]
        if {$kind eq "block"} {
          set view [dict get $blocks $master]
          set inner [lib_arc $view [lindex [split $full /] end] ${bound}_clock_tree_path $transition]
          set latency [expr {$latency + $inner}]
        }
        set key ${bound}_$transition
        if {![dict exists $result $key] ||
            ($bound eq "min" && $latency < [dict get $result $key]) ||
            ($bound eq "max" && $latency > [dict get $result $key])} {
          dict set result $key $latency
          dict set result ${key}_sink $full
        }
      }
    }
  }
  if {![dict exists $result min_rise]} {
    error "clock $name on port $port reaches no sequential sink"
  }
  if {[dict get $result min_rise] <= 0 || [dict get $result min_fall] <= 0} {
    error "clock $name on port $port reaches a sink at or before its edge: [dict get $result min_rise_sink]"
  }
  return $result
}

proc ::rast_arcs::summary {port measured} {
  return [format "%s: min %.3f / %.3f ns, max %.3f / %.3f ns (rise / fall) over %d registers, %d SRAM clock pins and %d block clock pins; earliest %s, latest %s" \
    $port [dict get $measured min_rise] [dict get $measured min_fall] [dict get $measured max_rise] \
    [dict get $measured max_fall] [dict get $measured registers] [dict get $measured macros] \
    [dict get $measured blocks] [dict get $measured min_rise_sink] [dict get $measured max_rise_sink]]
}

# The Liberty text with the pin's clock-tree arcs set to the measured figures, and a comment before
# the pin that gives $note and the measurement.
proc ::rast_arcs::rewrite {text port measured note} {
  set scale [expr {1e-9 / [time_unit $text]}]
  set edits {}
  foreach bound {min max} {
    set positions [arc_positions $text $port ${bound}_clock_tree_path]
    foreach transition {rise fall} {
      set value [format %.5f [expr {[dict get $measured ${bound}_$transition] * $scale}]]
      lappend edits [list {*}[dict get $positions $transition] $value]
    }
  }
  # Replace from the end of the text backwards, so that earlier positions stay valid.
  foreach edit [lsort -integer -decreasing -index 0 $edits] {
    lassign $edit first last value
    set text [string replace $text $first $last $value]
  }
  lassign [pin_group $text $port] pin_start
  set comment "/* $note Measured [summary $port $measured]. */\n    "
  return "[string range $text 0 [expr {$pin_start - 1}]]$comment[string range $text $pin_start end]"
}

# Compares the pin's four arcs in a view with the measurement; prints one ARC line each and returns
# the number of arcs that differ by more than tolerance ns.
proc ::rast_arcs::compare {file port measured tolerance} {
  set errors 0
  foreach bound {min max} {
    foreach transition {rise fall} {
      set view [lib_arc $file $port ${bound}_clock_tree_path $transition]
      set want [dict get $measured ${bound}_$transition]
      set difference [expr {$view - $want}]
      set verdict ok
      if {abs($difference) > $tolerance} {
        set verdict FAILED
        incr errors
      }
      puts [format "ARC %s %s %s_clock_tree_path %s: view %.4f ns, measured %.4f ns, difference %+.4f ns (at most %.4f) %s" \
        [file tail $file] $port $bound $transition $view $want $difference $tolerance $verdict]
    }
  }
  return $errors
}
