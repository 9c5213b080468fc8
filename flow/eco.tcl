# ------------------------------------------------------------------------------
# eco.tcl
# Timing and design-rule ECO on the routed partition
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
read_db $::env(ECO_SOURCE)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
# the platform's wire RC, with values fitted to extraction for the routing
# layers (scripts/calibrate_rc.py)
source $::env(FLOW_SCRIPTS)/set_rc.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Parasitics of the routed layout
# ------------------------------------------------------------------------------

# extract.tcl wrote them in a session of its own, because extraction
# rewrites the router's wires in the database.
proc summary {label} {
  puts [format "%-8s setup %8.3f ns (TNS %9.3f)  hold %8.3f ns (TNS %8.3f)" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

read_spef -corner slow $::env(RESULTS_DIR)/eco_before_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/eco_before_fast.spef
summary before

# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------

# Brackets in an instance name are lost between SPEF and the timer, which
# then leaves the instance's nets without parasitics. Earlier scan stitching
# named the scan-out buffers after their ports. They are renamed once the
# parasitics are read, which keeps them by instance.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^scan_out_buffer_scan_out\[(\d+)\]$} $name -> index]} {
    $inst rename "scan_out${index}_buffer"
  }
}

# ------------------------------------------------------------------------------
# Snapshot of pins and places
# ------------------------------------------------------------------------------

snapshot_layout

# The incremental global route starts from the routed layout, and gives the
# repair parasitics for the nets that it changes.
remove_fillers
source $::env(FLOW_SCRIPTS)/eco_layers.tcl
global_route -start_incremental

# ------------------------------------------------------------------------------
# Clock fanout
# ------------------------------------------------------------------------------

# The kit limits fanout to 8 on clock nets too. A clock buffer over the limit
# is cloned, and its sinks are shared between the copies by location, so
# that every sink keeps the same depth in the tree.
set clone_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {![string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] <= 8} continue
  set source [$driver getInst]
  if {![string match "sg13g2_buf_*" [[$source getMaster] getName]]} continue

  set keyed {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend keyed [list $x $sink]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set groups [expr {([llength $sinks] + 7) / 8}]
  set share  [expr {([llength $sinks] + $groups - 1) / $groups}]
  for {set group 1} {$group < $groups} {incr group} {
    set copy [odb::dbInst_create $block [$source getMaster] "[$source getName]_clone$group"]
    $copy setLocation {*}[$source getLocation]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$source findITerm A] getNet]
    set copy_net [odb::dbNet_create $block "[$net getName]_clone$group"]
    $copy_net setSigType CLOCK
    [$copy findITerm X] connect $copy_net
    foreach entry [lrange $keyed [expr {$group * $share}] [expr {($group + 1) * $share - 1}]] {
      set sink [lindex $entry 1]
      $sink disconnect
      $sink connect $copy_net
    }
    incr clone_count
  }
}
puts "eco: $clone_count clock buffer clones"

# ------------------------------------------------------------------------------
# SRAM clock advance
# ------------------------------------------------------------------------------

# The tree builder balances each SRAM's clock pins to the registers' through
# a chain of delay buffers (delaybuf_*), so an SRAM is clocked up to 0.8 ns
# after the registers that take its read data, whose clock-to-output is
# 6.8 ns at the slow corner (run 16: -0.297 ns into the BIST engine's
# capture registers). The last buffers of such a chain are bypassed one at
# a time while the SRAM's read paths miss the margin and its inputs keep
# setup and hold slack to spare. A delay buffer left with one sink is
# bypassed by moving that sink to the buffer's input net.
proc pin_slack {inst kind direction} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction==$direction"] {
    set name [get_property $pin lib_pin_name]
    if {[string match *CLK* $name]} continue
    set slack [get_property $pin $kind]
    if {$slack eq "" || [string is alpha $slack]} continue
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}

proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return ""
}

