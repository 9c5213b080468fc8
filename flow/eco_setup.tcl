# ------------------------------------------------------------------------------
# eco_setup.tcl
# Setup repair by sizing with the slow corner alone
# ------------------------------------------------------------------------------

# The rounds with both corners loaded read the solver's path from
# u_result.write_data[4] to taps[0][2] at +0.147 ns after their repair on
# run 39's top, where sign-off, and this session with the slow corner alone,
# read -0.033 ns (four taps[k][2] endpoints missed). This round runs with the
# slow corner alone (CORNERS=slow), as sign-off times setup, and repairs the
# setup of registers by sizing cells only, with no buffer and no pin swap,
# so that every net keeps its route and its extracted parasitics and only
# the resized cells' pins are routed again. With pin swaps and a margin of
# 0.05 ns it stopped at +0.074 ns by the swapped nets' old parasitics, and
# sign-off read -0.003 ns after their new routes (run 39); with buffers the
# repair stopped on a net whose incremental global route it could not read
# (RSZ-0074). The margin is therefore 0.15 ns. Hold is not timed in this
# session: a cell sized up is faster at the fast corner too, which takes at
# most its own change of delay from the hold slack of the paths through it,
# and sign-off judges hold after it.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
read_db $::env(ECO_SOURCE)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/set_rc.tcl

if {$::env(CORNERS) ne "slow"} {
  error "eco_setup: runs with CORNERS=slow alone, not '$::env(CORNERS)'"
}

# Setup of the registers only: the output ports' budgets follow the tree
# and are judged by sign-off against their own references.
proc summary {label} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  sta::redirect_string_begin
  report_checks -path_delay max -to [all_registers -data_pins] -group_path_count 1 -format end -digits 3
  set report [sta::redirect_string_end]
  set registers ""
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+)\s+\((VIOLATED|MET)\)} $line -> pin slack]} {
      if {$registers eq "" || $slack < $registers} { set registers $slack }
    }
  }
  if {$registers eq ""} { error "eco_setup: no register endpoint in the setup report" }
  puts [format "%-9s setup at registers %8.3f ns (all endpoints %8.3f ns)" $label $registers $worst]
}

read_spef -corner slow $::env(RESULTS_DIR)/eco_before_slow.spef
summary extracted

# ------------------------------------------------------------------------------
# Snapshot of pins and places
# ------------------------------------------------------------------------------

snapshot_layout
remove_fillers
source $::env(FLOW_SCRIPTS)/eco_layers.tcl
global_route -start_incremental

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The output ports are left out of the repair, as above.
set_false_path -setup -to [all_outputs]
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffering -skip_buffer_removal \
  -skip_gate_cloning -skip_pin_swap -skip_last_gasp -verbose
summary repaired

# ------------------------------------------------------------------------------
# Placement of the resized cells
# ------------------------------------------------------------------------------

place_edited_cells eco_setup

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

unroute_changed_nets eco_setup
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
route_with_antenna_repair

# ------------------------------------------------------------------------------
# Fill and result
# ------------------------------------------------------------------------------

write_filled_result
