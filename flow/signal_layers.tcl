# ------------------------------------------------------------------------------
# signal_layers.tcl
# Signal routing layers of the partition from global routing on
# ------------------------------------------------------------------------------

# The partition's signals stay on Metal2 to SIGNAL_TOP_LAYER, so that
# TopMetal1 holds only its supply straps. The top's global router gives
# TopMetal2 no capacity over a block whose abstract obstructs all of
# TopMetal1 (run 17), and the abstract can leave TopMetal1 free only when
# no signal of the partition uses it. The floorplan and the placer's
# congestion estimate keep MIN_ROUTING_LAYER to MAX_ROUTING_LAYER. The
# layers are stored in the database, so detailed routing and the ECO follow.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(SIGNAL_TOP_LAYER)
