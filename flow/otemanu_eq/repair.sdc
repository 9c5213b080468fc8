# ------------------------------------------------------------------------------
# repair.sdc
# Top-level constraints for repair after the clock tree
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/otemanu_eq/func.sdc

# scan_en is left free in the flow only so that its tree is built. It is
# static in both modes and changes only between shift and capture, so no
# hold check starts from it. Without this the repair after the top's 6 ns
# tree chased 7,000 scan-enable pins (-6.3 ns).
set_false_path -hold -from [get_ports scan_en]

# The scan inputs feed only scan-data pins, which the functional mode never
# selects. Their hold is timed in shift mode, where every register is on
# clk_shift; here the first register of a chain on the divided clock missed
# by 4.7 ns against clk_core's input reference.
set_false_path -hold -from [get_ports scan_in*]

# The flow's two-corner sessions give clk_axi the slow corner's latency up
# to its divider at the fast corner too. The removal of the AXI registers'
# resets from axi_retime_n then read short there, and the repair after the
# tree padded axi_retime_n with eight delay cells (5.3 ns slow), which cost
# the single-cycle paths from the same register into the register bridge
# 0.047 ns (run 37). The cut applies to those sessions only. The hold round
# loads the fast corner alone (HOLD_CLOCKS set) and sees this removal,
# which sign-off read 0.081 ns short on run 37b while the cut held there too.
if {![info exists ::env(HOLD_CLOCKS)]} {
  set_false_path -hold -through [get_nets axi_retime_n] -to [get_clocks clk_axi]
}
