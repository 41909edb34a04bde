# GLOBAL ROUTE CAPACITY
# Metal2 loses most to pin access and grid vias, so it is derated hardest. Capacity on upper layers is
# kept for the long nets.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 [expr {$::env(MAX_ROUTING_LAYER) eq "Metal5" ? 0.5 : 0.15}]
set_global_routing_layer_adjustment Metal4 0.15
if {$::env(MAX_ROUTING_LAYER) eq "Metal5"} {
  set_global_routing_layer_adjustment Metal5 0.15
}
