source $::env(RAST_FLOW)/scripts/check_global_place.tcl

# CAPTURE FLOPS AND INPUT REGISTERS
# Held only for global placement, so that repair and legalisation may resize or nudge them later.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] isCore]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Released $released capture flops and input registers"
