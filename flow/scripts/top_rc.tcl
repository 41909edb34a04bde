# LAYER PARASITICS OF THE TOP (LAYER_PARASITICS_FILE)
# The platform's estimate is one set of values for every corner with 2 ohm per cut on Via1 to Via4.
# Sign-off extracts the slow corner with 1.12 times the capacitance and the fast one with 0.88 times,
# and gives each cut of Via1 to Via4 20 ohm, TopVia1 4 ohm and TopVia2 2.2 ohm. The routed top read
# 3.06 ns worse at sign-off than its placement estimate (0.10 ns), with loads up to twice the estimate
# on long nets (run record: clock tree of the top). Here each corner's estimate takes sign-off's
# scale and cut resistance over the platform's layer values; the detours that routing adds are left to
# the repair after global routing, which sees them. Clock wires take the mean of Metal4 and Metal5,
# where they are routed.
set rast_layers {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
# kOhm per cut, as the platform gives them
set rast_cuts {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3}
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer resistance capacitance} $rast_layers {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  foreach {cut resistance} $rast_cuts {
    set_layer_rc -corner $corner -via $cut -resistance $resistance
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
  # Clock nets are routed on Metal4 and Metal5 (flow/scripts/top_route.tcl)
  set_wire_rc -corner $corner -clock -layers {Metal4 Metal5}
}
