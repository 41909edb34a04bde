proc fail {message} {
  puts "SUPPLY NETLIST CHECK FAILED: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set netlist [setting RAST_CHECK_NETLIST]
set design [setting RAST_CHECK_TOP]

# LINK ON THE ABSTRACTS
foreach lef [setting RAST_CHECK_LEFS] {
  read_lef $lef
}
if {[catch {
  read_verilog $netlist
  link_design $design
} message]} {
  fail "$netlist does not link on its LEF views: $message"
}
set block [ord::get_db_block]
foreach port {VDD VSS} type {POWER GROUND} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "$design in $netlist has no $port port"
  }
}

# SUPPLY PINS
# Every supply pin of every instance, SRAM array supplies included, is on VDD or VSS.
set joined 0
set instances 0
foreach inst [$block getInsts] {
  incr instances
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
    incr joined
  }
}
if {!$joined} {
  fail "$netlist joins no supply pin"
}
puts "SUPPLY NETLIST CHECK PASSED: $netlist, $instances instances, $joined supply pins on VDD and VSS"
