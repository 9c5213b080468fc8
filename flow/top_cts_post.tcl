# ------------------------------------------------------------------------------
# top_cts_post.tcl
# Forwarded clock back on its root, the west region's core clock, repair
# ------------------------------------------------------------------------------

set block  [ord::get_db_block]
set buffer [$block findInst $::forwarded_clock_buffer]
set net    [$block findNet $::forwarded_clock_net]
if {$buffer eq "NULL" || $net eq "NULL"} {
  error "top_cts_post: $::forwarded_clock_buffer or $::forwarded_clock_net is gone"
}
[$buffer findITerm A] connect $net
puts "top_cts_post: $::forwarded_clock_buffer back on $::forwarded_clock_net"

# ------------------------------------------------------------------------------
# West region's core clock: trunk and tree
# ------------------------------------------------------------------------------

# top_cts.tcl took the west region's core clock sinks off the clock net.
# A trunk of buffers, one every CTS_BUF_DISTANCE, runs from the clock port
# along the middle of the north edge strip, which has rows, to the west
# region and down its middle. There a tree of two levels, at most eight
# loads a buffer as the kit's fanout limit requires, groups the sinks by
# height, since the region is a narrow column.
set ::cw_block [ord::get_db_block]
set ::cw_buf   [[ord::get_db] findMaster sg13g2_buf_16]
set ::cw_count 0
set dbu      [$block getDbUnitsPerMicron]
set step     [expr {$::env(CTS_BUF_DISTANCE) * $dbu}]
set die      [$block getDieArea]
set carrier  [[$block findInst u_carrier0] getBBox]
set west_net [$block findNet $::west_clock_net]
set port     [$block findBTerm clk]
set root_net [$port getNet]

proc clock_buffer {kind x y input} {
  set inst [odb::dbInst_create $::cw_block $::cw_buf "clkwest_${kind}_$::cw_count"]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set out [odb::dbNet_create $::cw_block "clkwest_${kind}_net_$::cw_count"]
  $out setSigType CLOCK
  [$inst findITerm X] connect $out
  incr ::cw_count
  return $out
}

# a load moves to another net; a net left without pins goes
proc move_load {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
  }
  $iterm connect $net
}

# sinks, with their places
set sinks {}
foreach iterm [$west_net getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  lappend sinks [list $y $x $iterm]
}
set sinks [lsort -integer -index 0 $sinks]
set nsinks [llength $sinks]
set west_x [expr {([$die xMin] + [$carrier xMin]) / 2}]
set mid_y  [expr {([$die yMin] + [$die yMax]) / 2}]

# trunk: west along the north strip, then down the west region
set strip_y [expr {([$carrier yMax] + [$die yMax]) / 2}]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set trunk_net $root_net
set trunk 0
for {set x [expr {$port_x - $step / 2}]} {$x > $west_x} {set x [expr {$x - $step}]} {
  set trunk_net [clock_buffer trunk $x $strip_y $trunk_net]
  incr trunk
}
for {set y [expr {$strip_y - $step}]} {$y > $mid_y} {set y [expr {$y - $step}]} {
  set trunk_net [clock_buffer trunk $west_x $y $trunk_net]
  incr trunk
}

# tree: leaves of at most eight sinks, then levels of at most eight loads
proc centre {items} {
  set sx 0; set sy 0
  foreach item $items { incr sx [lindex $item 1]; incr sy [lindex $item 0] }
  return [list [expr {$sy / [llength $items]}] [expr {$sx / [llength $items]}]]
}
set level $sinks
set depth 0
while {[llength $level] > 8} {
  set groups [expr {([llength $level] + 7) / 8}]
  set share  [expr {([llength $level] + $groups - 1) / $groups}]
  set next {}
  for {set g 0} {$g < $groups} {incr g} {
    set members [lrange $level [expr {$g * $share}] [expr {($g + 1) * $share - 1}]]
    if {[llength $members] == 0} continue
    lassign [centre $members] cy cx
    set input [odb::dbNet_create $block "clkwest_in_${depth}_$g"]
    $input setSigType CLOCK
    set out [clock_buffer "l$depth" $cx $cy $input]
    foreach member $members {
      move_load [lindex $member 2] $out
    }
    lappend next [list $cy $cx [lindex [$input getITerms] 0]]
  }
  set level $next
  incr depth
}
# the trunk's last net drives the top level
foreach item $level {
  move_load [lindex $item 2] $trunk_net
}
if {[$block findNet $::west_clock_net] ne "NULL"} {
  error "top_cts_post: $::west_clock_net still has loads"
}
puts "top_cts_post: west core clock, $nsinks sinks, $trunk trunk buffers, tree depth $depth, $::cw_count buffers"
detailed_placement

# ------------------------------------------------------------------------------
# Repair, with the west region balanced first
# ------------------------------------------------------------------------------

# The port budgets are taken at the registers' mean clock arrival, which the
# SDC finds only once the tree is built, so it is read again here (as in
# cts_repair.tcl, with the balance step between).
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The west registers are balanced to the mean arrival of the core clock's
# other registers by buffers added at the trunk's start.
proc mean_arrival {pins} {
  set sum 0.0
  set n 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string is alpha $arrival]} continue
    set sum [expr {$sum + $arrival}]
    incr n
  }
  if {$n == 0} { error "top_cts_post: no clock arrival on [llength $pins] pins" }
  return [expr {$sum / $n}]
}
set limit [[[$block findInst u_carrier0] getBBox] xMin]
set west_pins {}
set core_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  if {$x < $limit} { lappend west_pins $pin } else { lappend core_pins $pin }
}
puts "top_cts_post: [llength $west_pins] west and [llength $core_pins] other core clock registers"
set first [$block findInst clkwest_trunk_0]
set first_out [[$first findITerm X] getNet]
for {set pad 0} {$pad < 40} {incr pad} {
  set west [mean_arrival $west_pins]
  set core [mean_arrival $core_pins]
  puts [format "top_cts_post: west mean arrival %.3f ns, core %.3f ns" $west $core]
  if {$west > $core - 0.06} break
  # a buffer after the first one of the trunk, at its place
  lassign [$first getLocation] fx fy
  set loads {}
  foreach iterm [$first_out getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  set pad_net [clock_buffer pad $fx $fy $first_out]
  foreach load $loads {
    move_load $load $pad_net
  }
  set first_out $pad_net
  estimate_parasitics -placement
}
puts "top_cts_post: $pad balance buffers"
detailed_placement
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# supply pins of the repair buffers
global_connect
