# HOLD, SETUP, SLEW, CAPACITANCE AND FANOUT ECO ON THE ROUTED TOP
# The top's timing is judged on extracted parasitics at both corners. Where it is met, the routed
# database stands as it is. Otherwise the misses are repaired in place, every signal wire is removed
# and the nets are routed again along the global route's guides, which are kept for unchanged nets;
# then the top is extracted and judged again, for at most RAST_ECO_ROUNDS rounds (default 3).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
source $::env(RAST_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set rounds [expr {[info exists ::env(RAST_ECO_ROUNDS)] ? $::env(RAST_ECO_ROUNDS) : 3}]
source $::env(RAST_FLOW)/scripts/sram_hold.tcl
source $::env(RAST_FLOW)/scripts/eco_close.tcl

# PARASITICS
# One extraction with the kit's rules, read at the slow corner with 1.12 times its capacitance and at
# the fast one with 0.88 times, the scales that sign-off's extraction writes into its SPEF headers.
define_process_corner -ext_model_index 0 X
set spef $::env(RESULTS_DIR)/6_eco.spef
proc extract_corners {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed "0,/^\\*C_UNIT .*/s//*C_UNIT $scale PF/" $spef > $spef.$corner
    if {[exec grep -m1 {^\*C_UNIT} $spef.$corner] ne "*C_UNIT $scale PF"} {
      error "no capacitance unit rewritten in $spef.$corner"
    }
    read_spef -corner $corner $spef.$corner
  }
}

proc judge {label} {
  puts "ECO $label:"
  report_worst_slack -min -digits 3
  report_worst_slack -max -digits 3
  report_tns -digits 3
  # Sign-off's electrical check holds fanout to Liberty's limit as well. sta::max_fanout_violation_count
  # crashed here (signal 11 in CheckFanouts::check), so the fanout misses are counted from the report.
  with_output_to_variable fanout_report {
    report_check_types -max_fanout -violators
  }
  set fanout [regexp -all {\(VIOLATED\)} $fanout_report]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + $fanout}]
  puts "ECO $label: $electrical slew, capacitance and fanout misses"
  # Sign-off's limit is 0.6 ns at the slow corner in shift (3% of 20 ns) and read 0.05 ns less than
  # this measure in run top-cl6 (0.861 against 0.911 ns), so the stage holds 0.5 ns.
  lassign [clock_spread] mean spread latest count
  puts [format "ECO %s: clock arrival of %d registers, mean %.3f ns, latest %s at +%.3f ns" \
    $label $count $mean $latest $spread]
  return [expr {[worst_slack -min] >= 0.0 && [worst_slack -max] >= 0.0 && $electrical == 0 && $spread <= 0.5}]
}

# Where the routed database meets the judgement, no round runs and it stands. The script is not
# sourced inside a procedure, so it cannot end early by return: OpenROAD stops on a return here.
extract_corners $spef
set met_before [judge before]
if {$met_before} {
  puts "ECO: setup, hold, slew and capacitance met on extracted parasitics, the routed database stands"
  close [open $::env(RESULTS_DIR)/6_eco.unchanged w]
  set rounds 0
}

# Global-route settings of flow/scripts/route_layers.tcl and flow/scripts/top_route.tcl (the diodes
# that top_route.tcl adds are in the database already)
source $::env(RAST_FLOW)/scripts/route_layers.tcl
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.25
set_routing_layers -clock Metal4-Metal5
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1]

