# ------------------------------------------------------------------------------
# top_cts_post.tcl
# Forwarded clock on a leaf, the west region's core clock, repair
# ------------------------------------------------------------------------------

set block  [ord::get_db_block]
set buffer [$block findInst $::forwarded_clock_buffer]
set net    [$block findNet $::forwarded_clock_net]
if {$buffer eq "NULL" || $net eq "NULL"} {
  error "top_cts_post: $::forwarded_clock_buffer or $::forwarded_clock_net is gone"
}

# The AXI budgets count from the edge at axi_aclk. On the divided clock's
# root that edge led the AXI registers' by the tree's insertion delay, so the
# port buffer is hung on the leaf of the tree nearest to it instead, where
# the edge comes with the registers' own.
set leaves {}
set front [list $net]
while {[llength $front] > 0} {
  set next {}
  foreach tree_net $front {
    set below 0
    foreach iterm [$tree_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend next $out
          incr below
        }
      }
    }
    if {$below == 0 && $tree_net ne $net} { lappend leaves $tree_net }
  }
  set front $next
}

lassign [$buffer getLocation] bx by
set leaf ""
foreach tree_net $leaves {
  set loads 0
  set driver ""
  foreach iterm [$tree_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$driver eq "" || $loads >= 8} continue
  lassign [$driver getLocation] dx dy
  set distance [expr {abs($dx - $bx) + abs($dy - $by)}]
  if {$leaf eq "" || $distance < $nearest} {
    set leaf    $tree_net
    set nearest $distance
  }
}
if {$leaf eq ""} {
  error "top_cts_post: no leaf of $::forwarded_clock_net with room for $::forwarded_clock_buffer ([llength $leaves] leaves)"
}
[$buffer findITerm A] connect $leaf
puts [format "top_cts_post: %s on leaf %s of %s, %.1f um away" $::forwarded_clock_buffer [$leaf getName] \
  $::forwarded_clock_net [expr {double($nearest) / [$block getDbUnitsPerMicron]}]]

# ------------------------------------------------------------------------------
# Trunks of the core clock
# ------------------------------------------------------------------------------

# top_cts.tcl took three groups of core clock sinks off the clock net. Each
# gets a trunk of buffers, one every CTS_BUF_DISTANCE, laid only where rows
# are: the west region's along the middle of the north strip and down the
# west region, the outer partitions' down the middle region, along the south
# strip and up their channels. The west region's sinks then get a tree of
# two levels, at most eight loads a buffer as the kit's fanout limit
# requires, grouped by height, since the region is a narrow column.
set ::trunk_block [ord::get_db_block]
set ::trunk_buf   [[ord::get_db] findMaster sg13g2_buf_16]
set ::trunk_count 0
set dbu     [$block getDbUnitsPerMicron]
set ::trunk_step [expr {$::env(CTS_BUF_DISTANCE) * $dbu}]
set die     [$block getDieArea]
set port    [$block findBTerm clk]
set root    [$port getNet]

