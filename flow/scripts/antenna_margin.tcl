# GATES NEAR THE CUMULATIVE ANTENNA LIMIT, AND DIODES BESIDE THEM
# Procedures of the repair stage (flow/scripts/top_eco.tcl), run on the detailed-routed top.
#
# The strict antenna deck (scripts/antenna_strict.sh) credits a gate's diffusion only on the layers
# through which it joins the gate, and counts the gate's Metal1 as well; OpenROAD's check_antennas
# reads the cumulative area ratio without the gate's Metal1, so a gate just under the limit there can
# stand just over it in the deck. In run clean-f1cd8e5 the input A0 of u_readout/_1252_ (a sg13g2_mux2_1
# at the end of a 500 um net) read 199.80 at Metal4 against the limit of 200 and 218.59 at Metal5,
# where its driver joins, in check_antennas, which passed it; the strict deck marked it at Metal4 to
# TopMetal2. The repair's ratio margin did not take it either.
#
# gates_near_antenna_limit reads check_antennas' verbose report of every net whose pins span more than
# 'span_um' and returns each input pin whose cumulative area ratio on a metal layer exceeds 'fraction'
# of 'limit' (the technology LEF's ANTENNACUMAREARATIO of the metal layers, 200) and that has no diode
# of its own net within 'radius_um'. add_gate_diodes puts a sg13g2_antennanp beside each such gate.
# The report goes through OpenROAD's logger, so it is captured with utl::redirectStringBegin
# (with_output_to_variable captures nothing of it); a net whose report cannot be read stops the stage.
# Scaling the layers' antenna area factor and running check_antennas once would be quicker, but the
# checker reads the rules at its first call in a session and keeps them, so that the plain check
# after it reads the scaled rules too. On clean-f1cd8e5's final layout, with 0.95 and nets over
# 40 um, it read 20,762 nets in 478 s and returned 24 gates, u_readout/_1252_/A0 among them.
proc gates_near_antenna_limit {block limit fraction radius_um span_um} {
  set span [ord::microns_to_dbu $span_um]
  set radius [ord::microns_to_dbu $radius_um]
  set found {}
  set read 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    set diodes {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
      if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend diodes [$box xMin] [$box yMin]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    if {[llength $xs] < 4} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] < $span} {
      continue
    }
    utl::redirectStringBegin
    check_antennas -net [$net getName] -verbose
    set text [utl::redirectStringEnd]
    if {![string match "*Net: *" $text]} {
      error "check_antennas gave no report for net [$net getName]"
    }
    incr read
    set pin ""
    set layer ""
    set ratio 0.0
    set worst [dict create]
    foreach line [split $text \n] {
      if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
        dict set worst $pin 0.0
      } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
      } elseif {[regexp {^\s*Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} {
      } elseif {[regexp {^\s*Required ratio:\s+([0-9.]+) \(Cumulative area\)} $line -> required]} {
        # A metal layer carries the plain limit until a diffusion (driver or diode) joins the gate
        # through that layer or one below it; from there on check_antennas credits it. Only layers
        # under the plain limit are read: there the deck's count exceeds check_antennas' by the gate's
        # Metal1 (run clean-f1cd8e5: 199.80 in check_antennas on Metal4, marked by the deck there).
        if {[string match *Metal* $layer] && abs($required - $limit) < 0.001 && $pin ne ""} {
          set share [expr {$ratio / $limit}]
          if {$share > [dict get $worst $pin]} {
            dict set worst $pin $share
          }
        }
      }
    }
    dict for {pin share} $worst {
      if {$share <= $fraction} {
        continue
      }
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        error "pin $pin of net [$net getName] not found"
      }
      set box [$iterm getBBox]
      set guarded 0
      foreach {dx dy} $diodes {
        if {abs($dx - [$box xMin]) + abs($dy - [$box yMin]) <= $radius} {
          set guarded 1
        }
      }
      # A diode beside the gate that the router joined only above the gate's own piece leaves that
      # piece uncredited, so a gate over the limit itself gets another diode even with one beside it
      # (run run-3b7f0da: u_binner/_13881_/B at 200.13 on Metal2 after its margin diode).
      if {!$guarded || $share > 1.0} {
        lappend found [list $iterm $share]
      }
    }
  }
  puts "Antenna margin: $read nets read, [llength $found] gates over [format %.0f [expr {$fraction * 100}]]% of the cumulative limit without a diode beside them"
  return $found
}

# Each input pin of 'gates' gets a sg13g2_antennanp on its net, put beside
# its cell and legalised with every other cell held in place. Returns the nets that gained a diode.
proc add_gate_diodes {block gates} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "no sg13g2_antennanp in the libraries"
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set nets {}
  set index 0
  foreach iterm $gates {
    set net [$iterm getNet]
    while {[$block findInst "ANTENNA_MARGIN_$index"] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master "ANTENNA_MARGIN_$index"]
    set box [[$iterm getInst] getBBox]
    $diode setLocation [$box xMax] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
    puts "Antenna margin: [$diode getName] on [$net getName] beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  return $nets
}

# One margin repair on the detailed-routed top: each gate of 'gates' (from gates_near_antenna_limit)
# gets a diode, the nets get new guides and are routed again with 'route_args'.
proc repair_antenna_margin {block gates route_args} {
  global_route -start_incremental
  set nets [add_gate_diodes $block [lmap gate $gates {lindex $gate 0}]]
  global_route -end_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}
