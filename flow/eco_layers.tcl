# ------------------------------------------------------------------------------
# eco_layers.tcl
# Global-route layers of an ECO round
# ------------------------------------------------------------------------------

# The signal layers and derating of the level's own global route. The
# partition's route hook also places its edge diodes, so an ECO round does
# not source it again.
source $::env(FASTROUTE_TCL)
if {[info exists ::env(SIGNAL_TOP_LAYER)]} {
  source $::env(FLOW_SCRIPTS)/signal_layers.tcl
}
if {[info exists ::env(ECO_LAYER_ADJUSTMENTS)]} {
  foreach {layer adjustment} $::env(ECO_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
