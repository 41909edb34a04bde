proc fail {message} {
  puts stderr "FLAT TIMING FAILED: $message"
  exit 1
}

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc required_file {name} {
  set path [required $name]
  if {![file readable $path]} {
    fail "$name names $path, which cannot be read"
  }
  return $path
}

# The tile instance that holds a path's pin, or nothing for the top and its ports.
proc side {pin} {
  set name [get_full_name $pin]
  foreach tile $::tiles {
    if {[string first $tile/ $name] == 0} {
      return $tile
    }
  }
  return ""
}

# Groups are checked against the ends of each path, so that one which takes in other paths fails.
proc checked {class ends} {
  foreach end $ends {
    set from [side [get_property $end startpoint]]
    set to [side [get_property $end endpoint]]
    set found [expr {$from eq "" && $to eq "" ? "top" : $from eq $to ? "tile" : "boundary"}]
    if {$found ne $class} {
      fail "a $found path from [get_full_name [get_property $end startpoint]] is counted as $class"
    }
  }
  return $ends
}

# Slacks from paths are in ns, arrivals at a vertex in seconds.
proc worst_slack {what class args} {
  set ends [checked $class [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]]
  if {![llength $ends]} {
    fail "no path found for $what"
  }
  return [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
}

proc violations {class args} {
  set total 0.0
  set slacks {}
  set ends [find_timing_paths {*}$args -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0]
  foreach end [checked $class $ends] {
    set slack [get_property $end slack]
    if {$slack < 0} {
      dict set slacks [get_full_name [get_property $end endpoint]] $slack
    }
  }
  dict for {pin slack} $slacks {
    set total [expr {$total + $slack}]
  }
  return [list $total [dict size $slacks]]
}

# Every endpoint of a set of paths with its worst path: {endpoints worst start end violators tns}.
proc endpoint_summary {class args} {
  set worst {}
  set slacks {}
  foreach end [checked $class [find_timing_paths {*}$args -group_path_count 10000000 -endpoint_path_count 1]] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {[dict exists $slacks $pin] && [dict get $slacks $pin] <= $slack} continue
    dict set slacks $pin $slack
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [register [get_property $end startpoint]] [register [get_property $end endpoint]]]
    }
  }
  set total 0.0
  set count 0
  dict for {pin slack} $slacks {
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
  }
  return [list [dict size $slacks] {*}$worst $count $total]
}

proc register {pin} {
  regsub {/[^/]+$} [get_full_name $pin] {} name
  return $name
}

proc ns {value} {
  format %.3f $value
}

# SETTINGS
set corner [required RAST_FLAT_CORNER]
set mode [required RAST_MODE]
if {$corner ni {slow fast}} {
  fail "RAST_FLAT_CORNER is $corner, not slow or fast"
}
if {$mode ni {func shift}} {
  fail "RAST_MODE is $mode, not func or shift"
}
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set unannotated_limit 10
if {[info exists ::env(RAST_FLAT_UNANNOTATED)]} {
  set unannotated_limit $::env(RAST_FLAT_UNANNOTATED)
}
# RAST_FLAT_LOOP_ONLY=1 times the accumulate loops alone, for the loop report.
set loop_only [expr {[info exists ::env(RAST_FLAT_LOOP_ONLY)] && $::env(RAST_FLAT_LOOP_ONLY) eq "1"}]
set out [required RAST_FLAT_OUT]
file mkdir $out
set stem $out/flat_${corner}_$mode
set started [clock seconds]

# LIBRARIES
# The tile is read as gates, so its own Liberty view is never loaded here.
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
foreach library $libraries {
  if {![file readable $library]} {
    fail "Liberty file $library is missing"
  }
  read_liberty $library
}

# NETLISTS
set tile_netlist [required_file RAST_FLAT_TILE_NETLIST]
set top_netlist [required_file RAST_FLAT_TOP_NETLIST]
sta::redirect_string_begin
set linked [catch {
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design rast_top
} message]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {$linked} {
  fail "link_design rast_top: $message"
}
if {[regexp -line {^Warning.*not found.*} $link_log missing]} {
  fail "unlinked module ($missing)"
}
set unlinked [lmap cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} continue
  get_full_name $cell
}]
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances have no Liberty cell, first [lindex $unlinked 0]"
}

