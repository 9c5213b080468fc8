# ------------------------------------------------------------------------------
# eco_layers.tcl
# Global-route layers of an ECO round
# ------------------------------------------------------------------------------

# The signal layers and derating of the level's own global route. The
# partition's route hook also places its edge diodes, so an ECO round does
# not source it again. The rounds source this file at their own level, so
# its loop variables keep clear of the rounds' names (eco_spacing.tcl's
# layer).
source $::env(FASTROUTE_TCL)
if {[info exists ::env(SIGNAL_TOP_LAYER)]} {
  source $::env(FLOW_SCRIPTS)/signal_layers.tcl
}
if {[info exists ::env(ECO_LAYER_ADJUSTMENTS)]} {
  foreach {eco_layer eco_adjustment} $::env(ECO_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $eco_layer $eco_adjustment
  }
}
