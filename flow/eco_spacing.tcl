# ------------------------------------------------------------------------------
# eco_spacing.tcl
# Last ECO round on the routed top: signal wires on TopMetal2 beside wide
# power straps, and marked nets in the edge strips
# ------------------------------------------------------------------------------

# The kit's recommended rule TM2.bR asks 5.0 um between TopMetal2 lines
# where one of them is at least 5.0 um wide and the two run in parallel for
# more than 50 um. The technology LEF that the router reads does not carry
# it, so the router kept signal wires at the normal spacing beside the
# top's 12 um straps: in run 31 the top's drc found one, the test_mode net
# of u_carrier3, 4.4 um from the VDD strap at y = 584.6 to 596.6 um for
# 1,995 um.
#
# This round finds every such wire, obstructs TopMetal2 for the rule's
# spacing along both long edges of every wide strap, routes the nets of
# those wires again, removes the obstructions and looks again. A wire that
# is still too close stops the round. It then checks the edge strips with
# the router's own check and routes any marked net again (see Edge strips).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
read_db $::env(ECO_SOURCE)/6_final.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal2]
if {$layer eq "NULL"} { error "eco_spacing: no TopMetal2 in the technology" }

# the rule's figures: TM2_bR_w, TM2_bR and TM2_bR_cr of the kit's deck
set wide_um  5.0
set space_um 5.0
set run_um   50.0

# ------------------------------------------------------------------------------
# Wide straps and the signal wires beside them
# ------------------------------------------------------------------------------

proc wide_straps {block layer limit} {
  set straps {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {min([$box getDX], [$box getDY]) >= $limit} {
          lappend straps [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $straps
}

# Each signal shape on the layer that lies closer than the spacing to a
# wide strap, with a parallel run over the bound, as
# {net run_um gap_um xmin ymin xmax ymax} in um.
proc close_wires {block layer straps space run} {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach box [wire_shapes $net $layer] {
      lassign $box via bx1 by1 bx2 by2
      if {$via} continue
      foreach strap $straps {
        lassign $strap strap_net x1 y1 x2 y2
        set run_x [expr {min($x2, $bx2) - max($x1, $bx1)}]
        set run_y [expr {min($y2, $by2) - max($y1, $by1)}]
        set gap_y [expr {max($y1 - $by2, $by1 - $y2)}]
        set gap_x [expr {max($x1 - $bx2, $bx1 - $x2)}]
        set hit {}
        if {$run_x > $run && $gap_y >= 0 && $gap_y < $space} { set hit [list $run_x $gap_y] }
        if {$run_y > $run && $gap_x >= 0 && $gap_x < $space} { set hit [list $run_y $gap_x] }
        if {$hit ne ""} {
          set dbu [$block getDbUnitsPerMicron]
          lassign $hit length gap
          lappend found [list [$net getName] [expr {double($length) / $dbu}] [expr {double($gap) / $dbu}] \
            [expr {double($bx1) / $dbu}] [expr {double($by1) / $dbu}] \
            [expr {double($bx2) / $dbu}] [expr {double($by2) / $dbu}]]
        }
      }
    }
  }
  return $found
}

set wide  [expr {round($wide_um * $dbu)}]
set space [expr {round($space_um * $dbu)}]
set run   [expr {round($run_um * $dbu)}]

set straps [wide_straps $block $layer $wide]
if {[llength $straps] == 0} { error "eco_spacing: no TopMetal2 strap of $wide_um um or wider" }
set close [close_wires $block $layer $straps $space $run]
puts "eco_spacing: [llength $straps] straps of $wide_um um or wider, [llength $close] signal wires closer than $space_um um over more than $run_um um"
set nets_to_fix {}
foreach entry $close {
  lassign $entry name length gap x1 y1 x2 y2
  puts [format "eco_spacing: %s at (%.2f %.2f) (%.2f %.2f), run %.2f um, gap %.2f um" $name $x1 $y1 $x2 $y2 $length $gap]
  if {[lsearch -exact $nets_to_fix $name] < 0} { lappend nets_to_fix $name }
}

# ------------------------------------------------------------------------------
# Routing with the obstructions
# ------------------------------------------------------------------------------

remove_fillers
source $::env(FLOW_SCRIPTS)/eco_layers.tcl

# A band also ends the layer's spacing short of any other supply shape on
# the layer: the top's VSS and VDD straps stand in pairs 4 um apart, and a
# band between them is dropped.
proc clip_band {band straps gap} {
  lassign $band bx1 by1 bx2 by2
  foreach strap $straps {
    lassign $strap net x1 y1 x2 y2
    if {$x2 + $gap <= $bx1 || $x1 - $gap >= $bx2 || $y2 + $gap <= $by1 || $y1 - $gap >= $by2} continue
    if {$bx2 - $bx1 >= $by2 - $by1} {
      # a horizontal band keeps the side away from the shape that it meets
      if {$y1 <= $by1} { set by1 [expr {$y2 + $gap}] } else { set by2 [expr {$y1 - $gap}] }
    } else {
      if {$x1 <= $bx1} { set bx1 [expr {$x2 + $gap}] } else { set bx2 [expr {$x1 - $gap}] }
    }
  }
  return [list $bx1 $by1 $bx2 $by2]
}

# Each band starts the layer's own spacing away from its strap, so that no
# obstruction touches a supply shape; no wire fits between a strap and its
# band, whose far edge lies at the rule's spacing.
set gap [$layer getSpacing]
if {$gap <= 0 || $gap >= $space} { error "eco_spacing: TopMetal2 spacing $gap leaves no band" }
set specials [wide_straps $block $layer 1]

# TopMetal2 shapes of the nets that keep their wires. A band leaves a hole
# around each, the layer's spacing wide, so that no kept wire meets an
# obstruction: tries with whole bands, touching their straps or not, kept
# 38 violations on TopMetal2 through three or four iterations, where bands
# met kept wires that the rule allows (runs under 50 um).
proc kept_boxes {block layer skip} {
  set boxes {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $skip [$net getName]] >= 0} continue
    foreach box [wire_shapes $net $layer] {
      lappend boxes [lrange $box 1 end]
    }
  }
  return $boxes
}