set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == rast_tile" *] { get_full_name $cell }]]
if {![llength $tiles]} {
  fail "rast_top holds no rast_tile instance"
}
set tile_cells {}
set tile_pattern {}
foreach tile $tiles {
  set pattern [string map {[ \\[ ] \\]} $tile]
  dict set tile_pattern $tile $pattern
  set cells [get_cells -quiet $pattern/*]
  if {![llength $cells]} {
    fail "$tile has no gates, so the tile netlist did not link into it"
  }
  lappend tile_cells {*}$cells
}
puts "LINKED [llength [get_cells -hierarchical *]] instances, [llength $tiles] tiles of [llength $tile_cells] cells"

# PARASITICS
# Every read is logged and judged. A name that is in the SPEF but not in the netlist means the two
# come from different layouts.
set spef_top [required_file RAST_FLAT_TOP_SPEF]
set spef_tile [required_file RAST_FLAT_TILE_SPEF]
set reads [list $spef_top {}]
foreach tile $tiles {
  lappend reads $spef_tile $tile
}
foreach {spef path} $reads {
  sta::redirect_string_begin
  if {$path eq ""} {
    set status [catch {read_spef $spef} read]
  } else {
    set status [catch {read_spef -path [dict get $tile_pattern $path] $spef} read]
  }
  set spef_log [sta::redirect_string_end]
  set mismatches [regexp -all -line {^Warning.* not found} $spef_log]
  puts "SPEF [file tail $spef] [expr {$path eq "" ? "rast_top" : $path}]: $mismatches names not in the netlist"
  if {$status || $read ne "1"} {
    puts -nonewline $spef_log
    fail "read_spef $spef failed: $read"
  }
  if {$mismatches > $unannotated_limit} {
    puts [join [lrange [split $spef_log \n] 0 9] \n]
    fail "$mismatches names of $spef are not in the netlist, more than $unannotated_limit"
  }
}

# A driver with no load needs no parasitics, which covers dummy clock loads and unread macro outputs.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set listed 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    incr listed
    if {$section eq "partial"} {
      lappend unannotated $name
    } elseif {$section eq "none"} {
      set driver [get_pins -quiet $name]
      if {[llength $driver]} {
        # A pin on no net, such as a dummy clock load's output, drives nothing.
        set net [get_nets -quiet -of_objects $driver]
        if {$net in {NULL {}}} continue
      } else {
        set net [get_nets -quiet $name]
      }
      if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend unannotated $name
      }
    }
  }
}
puts "UNANNOTATED [llength $unannotated] loaded drivers of $listed listed"
if {[llength $unannotated] > $unannotated_limit} {
  puts [join [lrange $unannotated 0 19] \n]
  fail "[llength $unannotated] loaded nets lack parasitics, more than $unannotated_limit"
}

# CONSTRAINTS
set ::clock_tree_built 1
source [required_file RAST_SDC]
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# PATH GROUPS
# Each path falls in exactly one of three groups, by where its ends lie. OpenSTA reports a path in
# every group whose group_path matches it, so each group names both of its ends.
set outside_cells [get_cells -filter "is_hierarchical == 0" *]
set top_starts [concat $outside_cells [all_inputs]]
set top_ends [concat $outside_cells [all_outputs]]
group_path -name tile -from $tile_cells -to $tile_cells
group_path -name boundary -from $tile_cells -to $top_ends
group_path -name boundary -from $top_starts -to $tile_cells
group_path -name top -from $top_starts -to $top_ends
report_checks -path_delay max -group_path_count 1 -format end > /dev/null

set summary [open $stem.tsv w]
puts $summary [join {corner mode group check value_ns tns_ns violators} \t]
set report [open $stem.rpt w]
puts $report "Flat timing of rast_top, corner $corner, mode $mode"
puts $report "tile netlist $tile_netlist"
puts $report "top netlist $top_netlist"
puts $report "tile SPEF $spef_tile"
puts $report "top SPEF $spef_top\n"

# SLACK BY GROUP
set classes {tile {} boundary {} top {}}
foreach group [lsort -unique [sta::path_group_names]] {
  set class [expr {$group in {tile boundary} ? $group : "top"}]
  dict lappend classes $class $group
}
puts $report [format "%-10s %-6s %10s %10s %10s" group check worst_ns tns_ns violators]
foreach {class groups} [expr {$loop_only ? {} : $classes}] {
  foreach {check delay} {setup max hold min} {
    set worst {}
    set total 0.0
    set count 0
    foreach group $groups {
      if {![llength [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]]} continue
      lappend worst [worst_slack "$group $check" $class -path_group [list $group] -path_delay $delay]
      lassign [violations $class -path_group [list $group] -path_delay $delay] group_total group_count
      set total [expr {$total + $group_total}]
      incr count $group_count
    }
    if {![llength $worst]} {
      fail "no $check path found among the $class paths"
    }
    set worst [tcl::mathfunc::min {*}$worst]
    puts $summary [join [list $corner $mode $class $check [ns $worst] [ns $total] $count] \t]
    puts $report [format "%-10s %-6s %10s %10s %10d" $class $check [ns $worst] [ns $total] $count]
  }
}
flush $summary

# ACCUMULATE LOOP
# Bank read, word mux, saturating add and write in one cycle, from the 1,024 word flops back to them.
# The clock is taken where the top's tree enters each tile (the first gates on its clk pin).
puts $report "\nAccumulate loop and clock arrival per tile instance"
puts $report [format "%-18s %6s %10s %10s %10s %10s %10s %10s" instance flops setup_ns hold_ns clock_early clock_late \
  loop_early loop_late]
set loop_table [open ${stem}_loop.tsv w]
puts $loop_table [join {corner mode instance flops setup_ns setup_from setup_to setup_endpoints setup_violators
  hold_ns hold_from hold_to hold_endpoints hold_violators clock_pin_early_ns clock_pin_late_ns loop_clock_early_ns
  loop_clock_late_ns} \t]
set loop_paths {}
foreach tile $tiles {
  set pattern [dict get $tile_pattern $tile]
  set words [get_cells -quiet $pattern/g_bank*.u_bank/g_word*.value*\$_DFF_P_]
  if {![llength $words]} {
    fail "$tile has no accumulator word flops"
  }
  # Only the data inputs end the loop. The scan inputs of the same flops take the chain from word to word.
  set data_pins [lmap word $words { $word find_pin D }]
  set checks {}
  foreach {check delay} {setup max hold min} {
    set found [endpoint_summary tile -from $words -to $data_pins -path_delay $delay]
    if {![lindex $found 0]} {
      fail "no $check path found in the accumulate loop of $tile"
    }
    dict set checks $check $found
  }
  lassign [dict get $checks setup] setup_endpoints setup setup_from setup_to setup_count setup_total
  lassign [dict get $checks hold] hold_endpoints hold hold_from hold_to hold_count hold_total
  puts $summary [join [list $corner $mode $tile loop_setup [ns $setup] [ns $setup_total] $setup_count] \t]
  puts $summary [join [list $corner $mode $tile loop_hold [ns $hold] [ns $hold_total] $hold_count] \t]
  lappend loop_paths [list $words $data_pins]

  set entry_pins [get_pins -quiet -of_objects [get_nets -quiet $pattern/clk]]
  if {![llength $entry_pins]} {
    fail "$tile/clk reaches no gate"
  }
  puts "CLOCK ENTRY $tile: [join [lmap pin $entry_pins { get_full_name $pin }] {, }]"
  set arrivals {}
  foreach {pins group} [list $entry_pins entry [lmap word $words { $word find_pin CLK }] loop] {
    set early {}
    set late {}
    foreach pin $pins {
      set vertex [lindex [$pin vertices] 0]
      lappend early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
      lappend late [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
    }
    if {![llength $late]} {
      fail "no clock arrival at the $group pins of $tile"
    }
    lappend arrivals [ns [expr {1e9 * [tcl::mathfunc::min {*}$early]}]] [ns [expr {1e9 * [tcl::mathfunc::max {*}$late]}]]
  }
  lassign $arrivals entry_early entry_late loop_early loop_late
  foreach {check value} [list clock_early $entry_early clock_late $entry_late loop_clock_early $loop_early \
    loop_clock_late $loop_late] {
    puts $summary [join [list $corner $mode $tile $check $value {} {}] \t]
  }
  puts $loop_table [join [list $corner $mode $tile [llength $words] [ns $setup] $setup_from $setup_to $setup_endpoints \
    $setup_count [ns $hold] $hold_from $hold_to $hold_endpoints $hold_count $entry_early $entry_late $loop_early \
    $loop_late] \t]
  puts $report [format "%-18s %6d %10s %10s %10s %10s %10s %10s" $tile [llength $words] [ns $setup] [ns $hold] \
    $entry_early $entry_late $loop_early $loop_late]
}
close $loop_table
close $summary

# WORST PATHS
close $report
foreach {class groups} [expr {$loop_only ? {} : $classes}] {
  foreach {check delay} {setup max hold min} {
    foreach group $groups {
      set ends [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
      if {![llength $ends]} continue
      report_checks -path_group [list $group] -path_delay $delay -group_path_count 3 -endpoint_path_count 1 \
        -format end -digits 3 >> $stem.rpt
      report_checks -path_group [list $group] -path_delay $delay -group_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $stem.rpt
    }
  }
}
foreach tile $tiles ends $loop_paths {
  lassign $ends words data_pins
  foreach delay {max min} {
    report_checks -from $words -to $data_pins -path_delay $delay -group_path_count 1 \
      -format full_clock_expanded -digits 3 >> $stem.rpt
  }
}

puts "FLAT TIMING $corner $mode done in [expr {[clock seconds] - $started}] s, summary $stem.tsv"
