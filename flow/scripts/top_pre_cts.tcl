# SRAM CLOCK PINS
# The tree builder would put the SRAMs on its macro tree with the tiles and clock them apart from the
# flops that capture their outputs. Their clock pins leave the clock net here, and the post-tree hook
# hangs each one on the register tree beside its capture flops.
set ::rast_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::rast_sram_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Disconnected [llength $::rast_sram_clocks] SRAM clock pins ahead of the tree"