# the pieces of a band that keep the spacing from every kept box
proc band_pieces {band boxes gap} {
  lassign $band bx1 by1 bx2 by2
  set horizontal [expr {$bx2 - $bx1 >= $by2 - $by1}]
  set cuts {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x2 + $gap <= $bx1 || $x1 - $gap >= $bx2 || $y2 + $gap <= $by1 || $y1 - $gap >= $by2} continue
    if {$horizontal} {
      lappend cuts [list [expr {$x1 - $gap}] [expr {$x2 + $gap}]]
    } else {
      lappend cuts [list [expr {$y1 - $gap}] [expr {$y2 + $gap}]]
    }
  }
  set start [expr {$horizontal ? $bx1 : $by1}]
  set end   [expr {$horizontal ? $bx2 : $by2}]
  set pieces {}
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut c1 c2
    if {$c1 > $start} { lappend pieces [list $start [expr {min($c1, $end)}]] }
    set start [expr {max($start, $c2)}]
    if {$start >= $end} break
  }
  if {$start < $end} { lappend pieces [list $start $end] }
  set result {}
  foreach piece $pieces {
    lassign $piece p1 p2
    if {$p2 <= $p1} continue
    if {$horizontal} {
      lappend result [list $p1 $by1 $p2 $by2]
    } else {
      lappend result [list $bx1 $p1 $bx2 $p2]
    }
  }
  return $result
}

set kept [kept_boxes $block $layer $nets_to_fix]
set die [$block getDieArea]
set obstructions {}
set holes 0
foreach strap $straps {
  lassign $strap strap_net x1 y1 x2 y2
  if {$x2 - $x1 >= $y2 - $y1} {
    set bands [list [list $x1 [expr {$y1 - $space}] $x2 [expr {$y1 - $gap}]] \
                    [list $x1 [expr {$y2 + $gap}] $x2 [expr {$y2 + $space}]]]
  } else {
    set bands [list [list [expr {$x1 - $space}] $y1 [expr {$x1 - $gap}] $y2] \
                    [list [expr {$x2 + $gap}] $y1 [expr {$x2 + $space}] $y2]]
  }
  foreach band $bands {
    lassign [clip_band $band $specials $gap] bx1 by1 bx2 by2
    set bx1 [expr {max($bx1, [$die xMin])}]
    set by1 [expr {max($by1, [$die yMin])}]
    set bx2 [expr {min($bx2, [$die xMax])}]
    set by2 [expr {min($by2, [$die yMax])}]
    if {$bx2 <= $bx1 || $by2 <= $by1} continue
    set pieces [band_pieces [list $bx1 $by1 $bx2 $by2] $kept $gap]
    incr holes [expr {[llength $pieces] - 1}]
    foreach piece $pieces {
      lassign $piece px1 py1 px2 py2
      lappend obstructions [odb::dbObstruction_create $block $layer $px1 $py1 $px2 $py2]
    }
  }
}
puts "eco_spacing: [llength $obstructions] TopMetal2 obstructions beside the straps, [llength $kept] kept TopMetal2 shapes, about $holes holes"

