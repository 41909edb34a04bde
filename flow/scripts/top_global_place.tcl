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

# PIECE CHANNELS
# Their middles were blocked for global placement only (flow/scripts/top_place_guides.tcl).
source $::env(RAST_FLOW)/scripts/piece_channels.tcl
set boxes [piece_channel_boxes [ord::get_db_block]]
set opened 0
foreach blockage [[ord::get_db_block] getBlockages] {
  set box [$blockage getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $boxes} {
    odb::dbBlockage_destroy $blockage
    incr opened
  }
}
if {$opened != [llength $boxes]} {
  error "opened $opened piece channel blockages of [llength $boxes]"
}
puts "Opened $opened piece channels"

# TIE CELLS OF MACRO PINS (flow/scripts/macro_ties.tcl)
source $::env(RAST_FLOW)/scripts/macro_ties.tcl
