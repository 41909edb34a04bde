# SRAM INPUT HOLD
# The SRAMs want their inputs held 0.37 ns past the clock at the fast corner, so about 60 data pins of
# the image banks need delay. Left to repair_timing, the delay went in ahead of logic that the pin
# shares with other paths: a 1.74 ns sg13g2_dlygate4sd3_1 in front of a bank pair's adder also slowed
# the lit-bit gather behind it, which then missed setup by 0.955 ns (run top-cl1, before its repair
# stage). Each such pin gets a delay cell of its own right in front of it.
set ::rast_sram_hold_index 0
proc repair_sram_input_hold {margin} {
  set block [ord::get_db_block]
  set inserted 0
  foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set slack [get_property $pin slack_min]
      if {$slack eq "INF" || $slack >= $margin} {
        continue
      }
      set need [expr {$margin - $slack}]
      if {$need <= 0.08} {
        set master sg13g2_dlygate4sd1_1
      } elseif {$need <= 0.16} {
        set master sg13g2_dlygate4sd2_1
      } else {
        set master sg13g2_dlygate4sd3_1
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      # Names stay unique across the tree's step and every repair round.
      while {[$block findInst "sram_hold_$::rast_sram_hold_index"] ne "NULL"
             || [$block findNet "sram_hold_net_$::rast_sram_hold_index"] ne "NULL"} {
        incr ::rast_sram_hold_index
      }
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] "sram_hold_$::rast_sram_hold_index"]
      set pin_net [odb::dbNet_create $block "sram_hold_net_$::rast_sram_hold_index"]
      $iterm disconnect
      $iterm connect $pin_net
      [$delay findITerm A] connect $net
      [$delay findITerm X] connect $pin_net
      set box [$iterm getBBox]
      $delay setLocation [$box xCenter] [$box yCenter]
      $delay setPlacementStatus PLACED
      incr inserted
    }
  }
  global_connect
  puts "SRAM input hold: $inserted delay cells in front of SRAM pins below $margin ns"
  return $inserted
}
