# BUFFER CHAINS
# repair_timing strings single-fanout rebuffer cells on side paths: after the tree of run top-cl5 the
# walker of engine 0 had chains of 43 and 36 sg13g2_buf_1 and sg13g2_buf_2, and after global routing
# another of 49, whose 6.5 ns made the path through them the worst of the top (-1.98 ns on global-route
# parasitics) while its hold slack stood at +2.26 ns. remove_buffer_chains takes out every run of at
# least four such cells, each driving exactly one buffer or the chain's end, and returns their count.
proc rast_out_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc rast_is_rebuffer {inst} {
  return [expr {[string match *rebuffer* [$inst getName]] &&
                [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

# The rebuffer that this net drives as its only load, or NULL
proc rast_next_rebuffer {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [rast_is_rebuffer [lindex $loads 0]]} {
    return [lindex $loads 0]
  }
  return NULL
}

proc remove_buffer_chains {{shortest 4}} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![rast_is_rebuffer $inst]} {
      continue
    }
    # Chains are walked from their first cell: skip a cell that a single-fanout rebuffer drives.
    set input_net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    set skip 0
    if {$input_net ne "NULL"} {
      foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal] && [rast_is_rebuffer [$iterm getInst]] &&
            [rast_next_rebuffer $input_net] eq $inst} {
          set skip 1
        }
      }
    }
    if {$skip} {
      continue
    }
    set chain [list $inst]
    while {[set next [rast_next_rebuffer [rast_out_net [lindex $chain end]]]] ne "NULL"} {
      lappend chain $next
    }
    if {[llength $chain] >= $shortest} {
      lappend chained {*}$chain
    }
  }
  if {[llength $chained] == 0} {
    puts "Buffer chains: none of $shortest or more rebuffer cells"
    return 0
  }
  set cells [lmap inst $chained {sta::find_instance [$inst getName]}]
  if {"NULL" in $cells || "" in $cells || [llength $cells] != [llength $chained]} {
    error "buffer chains: not every chained cell found in the timing graph"
  }
  remove_buffers {*}$cells
  puts "Buffer chains: removed [llength $chained] rebuffer cells in chains of $shortest or more"
  return [llength $chained]
}