set read_margin  0.15
set input_margin 0.5
set advanced 0
foreach inst [$block getInsts] {
  if {![string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} continue
  set sta_inst [sta::find_instance [$inst getName]]
  while {1} {
    set read  [pin_slack $sta_inst slack_max output]
    set setup [pin_slack $sta_inst slack_max input]
    set hold  [pin_slack $sta_inst slack_min input]
    if {$read >= $read_margin} break
    set buffer [clock_driver [$inst findITerm A_CLK]]
    if {$buffer eq "" || ![string match "delaybuf_*" [$buffer getName]]} break
    set out_net [[$buffer findITerm X] getNet]
    set in_net  [[$buffer findITerm A] getNet]
    set sinks {}
    foreach iterm [$out_net getITerms] {
      if {![$iterm isOutputSignal]} { lappend sinks $iterm }
    }
    # every sink of the buffer must be a clock pin of this SRAM
    set own 1
    foreach iterm $sinks {
      if {[$iterm getInst] ne $inst} { set own 0 }
    }
    if {!$own || $setup < $input_margin + 0.1 || $hold < 0.0} break
    puts [format "eco: %s read %.3f inputs %.3f hold %.3f, bypass %s" [$inst getName] $read $setup $hold [$buffer getName]]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $in_net
    }
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
    incr advanced
  }
  puts [format "eco: %s read slack %.3f ns" [$inst getName] [pin_slack $sta_inst slack_max output]]
}
puts "eco: $advanced SRAM clock delay buffers bypassed"

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Inputs named in ECO_BUFFER_INPUTS get a port buffer in the first round.
# Scan stitching after placement joined the top's first scan input
# straight to its first register, after the flow had buffered its ports
# (run 25).
set sizing_only [expr {[info exists ::env(ECO_SIZING_ONLY)] && $::env(ECO_SIZING_ONLY) eq "1"}]
if {[info exists ::env(ECO_BUFFER_INPUTS)] && !$sizing_only} {
  set port_buffer [lindex [get_lib_cells */sg13g2_buf_2] 0]
  set dbu [$block getDbUnitsPerMicron]
  foreach name $::env(ECO_BUFFER_INPUTS) {
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $port_buffer -net [get_nets [[$bterm getNet] getName]] \
      -location [list $x $y] -buffer_name "eco_input_[[$bterm getNet] getId]"
    puts "eco: buffer on input $name"
  }
}

# ------------------------------------------------------------------------------
# Hold pads on inputs
# ------------------------------------------------------------------------------

# Inputs named in ECO_HOLD_PADS (pattern:count) get that many delay cells
# after their port buffer. Their hold misses are against registers on
# clk_axi, whose hold this two-corner session misreads and skips, so the
# count comes from sign-off's one-corner figures (run 25: up to -0.389 ns
# on the AXI inputs in shift mode). A sg13g2_dlygate4sd3_1 adds 0.24 ns or
# more at the fast corner. The pads are kept from later repair by
# dont_touch, which also keeps global_connect off them, so their supply
# pins are joined here. Like the port buffers above, they are added in the
# first round only.
if {[info exists ::env(ECO_HOLD_PADS)] && !$sizing_only} {
  set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set power_net    [$block findNet VDD]
  set ground_net   [$block findNet VSS]
  set padded 0
  foreach entry $::env(ECO_HOLD_PADS) {
    if {![regexp {^(.+):(\d+)$} $entry -> pattern count]} {
      error "eco: hold pad entry '$entry' is not pattern:count"
    }
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      error "eco: hold pad pattern '$pattern' matches no port"
    }
    foreach port $ports {
      set name [get_property $port full_name]
      set net [[$block findBTerm $name] getNet]

      # Antenna diodes stay on the port's net and do not count as loads.
      set loads {}
      foreach iterm [$net getITerms] {
        if {![string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 0} {
        puts "eco: input $name has no load, no pad"
        continue
      }
      set first [[lindex $loads 0] getInst]
      if {[llength $loads] == 1 && [string match "sg13g2_buf_*" [[$first getMaster] getName]]} {
        set net [[$first findITerm X] getNet]
      }
      set location [$first getLocation]
      for {set index 1} {$index <= $count} {incr index} {
        set sinks {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] &&
              ![string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks $iterm
          }
        }
        set pad [odb::dbInst_create $block $delay_master "eco_hold_pad_[$net getId]_$index"]
        $pad setLocation {*}$location
        $pad setPlacementStatus PLACED
        set pad_net [odb::dbNet_create $block "eco_hold_pad_net_[$net getId]_$index"]
        foreach sink $sinks {
          $sink disconnect
          $sink connect $pad_net
        }
        [$pad findITerm A] connect $net
        [$pad findITerm X] connect $pad_net
        [$pad findITerm VDD] connect $power_net
        [$pad findITerm VSS] connect $ground_net
        $pad setDoNotTouch 1
        set net $pad_net
        incr padded
      }
    }
  }
  puts "eco: $padded hold pads on inputs"
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Nets that the repair changes lose their extracted parasitics, and are
# estimated from placement until they are routed again, so the margins are
# wider than the flow's.
# The repair re-estimates each net that it changes from its placement, and
# only does so when the session's parasitics come from an estimate. Without
# one, a buffered net kept its whole extracted load on the driver's side and
# the new net had none (run 19: the ECO's own -0.879 ns, sign-off -0.940).
# The estimate is made after the last edit by odb, since the repair stops on
# nets changed after it (EST-0104), and the extracted parasitics then replace
# it for every net in the SPEF. The scan-out buffers renamed above, the clock
# clones and the SRAM clocks moved above keep the estimate.
if {!$sizing_only} {
  estimate_parasitics -placement
  read_spef -corner slow $::env(RESULTS_DIR)/eco_before_slow.spef
  read_spef -corner fast $::env(RESULTS_DIR)/eco_before_fast.spef
  summary estimate
}

# With both corners in one session, a divided clock takes the slow corner's
# latency up to its divider at the fast corner too, so its hold reads up to
# 3 ns short that the fast corner alone meets (the top's clk_axi: -3.151 ns
# with both corners, met with the fast corner alone, run 22). Hold of the
# clocks named here is left out of this session's repair only; sign-off
# judges it with one corner loaded.
if {[info exists ::env(ECO_HOLD_SKIP_CLOCKS)]} {
  foreach clock $::env(ECO_HOLD_SKIP_CLOCKS) {
    set_false_path -hold -to [get_clocks $clock]
    puts "eco: hold of $clock left to the one-corner sign-off"
  }
}

# Setup from the ports in ECO_SETUP_SKIP (ports:clock) to registers of the
# clock named is left out of this session's repair. Scan inputs feed only
# scan-data pins, which the functional mode never selects. The top's chain
# 20 begins on a clk_axi register behind three hold pads (ECO_HOLD_PADS).
# This session, with both corners loaded, gives clk_axi the slow corner's
# latency up to its divider at the fast corner too, and read that setup at
# -1.2 ns, where sign-off, one corner at a time, read +2.330 ns in
# functional mode and at least +9.4 ns in shift mode (run 37b).
# repair_timing then spent its passes on that endpoint: the solver's path
# from u_result.write_data[4] to taps[2][0] kept -0.029 ns at sign-off.
if {[info exists ::env(ECO_SETUP_SKIP)]} {
  foreach entry $::env(ECO_SETUP_SKIP) {
    if {![regexp {^(.+):([^:]+)$} $entry -> ports clock]} {
      error "eco: setup skip entry '$entry' is not ports:clock"
    }
    set from [get_ports $ports]
    if {[llength $from] == 0} { error "eco: setup skip entry '$entry' names no port" }
    set_false_path -setup -from $from -to [get_clocks $clock]
    puts "eco: setup from $ports to $clock left to the one-corner sign-off"
  }
}

# A round on a layout that an ECO has routed (ECO_SIZING_ONLY) only sizes
# cells and swaps pins, which keeps every net and its extracted parasitics.
# A first round's new nets are estimated from placement, and on run 21 the
# repair read +0.106 ns by its estimate where the routed result read
# -1.134 ns (run 23).
proc upsize {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_)(\d+)$} $master -> stem drive]} { return 0 }
  foreach next {2 4 8 16} {
    if {$next <= $drive} continue
    set cell [get_lib_cells -quiet */$stem$next]
    if {[llength $cell] > 0} {
      if {[catch {replace_cell [sta::find_instance [$inst getName]] [lindex $cell 0]} message]} {
        puts "eco: $master [$inst getName] not sized: $message"
        return 0
      }
      puts "eco: $master [$inst getName] -> $stem$next"
      return 1
    }
  }
  return 0
}