# The global router takes its grid and capacities from the layout when the
# incremental session starts, so the obstructions exist before it. Each net
# to fix is disconnected from one pin and connected again inside the
# session, meant to give it a new global route around the bands. Run 33's
# log shows that it does not: the count of the nets' TopMetal2 guide boxes
# over a band is 6 before and after, and a trial on run 33's layout found
# net12416's 201 guides unchanged by the session, with or without
# grt::add_net_to_route. The detailed router routed these nets around the
# bands on its own in run 33; the edge strips below use a global route of
# the unrouted nets instead.
global_route -start_incremental
foreach name $nets_to_fix {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} { error "eco_spacing: net $name has no instance pin to mark it for routing" }
  set iterm [lindex $iterms 0]
  $iterm disconnect
  $iterm connect $net
}
puts "eco_spacing: [llength $nets_to_fix] nets to route again: [join $nets_to_fix { }]"

# guide boxes of the nets to fix on TopMetal2 that overlap a band, before
# and after the global route
proc guides_in_bands {block names obstructions} {
  set count 0
  foreach name $names {
    foreach guide [[$block findNet $name] getGuides] {
      set box [$guide getBox]
      if {[[$guide getLayer] getName] ne "TopMetal2"} continue
      foreach obstruction $obstructions {
        set ob [$obstruction getBBox]
        if {[$box xMax] > [$ob xMin] && [$box xMin] < [$ob xMax] && [$box yMax] > [$ob yMin] && [$box yMin] < [$ob yMax]} {
          incr count
          break
        }
      }
    }
  }
  return $count
}
puts "eco_spacing: TopMetal2 guide boxes over a band before global routing: [guides_in_bands $block $nets_to_fix $obstructions]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
puts "eco_spacing: TopMetal2 guide boxes over a band after global routing: [guides_in_bands $block $nets_to_fix $obstructions]"

# The router's check also marks 27 Metal1 spacings of the routed top's
# clock nets to the supply rails, read against the clock nets' non-default
# spacing; in run 31 they fell to 4 at the third iteration and to 0 at the
# fifth. In run 32 three marks were left after five iterations, and routing
# their two nets again from the start, along the same guides, left eight
# and then nine. The router therefore runs its own iterations to their
# default end, which take seconds each once few marks are left; its report
# names any violation left, and sign-off judges the routing again.
route_with_antenna_repair

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# ------------------------------------------------------------------------------
# Edge strips
# ------------------------------------------------------------------------------

# Between the partitions and the die's north and south edges the top keeps a
# strip about 15 um tall, under the edge's narrow VSS and VDD straps on
# TopMetal2 and the short TopMetal1 straps that join them. In run 33 the
# router left net12416, which runs along the north strip from its driver
# (a repair buffer in the strip), with a TopVia2 0.7 um below the north VDD
# strap, where 2.0 um is the rule; its own iterations had ended with no
# mark, and drt::check_drc on the result found it, as sign-off did. Two
# more routes of the net along the same strip met the straps again (a
# TopMetal1 short to VSS, then another TopMetal2 spacing). The strips are
# therefore checked with the router's own check once the bands are gone;
# each marked signal net loses its wire, gets a new global route with
# TopMetal1 and TopMetal2 obstructed over both strips, less the shapes of
# every other signal net and their spacing, and a new detailed route, so
# that it climbs to the top metals outside the strips. A mark left in a
# strip stops the round.

proc partition_span {block} {
  set ymin {}
  set ymax {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$ymin eq "" || [$box yMin] < $ymin} { set ymin [$box yMin] }
    if {$ymax eq "" || [$box yMax] > $ymax} { set ymax [$box yMax] }
  }
  if {$ymin eq ""} { error "eco_spacing: no partition in the top" }
  return [list $ymin $ymax]
}

proc edge_strips {block} {
  set die [$block getDieArea]
  lassign [partition_span $block] ymin ymax
  set strips {}
  if {$ymin > [$die yMin]} { lappend strips [list [$die xMin] [$die yMin] [$die xMax] $ymin] }
  if {$ymax < [$die yMax]} { lappend strips [list [$die xMin] $ymax [$die xMax] [$die yMax]] }
  if {[llength $strips] == 0} { error "eco_spacing: the partitions leave no edge strip" }
  return $strips
}

