# The signal pins of a LEF macro against those of its Liberty cell, by name and direction. Returns the
# number of pins, or a message naming the first difference.
proc compare_pins {master lib_cell} {
  set lef_pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
      continue
    }
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
  set lib_pins {}
  set ports [$lib_cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    # write_timing_model lists the supplies as plain inputs.
    if {[$port is_pwr_gnd] || [$port bus_name] in $supplies} continue
    if {[$port is_bus]} {
      set bits [$port member_iterator]
      while {[$bits has_next]} {
        set bit [$bits next]
        dict set lib_pins [$bit bus_name] [get_property $bit direction]
      }
      $bits finish
    } else {
      dict set lib_pins [$port bus_name] [get_property $port direction]
    }
  }
  $ports finish
  set cell [$master getName]
  foreach {pin direction} $lef_pins {
    if {![dict exists $lib_pins $pin]} {
      return "LEF pin $cell/$pin is not in the Liberty cell [get_full_name $lib_cell]"
    }
    if {[dict get $lib_pins $pin] ne $direction} {
      return "pin $cell/$pin is $direction in the LEF and [dict get $lib_pins $pin] in [get_full_name $lib_cell]"
    }
  }
  foreach pin [dict keys $lib_pins] {
    if {![dict exists $lef_pins $pin]} {
      return "Liberty pin [get_full_name $lib_cell]/$pin is not in the LEF"
    }
  }
  return [dict size $lef_pins]
}
