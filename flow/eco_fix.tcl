# ------------------------------------------------------------------------------
# eco_fix.tcl
# Third ECO round on the routed top: clock pins over the slew limit and nets
# that the second round left with routing violations
# ------------------------------------------------------------------------------

# The second round only sizes cells, and routes again every net whose driver
# it resized, which left 6 violations on run 28. This round routes the nets
# named in its router report again with wider guides, and gives a clock
# pin whose slew passes ECO_CLOCK_SLEW (slow corner) a buffer along its
# wire (run 28: 217.72 ps at the typical corner against sign-off's limit of
# 150 ps, behind a 0.25 pF wire).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
read_db $::env(ECO_SOURCE)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/set_rc.tcl
read_spef -corner slow $::env(RESULTS_DIR)/eco_before_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/eco_before_fast.spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Routing violations of the round before
# ------------------------------------------------------------------------------

# The router's report of the round before names each violation's nets, its
# box and its layer. A report that is missing stops the round.
set source_reports [string map {/results/ /reports/} $::env(ECO_SOURCE)]
set drc_report $source_reports/eco_route_drc.rpt
if {![file exists $drc_report]} {
  error "eco_fix: no routing report $drc_report"
}
set violations {}
set nets_to_fix {}
set handle [open $drc_report]
set sources {}
while {[gets $handle line] >= 0} {
  if {[regexp {^violation type:} $line]} {
    set sources {}
  } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> text]} {
    set sources [regexp -all -inline {net:\S+} $text]
  } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line \
               -> x1 y1 x2 y2 layer]} {
    lappend violations [list $x1 $y1 $x2 $y2 $layer]
    foreach source $sources {
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "eco_fix: net $name of the report is not in the layout" }
      if {![$net isSpecial] && [lsearch $nets_to_fix $name] < 0} { lappend nets_to_fix $name }
    }
  } elseif {[string trim $line] ne "" && ![regexp {^\s*(srcs|comment|type)} $line]} {
    error "eco_fix: unparsed line in $drc_report: $line"
  }
}
close $handle
puts "eco_fix: [llength $violations] routing violations of the round before, nets [join $nets_to_fix { }]"

# ------------------------------------------------------------------------------
# Snapshot of pins and places
# ------------------------------------------------------------------------------

snapshot_layout
remove_fillers
source $::env(FLOW_SCRIPTS)/eco_layers.tcl

global_route -start_incremental

# ------------------------------------------------------------------------------
# Clock pins over the slew limit
# ------------------------------------------------------------------------------

# Only the clock pins of registers, latches and clock gates are judged, as
# sign-off does. The partitions' and SRAMs' clock pins keep the latency that
# the tree was balanced to.
set slew_limit $::env(ECO_CLOCK_SLEW)
proc clock_pins_over {limit} {
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] ni {CLK GATE}} continue
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      set pin [sta::find_pin [$iterm getName]]
      if {$pin eq "NULL" || $pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew > $limit} { lappend over [list $iterm $slew] }
    }
  }
  return $over
}

set over [clock_pins_over $slew_limit]
puts "eco_fix: [llength $over] clock pins over $slew_limit ns at the slow corner"
set by_net [dict create]
foreach entry $over {
  lassign $entry iterm slew
  puts [format "eco_fix: %s %.3f ns" [$iterm getName] $slew]
  dict lappend by_net [[$iterm getNet] getName] $iterm
}
# a point over a macro, or within 5 um of one
proc over_macro {x y} {
  set block [ord::get_db_block]
  set margin [expr {5 * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin
        && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} { return 1 }
  }
  return 0
}

set inserted 0
dict for {name iterms} $by_net {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { error "eco_fix: clock net $name has no driving cell" }
  set master [[$driver getInst] getMaster]
  if {![string match "sg13g2_buf_*" [$master getName]]} {
    error "eco_fix: clock net $name is driven by [$master getName], not a buffer"
  }
  # At the corner of one of the two L-shaped paths from the driver to the
  # sinks' centre, the first corner outside every hardened block and SRAM.
  # Each wire is then one straight run from its driver, which needs no
  # layer change against the antenna rule. Halfway along the path, the
  # buffer's output ran 625 um up Metal2 to the register's clock pin from a
  # Metal3 stub, which broke the rule (ratio 517 against 200) however many
  # diodes were added (run 29 trial).
  lassign [$driver getAvgXY] ok dx dy
  set sx 0
  set sy 0
  set load_pins {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend load_pins [sta::find_pin [$iterm getName]]
  }
  set count [llength $iterms]
  set sx [expr {$sx / $count}]
  set sy [expr {$sy / $count}]
  set location ""
  foreach corner [list [list $sx $dy] [list $dx $sy]] {
    lassign $corner px py
    if {![over_macro $px $py]} {
      set location [list [expr {$px / $dbu}] [expr {$py / $dbu}]]
      break
    }
  }
  if {$location eq ""} { error "eco_fix: both corners of clock net $name lie over a macro" }
  lassign $location x y
  insert_buffer -buffer_cell [lindex [get_lib_cells */[$master getName]] 0] -load_pins $load_pins -location [list $x $y] \
    -buffer_name "eco_clock_slew_[$net getId]" -net_name "eco_clock_slew_net_[$net getId]"
  # insert_buffer appends a number to the names given, so the new net is
  # found from a sink
  set new_net [[lindex $iterms 0] getNet]
  $new_net setSigType CLOCK
  puts [format "eco_fix: buffer [$master getName] on %s at (%.1f, %.1f) for %d pins, new net %s" \
    $name $x $y $count [$new_net getName]]
  incr inserted
}
puts "eco_fix: $inserted clock buffers inserted"

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

place_edited_cells

estimate_parasitics -placement
read_spef -corner slow $::env(RESULTS_DIR)/eco_before_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/eco_before_fast.spef
set still [clock_pins_over $slew_limit]
puts "eco_fix: [llength $still] clock pins over $slew_limit ns after the buffers (new nets estimated)"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

unroute_changed_nets eco_fix $nets_to_fix
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Global routing keeps the stored guides of a net whose pins are unchanged,
# and those can run where the detailed router has no legal track. On run 28
# the guide of a 2 mm net over u_carrier1 ran along the 4 um gap inside a
# TopMetal2 power pair, and the router left TopMetal1 jogs on the
# partition's VSS straps. The guides of the nets named in the report are
# widened by three global-routing cells on every side.
set die [$block getDieArea]
set margin [expr {round(21.6 * $dbu)}]
foreach name $nets_to_fix {
  set net [$block findNet $name]
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide isCongested] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer congested x1 y1 x2 y2
    set box [odb::new_Rect [expr {max([$die xMin], $x1 - $margin)}] [expr {max([$die yMin], $y1 - $margin)}] \
                           [expr {min([$die xMax], $x2 + $margin)}] [expr {min([$die yMax], $y2 + $margin)}]]
    odb::dbGuide_create $net $layer $via_layer $box $congested
  }
  puts "eco_fix: [llength $guides] guides of $name widened"
}

route_with_antenna_repair

# ------------------------------------------------------------------------------
# Fill and result
# ------------------------------------------------------------------------------

write_filled_result
