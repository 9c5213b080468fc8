# ------------------------------------------------------------------------------
# fastroute.tcl
# Global-route layers and capacity adjustments
# ------------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 carries most pin access, so it is derated most to keep detailed
# routing short. At 0.65 and 0.50, the 34 sample inputs, their port buffers,
# hold cells and edge diodes in the partition's 16 um wide placeable gap
# between the north SRAMs left 2 to 4 overflows there (run 32).
set_global_routing_layer_adjustment Metal2 0.60
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
if {$::env(MAX_ROUTING_LAYER) eq "TopMetal2"} {
  set_global_routing_layer_adjustment TopMetal2 0.15
}