if {$sizing_only} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_slew -violators
  set report [sta::redirect_string_end]
  set sized {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name pin]} continue
    set name [string map {\\ {}} $name]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [lsearch $sized $name] >= 0} continue
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    if {[upsize $inst]} { lappend sized $name }
  }
  puts "eco: [llength $sized] drivers sized up for capacitance and slew"
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -skip_last_gasp -verbose
  repair_timing -hold -hold_margin 0.06 -verbose
} else {
  # Ports in ECO_DESIGN_FREE_PORTS (port:value) lose their case analysis
  # while slew and capacitance are repaired, because nets that are constant
  # in functional mode switch in test mode (run 25: a reset gate's net at
  # 605.9 fF against 600 in shift mode only).
  set held {}
  if {[info exists ::env(ECO_DESIGN_FREE_PORTS)]} {
    foreach entry $::env(ECO_DESIGN_FREE_PORTS) {
      if {![regexp {^(.+):([01])$} $entry -> port value]} {
        error "eco: free port entry '$entry' is not port:value"
      }
      unset_case_analysis [get_ports $port]
      lappend held $port $value
    }
  }
  repair_design -slew_margin 20 -cap_margin 20
  foreach {port value} $held {
    set_case_analysis $value [get_ports $port]
  }
  # Removing a buffer merges two routed nets, and in run 32 the incremental
  # global route then stopped on the merged route (GRT-0703).
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin 0.06 -verbose
}
summary repaired

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

place_edited_cells eco

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

unroute_changed_nets eco
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
route_with_antenna_repair

# ------------------------------------------------------------------------------
# Fill and result
# ------------------------------------------------------------------------------

write_filled_result
