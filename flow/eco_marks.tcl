# ------------------------------------------------------------------------------
# eco_marks.tcl
# The router's check over chosen nets, in a session of its own, and slots
# of one net joined by a wire
# ------------------------------------------------------------------------------

# drt::check_drc keeps the layout that it first read for the rest of an
# OpenROAD session: on run 37b's final layout a check, a new wire of
# scan_in[11] over its slot, and a second check in the same session found
# the same mark, where a check after the same wire in a new session found
# none. marks_in_own_session therefore writes the layout and checks it in a
# new OpenROAD process, which sources this file with ECO_MARKS_DB set.

# the extent of a net's wire on every layer, in database units
proc wire_extent {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set it [odb::dbWirePathItr]
  $it begin $wire
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set extent {}
  while {[$it getNextPath $path]} {
    while {[$it getNextShape $shape]} {
      set box [$shape cget -shape]
      if {$extent eq ""} {
        set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $extent x1 y1 x2 y2
        set extent [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                         [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
      }
    }
  }
  return $extent
}

# marks of the router's check over each listed net's extent that name one of
# the listed nets, as {net layer xmin ymin xmax ymax nets others}: the box in
# um, the count of nets that the mark names and the count of its other
# sources
proc net_marks {block names label} {
  set marks {}
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_marks: no net $name to check" }
    set extent [wire_extent $net]
    if {$extent eq ""} { error "eco_marks: net $name has no wire to check" }
    lassign $extent x1 y1 x2 y2
    set box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    set report $::env(REPORTS_DIR)/${label}_[$net getId].rpt
    file delete -force $report
    drt::check_drc -box $box -output_file $report -marker_name ${label}_[$net getId]
    set category [$block findMarkerCategory ${label}_[$net getId]]
    if {$category eq "NULL"} { error "eco_marks: the check wrote no marker category for $name" }
    if {[$category getMarkerCount] == 0} continue
    if {![file exists $report]} { error "eco_marks: marks on $name's extent but no report $report" }
    set handle [open $report]
    set lines [split [read $handle] "\n"]
    close $handle
    set sources {}
    set parsed 0
    foreach line $lines {
      if {[regexp {^\s*srcs:(.*)$} $line -> sources]} continue
      if {![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
            -> mx1 my1 mx2 my2 mark_layer]} continue
      incr parsed
      # each source is kind:name; other kinds than net (a cell, an
      # obstruction) are counted apart
      set mark_nets {}
      set others 0
      foreach token [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(\S+)$} $token -> source]} { lappend mark_nets $source } else { incr others }
      }
      foreach source [lsort -unique $mark_nets] {
        if {[lsearch -exact $names $source] >= 0} {
          lappend marks [list $source $mark_layer $mx1 $my1 $mx2 $my2 [llength [lsort -unique $mark_nets]] $others]
        }
      }
    }
    if {$parsed != [$category getMarkerCount]} {
      error "eco_marks: $parsed of [$category getMarkerCount] marks read from $report"
    }
  }
  return $marks
}

