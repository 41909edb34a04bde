# TIE CELLS OF MACRO PINS
# Sourced at the end of flow/scripts/top_global_place.tcl, once the piece channels are open. First
# tried in run top-tie1 (runs/antenna_strict.rst, section "Trial: tie cells beside their pins"): every
# tie net into a macro pin came within 46.4 um of its pin and the strict antenna deck found no marker;
# that run's repair stage met setup after a third round (run top-tie2).
# Global placement kept the rows along the SRAMs' pin edges closed, so the tie cells of the SRAMs'
# unused inputs (BIST ports, byte masks) were placed outside them, up to 485 um from their pins in
# run clean-aff15d7, and their long tie nets broke the strict antenna deck inside an SRAM (its input
# gate credits no driver diffusion there). Each tie cell that drives one macro pin now goes beside
# that pin, just outside the macro's edge nearest to it; detailed placement legalises it there.
proc place_macro_ties {block} {
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]] || [$inst isFixed]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if {$load ne $iterm} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
        continue
      }
      set load [lindex $loads 0]
      set pin [$load getBBox]
      set macro [[$load getInst] getBBox]
      set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set w [$master getWidth]
      set h [$master getHeight]
      # Distance to each edge of the macro, and the tie's lower-left corner just outside that edge.
      set sides [list \
        [list [expr {$py - [$macro yMin]}] [expr {$px - $w / 2}] [expr {[$macro yMin] - $h}]] \
        [list [expr {[$macro yMax] - $py}] [expr {$px - $w / 2}] [$macro yMax]] \
        [list [expr {$px - [$macro xMin]}] [expr {[$macro xMin] - $w}] [expr {$py - $h / 2}]] \
        [list [expr {[$macro xMax] - $px}] [$macro xMax] [expr {$py - $h / 2}]]]
      lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
      $inst setLocation $x $y
      incr moved
    }
  }
  return $moved
}
set moved [place_macro_ties [ord::get_db_block]]
if {$moved == 0} {
  error "no tie cell of a macro pin found"
}
puts "Placed $moved tie cells beside their macro pins"
