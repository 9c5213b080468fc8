# ------------------------------------------------------------------------------
# eco_hold.tcl
# Hold repair of chosen clocks with one corner loaded
# ------------------------------------------------------------------------------

# With both corners in one session a divided clock takes the slow corner's
# latency at the fast corner too, so the rounds before leave the hold of
# clk_axi to sign-off (ECO_HOLD_SKIP_CLOCKS). Run 32's sign-off then found
# 13 endpoints on clk_axi short of hold, by up to 0.286 ns at the slow corner
# and 0.189 ns at the fast one, and the shift-mode input axi_aresetn short by
# 0.133 ns. This round runs with the fast corner alone (CORNERS=fast), where
# clk_axi has its own latency, and repairs hold of HOLD_CLOCKS only (the
# top's clk_axi and clk_axi_port, the reference of the AXI4-Lite port
# budgets). A delay
# cell adds more at the slow corner than at the fast one, and the same paths
# have over 4.6 ns of setup slack there.
#
# Inputs in HOLD_PAD_PORTS get one delay cell after their port buffer, for
# hold in shift mode, which this session's functional SDC does not time.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
read_db $::env(ECO_SOURCE)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/set_rc.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {$::env(CORNERS) ne "fast"} {
  error "eco_hold: runs with CORNERS=fast alone, not '$::env(CORNERS)'"
}
foreach name {HOLD_CLOCKS HOLD_PAD_PORTS} {
  if {![info exists ::env($name)]} { error "eco_hold: $name is not set" }
}

proc summary {label} {
  puts [format "%-9s setup %8.3f ns (TNS %9.3f)  hold %8.3f ns (TNS %8.3f)" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

read_spef -corner fast $::env(RESULTS_DIR)/eco_before_fast.spef
summary extracted

# ------------------------------------------------------------------------------
# Snapshot of pins and places
# ------------------------------------------------------------------------------

snapshot_layout
remove_fillers
source $::env(FLOW_SCRIPTS)/eco_layers.tcl
global_route -start_incremental

# ------------------------------------------------------------------------------
# Hold pads on inputs
# ------------------------------------------------------------------------------

set delay_cell [lindex [get_lib_cells */sg13g2_dlygate4sd3_1] 0]
set padded 0
foreach name $::env(HOLD_PAD_PORTS) {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "eco_hold: no port $name" }
  set net [$bterm getNet]

  # Past the port buffer, where the flow placed one; diodes are no loads.
  set loads {}
  foreach iterm [$net getITerms] {
    if {![string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} { error "eco_hold: input $name has no load" }
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match "sg13g2_buf_*" [[$first getMaster] getName]]} {
    set net [[$first findITerm X] getNet]
  }
  lassign [$first getLocation] x y
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $delay_cell \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name "eco_hold_port_pad_[$net getId]" -net_name "eco_hold_port_net_[$net getId]"
  puts "eco_hold: $name padded after [$first getName]"
  incr padded
}
puts "eco_hold: $padded inputs padded"

# The edits' nets are estimated from placement, and every other net takes
# its extracted parasitics again (as in eco.tcl).
estimate_parasitics -placement
read_spef -corner fast $::env(RESULTS_DIR)/eco_before_fast.spef
summary estimate

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Hold of every other clock was repaired by the rounds before and is left as
# it stands.
foreach clock [all_clocks] {
  set name [get_property $clock full_name]
  if {$name ni $::env(HOLD_CLOCKS)} {
    set_false_path -hold -to $clock
  } else {
    puts "eco_hold: hold of $name repaired"
  }
}
repair_timing -hold -hold_margin 0.08 -verbose
summary repaired

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

place_edited_cells eco_hold

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

unroute_changed_nets eco_hold
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
route_with_antenna_repair

# ------------------------------------------------------------------------------
# Fill and result
# ------------------------------------------------------------------------------

write_filled_result