for {set round 1} {$round <= $rounds} {incr round} {
  # REPAIR
  remove_fillers
  global_route -start_incremental

  # Drivers over a slew or capacitance limit with 1.15 times the slow corner's capacitance get a
  # stronger twin or a buffer (flow/scripts/eco_close.tcl), ahead of the repairs below, which then see
  # the new loads.
  size_electrical $spef 1.12 1.15
  # Gates without a stronger twin that drive long nets on failing setup paths get a buffer, which the
  # timing repair below, limited to sizing and pin swaps, cannot give them.
  buffer_weak_drivers 0.6

  # Slew and capacitance misses are buffered first: after global routing the top still had weak gates
  # driving up to 0.3 pF across the piece column (slew 2.8 ns). Setup is then repaired on the
  # extracted parasitics by sizing and pin swaps only: with extracted parasitics every rebuffering
  # failed (RSZ-0075) and removing a buffer crashed the resizer, and on placement estimates the routed
  # top showed 9 failing endpoints where the extraction showed 247. Nets that this round creates have
  # no extracted parasitics (the resizer falls back to wire loads), so the next round sizes them. It
  # chose sg13g2_buf_1 for them, which the reroute then showed driving up to 0.36 pF; with the two
  # smallest buffers barred here, a round on the database of round 3 reached setup -0.043 ns where
  # the round before it had -0.081 ns, and left 51 slew and capacitance misses where it had 66.
  # With those barred it took sg13g2_dlygate4sd3_1 as a fanout buffer instead (run top-cl6, round 1:
  # two in series on a binner net, 2.1 and 1.9 ns, setup -1.648 ns), so the delay cells are barred
  # too; the hold repair below uses them again.
  set repair_barred {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set_dont_use $repair_barred
  repair_design -verbose
  unset_dont_use $repair_barred
  # The design's own dont-use list stays in force.
  set_dont_use $::env(DONT_USE_CELLS)
  if {[worst_slack -max] < 0.0} {
    repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap" -verbose
  }
  # Sign-off's fast corner reads the extraction at 0.88 of its capacitance and missed hold by 16 ps
  # at one scan input after a round with 0.03 ns (run top-lead-signoff2).
  repair_sram_input_hold 0.05
  repair_timing -hold -hold_margin 0.05 -verbose
  detailed_placement
  check_placement -verbose

  # REROUTE
  # Changed nets get new guides; every other net keeps its own. Every signal wire is then removed and
  # routed again along the guides. An incremental round that removed the changed nets' wires alone
  # stopped in detailed routing: the router could not read back its own wires where they meet SRAM
  # pins and ports off the routing grid (DRT-1010 on 127 nets, none changed by the repair), and with
  # those wires removed as well its first pass reported 672,712 violations against the old wires. A
  # round that made all guides anew lost 2.3 ns of setup on nets that it routed longer.
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "ECO round $round: wires of $removed signal nets removed"
  detailed_route {*}$route_args
  # Antenna repair with the 20% margin of flow/scripts/top_antennas.tcl: the margin keeps a run at
  # 198.7 times its gate's area, which the kit's deck, counting the gate's Metal1 too, read as 200.2
  # against 200 (run top-cl6, runs/antenna_strict.rst), from standing. repair_antennas answered true
  # also where it had found nothing (run top-bd2, first round), so the three rounds of repair and
  # routing that it was allowed always ran, and the clean build of commit aff15d7 ended its second round with one
  # net over (22, 3 and 2 nets repaired; the last detailed route laid a Metal2 run of 314 times the
  # gate's area on u_replay/net23751), which failed sign-off's antenna check. Repair and routing now
  # repeat until check_antennas, which counts the nets over a plain limit, finds none, at most six
  # times, and the round reports what is left.
  set antenna_rounds 0
  while {1} {
    repair_antennas -ratio_margin 20
    detailed_route {*}$route_args
    incr antenna_rounds
    set antenna_left [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]
    if {$antenna_left == 0 || $antenna_rounds >= 6} {
      break
    }
  }
  puts "ECO round $round: $antenna_rounds antenna repairs, $antenna_left nets over an antenna limit"

  # FILL AND SUPPLIES
  filler_placement $::env(FILL_CELLS)
  global_connect
  # Written before extraction, which drops the router's patches: round 3's database, written after
  # it, failed sign-off's routing check with 16,896 Min_Area markers on Metal2 (run
  # top-lead3-signoff). The next round routes every net again, so only the last round's file stands.
  write_db $::env(RESULTS_DIR)/6_1_fill.odb

  # AFTER
  extract_corners $spef
  if {[judge "after round $round"]} {
    break
  }
}

if {!$met_before} {
  file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  close [open $::env(RESULTS_DIR)/6_eco.written w]
}