proc clock_buffer {group x y input} {
  set name "clktrunk_${group}_$::trunk_count"
  set inst [odb::dbInst_create $::trunk_block $::trunk_buf $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set out [odb::dbNet_create $::trunk_block "${name}_net"]
  $out setSigType CLOCK
  [$inst findITerm X] connect $out
  incr ::trunk_count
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

# buffers along a path of corner points, from the first one on
proc trunk {group input points} {
  set net $input
  set buffers 0
  lassign [lindex $points 0] x0 y0
  set carry $::trunk_step
  foreach point [lrange $points 1 end] {
    lassign $point x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set position $carry
    while {$position <= $length} {
      set fraction [expr {double($position) / $length}]
      set net [clock_buffer $group [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}] $net]
      incr buffers
      set position [expr {$position + $::trunk_step}]
    }
    set carry [expr {$position - $length}]
    set x0 $x1
    set y0 $y1
  }
  puts "top_cts_post: trunk $group, $buffers buffers"
  return $net
}

set port_box [$port getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set carrier0 [[$block findInst u_carrier0] getBBox]
set carrier1 [[$block findInst u_carrier1] getBBox]
set carrier2 [[$block findInst u_carrier2] getBBox]
set carrier3 [[$block findInst u_carrier3] getBBox]
set north_y  [expr {([$carrier0 yMax] + [$die yMax]) / 2}]
set south_y  [expr {([$die yMin] + [$carrier0 yMin]) / 2}]
set west_x   [expr {([$die xMin] + [$carrier0 xMin]) / 2}]
set mid_y    [expr {([$die yMin] + [$die yMax]) / 2}]
set lane0_x  [expr {([$carrier0 xMax] + [$carrier1 xMin]) / 2}]
set lane3_x  [expr {([$carrier2 xMax] + [$carrier3 xMin]) / 2}]

set ends [dict create]
dict set ends west [trunk west $root [list [list $port_x $north_y] [list $west_x $north_y] [list $west_x $mid_y]]]
set south [trunk south $root [list [list $port_x [$die yMax]] [list $port_x $south_y]]]
foreach {group lane_x} [list u_carrier0 $lane0_x u_carrier3 $lane3_x] {
  set pin_y [[[[$block findInst $group] findITerm clk] getBBox] yMin]
  dict set ends $group [trunk $group $south [list [list $port_x $south_y] [list $lane_x $south_y] [list $lane_x $pin_y]]]
}

# the outer partitions' pins hang on their trunks' ends
foreach group {u_carrier0 u_carrier3} {
  move_load [[$block findInst $group] findITerm clk] [dict get $ends $group]
}

# west region: leaves of at most eight sinks, then levels of at most eight
proc centre {items} {
  set sx 0; set sy 0
  foreach item $items { incr sx [lindex $item 1]; incr sy [lindex $item 0] }
  return [list [expr {$sy / [llength $items]}] [expr {$sx / [llength $items]}]]
}
set sinks {}
foreach iterm [[$block findNet [dict get $::trunk_groups west]] getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  lappend sinks [list $y $x $iterm]
}
set level [lsort -integer -index 0 $sinks]
set depth 0
while {[llength $level] > 8} {
  set groups [expr {([llength $level] + 7) / 8}]
  set share  [expr {([llength $level] + $groups - 1) / $groups}]
  set next {}
  for {set g 0} {$g < $groups} {incr g} {
    set members [lrange $level [expr {$g * $share}] [expr {($g + 1) * $share - 1}]]
    if {[llength $members] == 0} continue
    lassign [centre $members] cy cx
    set input [odb::dbNet_create $block "clktrunk_west_in_${depth}_$g"]
    $input setSigType CLOCK
    set out [clock_buffer "west_l$depth" $cx $cy $input]
    foreach member $members {
      move_load [lindex $member 2] $out
    }
    lappend next [list $cy $cx [lindex [$input getITerms] 0]]
  }
  set level $next
  incr depth
}
foreach item $level {
  move_load [lindex $item 2] [dict get $ends west]
}

# Sinks out of the middle region's reach: a branch from the nearest trunk
# buffer, at most eight sinks each, through the nearer edge strip when it
# must cross a partition. The balance loop pads each branch after its first
# buffer.
set branches [dict create]
set far_net  [$block findNet clk_branch]
if {$far_net ne "NULL"} {
  set taps {}
  foreach inst [$block getInsts] {
    if {[regexp {^clktrunk_(west|south|u_carrier0|u_carrier3)_\d+$} [$inst getName]]} { lappend taps $inst }
  }
  set tapped [dict create]
  foreach iterm [$far_net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    foreach tap $taps {
      lassign [$tap getLocation] tx ty
      set distance [expr {abs($tx - $x) + abs($ty - $y)}]
      if {$nearest eq "" || $distance < $shortest} {
        set nearest  $tap
        set shortest $distance
      }
    }
    dict lappend tapped [$nearest getName] [list $y $x $iterm]
  }
  dict for {name members} $tapped {
    set tap [$block findInst $name]
    lassign [$tap getLocation] tx ty
    set members [lsort -integer -index 0 $members]
    for {set i 0} {$i < [llength $members]} {incr i 8} {
      set chunk [lrange $members $i [expr {$i + 7}]]
      lassign [centre $chunk] cy cx
      set group "branch[dict size $branches]"
      set first [clock_buffer $group $tx $ty [[$tap findITerm X] getNet]]
      if {abs($cx - $tx) > $::trunk_step} {
        set via_north [expr {abs($ty - $north_y) + abs($cy - $north_y)}]
        set via_south [expr {abs($ty - $south_y) + abs($cy - $south_y)}]
        set strip_y   [expr {$via_north < $via_south ? $north_y : $south_y}]
        set points [list [list $tx $ty] [list $tx $strip_y] [list $cx $strip_y] [list $cx $cy]]
      } else {
        set points [list [list $tx $ty] [list $tx $cy] [list $cx $cy]]
      }
      set end [trunk $group $first $points]
      foreach member $chunk {
        move_load [lindex $member 2] $end
      }
      dict set branches $group [$end getName]
      puts "top_cts_post: $group from $name, [llength $chunk] sinks"
    }
  }
}
dict for {group name} $::trunk_groups {
  if {[$block findNet $name] ne "NULL"} {
    error "top_cts_post: $name still has loads"
  }
}
puts "top_cts_post: west region tree of depth $depth over [llength $sinks] sinks, $::trunk_count buffers in all"
detailed_placement

# ------------------------------------------------------------------------------
# Repair, with the trunks balanced first
# ------------------------------------------------------------------------------

# The port budgets are taken at the registers' mean clock arrival, which the
# SDC finds only once the tree is built, so it is read again here (as in
# cts_repair.tcl, with the balance step between).
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The trunks are balanced at the slow corner against the sinks that the tree
# builder balanced: the west region and each branch against the other core
# registers, the outer partitions' clock pins against the inner ones'. The
# trunks to the outer partitions are longer than the tree's own latency to
# the inner ones (run 22: 3.25 against 0.99 ns), so the tree builder's part
# is delayed as a whole by buffers between the clock port and its roots
# while any trunk is late, and a trunk that is early gets buffers after its
# first one.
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

set branch_pins [dict create]
set far_names   {}
dict for {group name} $branches {
  set pins [get_pins -of_objects [get_nets $name] -filter "direction == input"]
  dict set branch_pins $group $pins
  foreach pin $pins {
    lappend far_names [get_full_name $pin]
  }
}

# all_registers -clock clk_core also returns the registers of clk_axi, which
# is generated from it, at their clk_axi arrival after the divider. In a
# stage on run 31's placement those 129 registers, all in the west region,
# read 1.3 ns later than its 93 core clock registers, whose mean they raised
# to the target while those registers stayed 0.8 ns early. They are left
# out of every mean.
set axi_pins [dict create]
foreach pin [all_registers -clock clk_axi -clock_pins] {
  dict set axi_pins [get_full_name $pin] 1
}

set limit [$carrier0 xMin]
set west_pins {}
set core_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set name [get_full_name $pin]
  if {$name in $far_names || [dict exists $axi_pins $name]} continue
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  if {$x < $limit} { lappend west_pins $pin } else { lappend core_pins $pin }
}
puts "top_cts_post: [llength $west_pins] west and [llength $core_pins] other core clock registers"
set inner_pins [get_pins {u_carrier1/clk u_carrier2/clk}]
set checks [list \
  west       $west_pins                $core_pins \
  u_carrier0 [get_pins u_carrier0/clk] $inner_pins \
  u_carrier3 [get_pins u_carrier3/clk] $inner_pins]
dict for {group pins} $branch_pins {
  lappend checks $group $pins $core_pins
}

# the pad point of each trunk and branch: the output net of its first buffer
set pad_net [dict create]
foreach group [concat {west u_carrier0 u_carrier3} [dict keys $branches]] {
  set first ""
  foreach inst [$block getInsts] {
    if {[regexp "^clktrunk_${group}_(\\d+)$" [$inst getName] -> index] && ($first eq "" || $index < $first)} {
      set first $index
    }
  }
  set inst [$block findInst "clktrunk_${group}_$first"]
  dict set pad_net $group [list $inst [[$inst findITerm X] getNet]]
}

# the tree builder's roots: every load of the port's net but the trunks'
set main_loads {}
foreach iterm [$root getITerms] {
  if {![string match "clktrunk_*" [[$iterm getInst] getName]]} { lappend main_loads $iterm }
}
set main_net $root

set pads 0
set main_pads 0
for {set round 0} {$round < 80} {incr round} {
  set late 0
  set early {}
  foreach {group pins reference} $checks {
    set own    [mean_arrival $pins]
    set target [mean_arrival $reference]
    puts [format "top_cts_post: %s mean arrival %.3f ns, target %.3f ns" $group $own $target]
    if {$own > $target + 0.06} { set late 1 }
    if {$own < $target - 0.06} { lappend early $group }
  }
  if {$late} {
    set new [clock_buffer main_pad $port_x $north_y $main_net]
    foreach load $main_loads {
      move_load $load $new
    }
    set main_net $new
    incr main_pads
  } elseif {[llength $early] > 0} {
    foreach group $early {
      lassign [dict get $pad_net $group] first net
      lassign [$first getLocation] fx fy
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
      }
      set new [clock_buffer "${group}_pad" $fx $fy $net]
      foreach load $loads {
        move_load $load $new
      }
      dict set pad_net $group [list $first $new]
      incr pads
    }
  } else {
    break
  }
  estimate_parasitics -placement
}
puts "top_cts_post: $main_pads buffers ahead of the tree builder's roots"
puts "top_cts_post: $pads balance buffers"
detailed_placement
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# supply pins of the repair buffers
global_connect
