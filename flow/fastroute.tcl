# ------------------------------------------------------------------------------
# fastroute.tcl
# Global-route layers and capacity adjustments
# ------------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 carries most pin access, so it is derated most to keep detailed
# routing short.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
if {$::env(MAX_ROUTING_LAYER) eq "TopMetal2"} {
  set_global_routing_layer_adjustment TopMetal2 0.15
}