# A wire of the layer's width along a slot of one net, given as its mark
# {net layer xmin ymin xmax ymax} in um. The wire spans the stretch over
# which the net's two pieces on either side of the slot face each other, so
# that it leaves no step beyond either. Returns 1 when it was added.
proc fill_slot {block mark} {
  lassign $mark name mark_layer mx1 my1 mx2 my2
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $mark_layer]
  if {$tech_layer eq "NULL" || [$tech_layer getRoutingLevel] == 0} { return 0 }
  set width [$tech_layer getWidth]
  set half [expr {$width / 2}]
  set x1 [expr {round($mx1 * $dbu)}]
  set y1 [expr {round($my1 * $dbu)}]
  set x2 [expr {round($mx2 * $dbu)}]
  set y2 [expr {round($my2 * $dbu)}]
  set upright [expr {$x2 - $x1 <= $y2 - $y1}]
  # across: the slot's two edges; along: its long side
  if {$upright} {
    lassign [list $x1 $x2 $y1 $y2] a1 a2 l1 l2
  } else {
    lassign [list $y1 $y2 $x1 $x2] a1 a2 l1 l2
  }
  if {$a2 - $a1 >= $width} { return 0 }
  set net [$block findNet $name]
  set low {}
  set high {}
  foreach box [wire_shapes $net $tech_layer] {
    lassign $box via bx1 by1 bx2 by2
    if {$via} continue
    if {$upright} {
      lassign [list $bx1 $bx2 $by1 $by2] b1 b2 s1 s2
    } else {
      lassign [list $by1 $by2 $bx1 $bx2] b1 b2 s1 s2
    }
    if {$s2 <= $l1 || $s1 >= $l2} continue
    if {$b2 == $a1} { lappend low [list $s1 $s2] }
    if {$b1 == $a2} { lappend high [list $s1 $s2] }
  }
  if {[llength $low] != 1 || [llength $high] != 1} {
    puts "eco_marks: $name's slot on $mark_layer at ($mx1 $my1) has [llength $low] and [llength $high] pieces beside it, not filled"
    return 0
  }
  lassign [lindex $low 0] p1 p2
  lassign [lindex $high 0] q1 q2
  set from [expr {max($p1, $q1) + $half}]
  set to   [expr {min($p2, $q2) - $half}]
  if {$to <= $from} { return 0 }
  set middle [expr {($a1 + $a2) / 2}]
  if {$upright} {
    set points [list $middle $from $middle $to]
  } else {
    set points [list $from $middle $to $middle]
  }
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $tech_layer ROUTED
  $encoder addPoint [lindex $points 0] [lindex $points 1]
  $encoder addPoint [lindex $points 2] [lindex $points 3]
  $encoder end
  puts [format "eco_marks: %s joined over its slot on %s from (%.3f %.3f) to (%.3f %.3f) um" $name $mark_layer \
    [expr {double([lindex $points 0]) / $dbu}] [expr {double([lindex $points 1]) / $dbu}] \
    [expr {double([lindex $points 2]) / $dbu}] [expr {double([lindex $points 3]) / $dbu}]]
  return 1
}

# Marks over the listed nets in a new OpenROAD session on the layout as it
# stands; the session's exit status and its END line are both required.
proc marks_in_own_session {names label} {
  set base $::env(RESULTS_DIR)/$label
  write_db $base.odb
  set handle [open $base.nets w]
  puts $handle [join $names "\n"]
  close $handle
  file delete -force $base.marks
  set ::env(ECO_MARKS_DB)    $base.odb
  set ::env(ECO_MARKS_NETS)  $base.nets
  set ::env(ECO_MARKS_OUT)   $base.marks
  set ::env(ECO_MARKS_LABEL) $label
  set failed [catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(FLOW_SCRIPTS)/eco_marks.tcl >@ stdout 2>@ stderr} message]
  foreach name {ECO_MARKS_DB ECO_MARKS_NETS ECO_MARKS_OUT ECO_MARKS_LABEL} { unset ::env($name) }
  file delete -force $base.odb
  if {$failed} { error "eco_marks: the check's session failed: $message" }
  if {![file exists $base.marks]} { error "eco_marks: the check's session wrote no $base.marks" }
  set handle [open $base.marks]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  if {[lindex $lines end] ne "END"} { error "eco_marks: $base.marks does not end with END" }
  return [lrange $lines 0 end-1]
}

# the check's own session
if {[info exists ::env(ECO_MARKS_DB)]} {
  read_db $::env(ECO_MARKS_DB)
  set handle [open $::env(ECO_MARKS_NETS)]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  set marks [net_marks [ord::get_db_block] $names $::env(ECO_MARKS_LABEL)]
  set handle [open $::env(ECO_MARKS_OUT) w]
  foreach mark $marks { puts $handle $mark }
  puts $handle END
  close $handle
  puts "eco_marks: [llength $marks] marks over [llength $names] nets"
}