# signal nets that the router's check marks inside the boxes; each box's
# report is kept under the given name
proc marked_nets {block boxes name} {
  set names {}
  set index 0
  foreach box $boxes {
    incr index
    set report $::env(REPORTS_DIR)/${name}_$index.rpt
    file delete -force $report
    drt::check_drc -box $box -output_file $report -marker_name ${name}_$index
    set category [$block findMarkerCategory ${name}_$index]
    if {$category eq "NULL"} { error "eco_spacing: the check wrote no marker category ${name}_$index" }
    set count [$category getMarkerCount]
    if {$count == 0} continue
    if {![file exists $report]} { error "eco_spacing: $count marks but no report $report" }
    set handle [open $report]
    set sources 0
    foreach line [split [read $handle] "\n"] {
      if {![regexp {^\s*srcs:} $line]} continue
      incr sources
      foreach {match net_name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { error "eco_spacing: net $net_name of $report is not in the layout" }
        if {![$net isSpecial] && [lsearch -exact $names $net_name] < 0} { lappend names $net_name }
      }
    }
    close $handle
    if {$sources == 0} { error "eco_spacing: $count marks but no sources in $report" }
    puts "eco_spacing: $count marks in [list $box]"
  }
  return $names
}

# whether a box overlaps any box of a list
proc boxes_overlap {boxes box} {
  lassign $box bx1 by1 bx2 by2
  foreach other $boxes {
    lassign $other x1 y1 x2 y2
    if {$bx2 > $x1 && $bx1 < $x2 && $by2 > $y1 && $by1 < $y2} { return 1 }
  }
  return 0
}

# the rectangles of a list that lie outside every cut
proc subtract_boxes {rects cuts} {
  foreach cut $cuts {
    lassign $cut cx1 cy1 cx2 cy2
    set next {}
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if {$cx2 <= $x1 || $cx1 >= $x2 || $cy2 <= $y1 || $cy1 >= $y2} {
        lappend next $rect
        continue
      }
      if {$cx1 > $x1} { lappend next [list $x1 $y1 $cx1 $y2] }
      if {$cx2 < $x2} { lappend next [list $cx2 $y1 $x2 $y2] }
      set ix1 [expr {max($x1, $cx1)}]
      set ix2 [expr {min($x2, $cx2)}]
      if {$cy1 > $y1} { lappend next [list $ix1 $y1 $ix2 $cy1] }
      if {$cy2 < $y2} { lappend next [list $ix1 $cy2 $ix2 $y2] }
    }
    set rects $next
  }
  return $rects
}

