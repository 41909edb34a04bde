# Scan chains are stitched by location once global placement has spread the flops. RAST_SCAN_CHAINS lists
# clock:bit for every chain, RAST_SCAN_SIDE the edge that holds the scan pins.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# CLOCK DOMAINS
# Each scan flop belongs to the clock port that reaches its CLK pin through buffers and clock gates.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      lappend sinks $inst
    } elseif {[string match sg13g2_*gcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks {*}[clock_sinks [[$inst findITerm GCLK] getNet]]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$out getNet]]
        }
      }
    }
  }
  return $sinks
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# CHAIN ORDER
# The flops of one domain are cut into bands along the scan edge, one band a chain. Each chain runs
# away from the edge through the near half of its band and back through the far half, in columns
# 30 um wide that alternate direction, so that both of its ends lie by the scan pins.
proc order_chains {flops count side} {
  set across [expr {$side eq "west" ? 1 : 0}]
  set along [expr {1 - $across}]
  set sorted [lsort -real -index $across [lmap inst $flops {list {*}[location $inst] $inst}]]
  set per_chain [expr {int(ceil([llength $sorted] / double($count)))}]
  set chains {}
  for {set first 0} {$first < [llength $sorted]} {incr first $per_chain} {
    set band [lrange $sorted $first [expr {$first + $per_chain - 1}]]
    set half [expr {[llength $band] / 2}]
    set outward [snake [lrange $band 0 [expr {$half - 1}]] $along $across increasing]
    set inward [snake [lrange $band $half end] $along $across decreasing]
    lappend chains [concat $outward $inward]
  }
  return $chains
}

proc snake {points along across direction} {
  set columns [dict create]
  foreach point $points {
    dict lappend columns [expr {int([lindex $point $along] / 30.0)}] $point
  }
  set order {}
  set flip 0
  foreach column [lsort -integer -$direction [dict keys $columns]] {
    set members [lsort -real -index $across [dict get $columns $column]]
    if {$flip} {
      set members [lreverse $members]
    }
    lappend order {*}[lmap point $members {lindex $point 2}]
    set flip [expr {!$flip}]
  }
  return $order
}

# STITCHING
# A synchronizer's first stage never ends a chain, since the capture at scan_out would see a flop
# that may be metastable in functional use.
proc chain_tail_ok {inst} {
  foreach pattern $::env(RAST_SCAN_NOT_LAST) {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  return 1
}

set domains [dict create]
foreach chain $::env(RAST_SCAN_CHAINS) {
  lassign [split $chain :] clock bit
  dict lappend domains $clock $bit
}

set stitched 0
# The flops are taken in the order of their names. Sorted as handles, whose text holds a memory
# address, flops that share a coordinate came in an order that differed from run to run, and so did
# the chains and every stage after them (runs top-cl6 and clean-c0fb34c of one netlist).
proc by_name {insts} {
  set named [dict create]
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

dict for {clock bits} $domains {
  set flops [by_name [clock_sinks [[$block findBTerm $clock] getNet]]]
  set chains [order_chains $flops [llength $bits] $::env(RAST_SCAN_SIDE)]
  foreach bit $bits chain $chains {
    if {[llength $chain] > $::env(RAST_SCAN_MAX_LENGTH)} {
      error "scan chain $bit on $clock holds [llength $chain] flops, over $::env(RAST_SCAN_MAX_LENGTH)"
    }
    for {set turn 0} {$turn < [llength $chain] && ![chain_tail_ok [lindex $chain end]]} {incr turn} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }
    set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
    foreach inst $chain {
      foreach pin {SCD SCE} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
      }
      [$inst findITerm SCD] connect $previous
      [$inst findITerm SCE] connect $scan_enable
      set previous [[$inst findITerm Q] getNet]
    }
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    $scan_out disconnect
    $scan_out connect $previous
    puts "Scan chain $bit on $clock: [llength $chain] flops"
    incr stitched [llength $chain]
  }
}

# CLOCK GATES
# Synthesis tied the test enable of its own gates low. In shift it must pass the clock to every flop.
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm SCE]
    if {[$iterm getNet] ne $scan_enable} {
      $iterm disconnect
      $iterm connect $scan_enable
    }
  }
}

# Tie cells left without a load by the stitching go.
eliminate_dead_logic

set scan_flops [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_sdf*]]
if {$stitched != $scan_flops} {
  error "stitched $stitched of $scan_flops scan flops; the rest lie on no listed clock"
}