set strips [edge_strips $block]
set strip_marked [marked_nets $block $strips eco_strips_before]
puts "eco_spacing: [llength $strip_marked] signal nets marked in the edge strips: [join $strip_marked { }]"
if {[llength $strip_marked] > 0} {
  # The global router counts capacity per GCell and layer. A GCell row that
  # holds a partition's edge has Metal5 in the strip and TopMetal1 over the
  # partition, whose abstract obstructs Metal1 to Metal5 only, so a climb
  # from Metal5 to TopMetal1 could be placed there and land on one of the
  # partition's TopMetal1 supply pins. The obstructions therefore reach two
  # GCell rows into the partitions, where Metal5 is obstructed too, so that
  # a climb lies in a channel between partitions. (Trials on run 33's layout
  # without this reach kept the net's old guides and so do not show whether
  # it is needed.)
  set grid_y [[$block getGCellGrid] getGridY]
  if {[llength $grid_y] < 2} { error "eco_spacing: the layout has no GCell grid" }
  set reach [expr {2 * ([lindex $grid_y 1] - [lindex $grid_y 0])}]
  lassign [partition_span $block] span_y1 span_y2
  set blocked {}
  foreach strip $strips {
    lassign $strip x1 y1 x2 y2
    if {$y2 <= $span_y1} {
      lappend blocked [list $x1 $y1 $x2 [expr {min($y2 + $reach, $span_y2)}]]
    } else {
      lappend blocked [list $x1 [expr {max($y1 - $reach, $span_y1)}] $x2 $y2]
    }
  }
  set strip_obstructions {}
  foreach name {TopMetal1 TopMetal2} {
    set top_layer [[ord::get_db_tech] findLayer $name]
    set spacing [$top_layer getSpacing]
    set cuts {}
    # the other signal nets' shapes (kept_boxes above); supply shapes and
    # the cells' pins may lie under an obstruction, since the router does
    # not route them
    foreach box [kept_boxes $block $top_layer $strip_marked] {
      lassign $box x1 y1 x2 y2
      set cut [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
      if {[boxes_overlap $blocked $cut]} { lappend cuts $cut }
    }
    foreach rect [subtract_boxes $blocked $cuts] {
      lassign $rect x1 y1 x2 y2
      lappend strip_obstructions [odb::dbObstruction_create $block $top_layer $x1 $y1 $x2 $y2]
    }
    puts "eco_spacing: $name obstructed over the edge strips and [expr {double($reach) / $dbu}] um into the partitions, less [llength $cuts] shapes of other signal nets"
  }
  puts "eco_spacing: [llength $strip_obstructions] obstructions over the edge strips"
  # A global route of the whole layout routes only the nets that have no
  # wire, and gives them new guides. On run 33's layout it gave net12416
  # nine guides on Metal1 to Metal3, along the north strip and down the
  # channel east of u_carrier1, in 5 s, and left the other nets' guides as
  # they were. In three trials with an incremental session, as above, its
  # guides stayed unchanged and the detailed router, held to them, left a
  # TopMetal1 short to the VSS pin of u_carrier1 at (2947.0, 1269.2) um.
  foreach name $strip_marked {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_strip_congestion.rpt
  foreach name $strip_marked {
    set layers {}
    foreach guide [[$block findNet $name] getGuides] {
      set layer_name [[$guide getLayer] getName]
      if {[lsearch -exact $layers $layer_name] < 0} { lappend layers $layer_name }
    }
    if {[llength $layers] == 0} { error "eco_spacing: net $name has no guide after global routing" }
    puts "eco_spacing: $name guided on [join [lsort $layers] { }]"
  }
  route_with_antenna_repair
  foreach obstruction $strip_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set strip_left [marked_nets $block $strips eco_strips_after]
  if {[llength $strip_left] > 0} {
    error "eco_spacing: signal nets still marked in the edge strips: [join $strip_left { }]"
  }
  puts "eco_spacing: no signal net marked in the edge strips"
}

set still [close_wires $block $layer $straps $space $run]
foreach entry $still {
  lassign $entry name length gap x1 y1 x2 y2
  puts [format "eco_spacing: still %s at (%.2f %.2f) (%.2f %.2f), run %.2f um, gap %.2f um" $name $x1 $y1 $x2 $y2 $length $gap]
}
if {[llength $still] > 0} {
  error "eco_spacing: [llength $still] signal wires still closer than $space_um um to a wide strap"
}
puts "eco_spacing: no signal wire closer than $space_um um to a wide strap over more than $run_um um"

# ------------------------------------------------------------------------------
# Marks on the nets routed again
# ------------------------------------------------------------------------------

# The router's iterations can end with no mark where its check still finds
# one: in run 37b this round routed scan_in[11] again over u_carrier0 with
# two parallel TopMetal1 pieces 0.06 um apart at (771.25, 844.07) um, which
# drt::check_drc over that box marks (a Metal Spacing of the net to
# itself), as sign-off's routing and drc checks did. Each net that this
# round routed is therefore checked over its wire's extent, in a session of
# its own on the layout as written (flow/eco_marks.tcl), since the check
# keeps the layout that it first read for the rest of a session. A slot of
# one net gets a wire of the net along it; any other mark, or a mark left
# after that, stops the round.
source $::env(FLOW_SCRIPTS)/eco_marks.tcl
set routed_again [lsort -unique [concat $nets_to_fix $strip_marked]]
set marks [marks_in_own_session $routed_again eco_marks_before]
set filled 0
set others {}
foreach mark $marks {
  lassign $mark name mark_layer mx1 my1 mx2 my2 net_count other_sources
  puts [format "eco_spacing: mark on %s, %s (%s %s) (%s %s)" $name $mark_layer $mx1 $my1 $mx2 $my2]
  if {$net_count == 1 && $other_sources == 0 && [fill_slot $block [lrange $mark 0 5]]} {
    incr filled
  } else {
    lappend others $mark
  }
}
if {[llength $others] > 0} {
  error "eco_spacing: [llength $others] marks on nets routed again that are no slot of one net"
}
if {$filled > 0} {
  set left [marks_in_own_session $routed_again eco_marks_after]
  foreach mark $left {
    puts [format "eco_spacing: mark left on %s, %s (%s %s) (%s %s)" {*}[lrange $mark 0 5]]
  }
  if {[llength $left] > 0} {
    error "eco_spacing: [llength $left] marks left on nets routed again after $filled slots were joined"
  }
}
puts "eco_spacing: no mark on the [llength $routed_again] nets routed again ($filled slots joined)"

# ------------------------------------------------------------------------------
# Fill and result
# ------------------------------------------------------------------------------

write_filled_result
