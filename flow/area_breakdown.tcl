# ------------------------------------------------------------------------------
# area_breakdown.tcl
# Standard-cell area of a database by kind of cell
# ------------------------------------------------------------------------------

# Utilization is counted as scripts/clock_metrics_area.tcl counts it: every
# cell but macros, fill, decap, taps and end caps, at its LEF size, against
# the core less each SRAM grown by SRAM_HALO on every side.

foreach name {AREA_ODB AREA_NETLIST} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "area_breakdown: $name is not set or names no file"
  }
}

read_db $::env(AREA_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
  return [expr {[$master getWidth] * double([$master getHeight]) / ($::dbu * $::dbu)}]
}

# ------------------------------------------------------------------------------
# Free core area
# ------------------------------------------------------------------------------

set config [file join [file dirname [file normalize [info script]]] eq_carrier config.mk]
if {[info exists ::env(AREA_CONFIG)]} { set config $::env(AREA_CONFIG) }
set handle [open $config]
set text [read $handle]
close $handle
if {![regexp -line {^\s*export\s+SRAM_HALO\s*\??=\s*(\S+)} $text -> halo]} {
  error "area_breakdown: $config sets no SRAM_HALO"
}

# Same sweep as union_area in scripts/clock_metrics.py, so that overlapping
# halos are counted once.
proc union_area {boxes} {
  set xs {}
  foreach box $boxes { lappend xs [lindex $box 0] [lindex $box 2] }
  set xs [lsort -real -unique $xs]
  set area 0.0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach box $boxes {
      if {[lindex $box 0] <= $left && [lindex $box 2] >= $right} {
        lappend spans [list [lindex $box 1] [lindex $box 3]]
      }
    }
    set covered 0.0
    set top ""
    foreach span [lsort -real -index 0 $spans] {
      lassign $span low high
      if {$top eq "" || $low > $top} {
        set covered [expr {$covered + $high - $low}]
        set top $high
      } elseif {$high > $top} {
        set covered [expr {$covered + $high - $top}]
        set top $high
      }
    }
    set area [expr {$area + $covered * ($right - $left)}]
  }
  return $area
}

set core [$block getCoreArea]
set cx1 [expr {[$core xMin] / double($dbu)}]
set cy1 [expr {[$core yMin] / double($dbu)}]
set cx2 [expr {[$core xMax] / double($dbu)}]
set cy2 [expr {[$core yMax] / double($dbu)}]
set boxes {}
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  incr macros
  set grow [expr {[string match "RM_IHPSG13_*" [$master getName]] ? $halo : 0.0}]
  set box [$inst getBBox]
  set x1 [expr {max($cx1, [$box xMin] / double($dbu) - $grow)}]
  set y1 [expr {max($cy1, [$box yMin] / double($dbu) - $grow)}]
  set x2 [expr {min($cx2, [$box xMax] / double($dbu) + $grow)}]
  set y2 [expr {min($cy2, [$box yMax] / double($dbu) + $grow)}]
  if {$x2 > $x1 && $y2 > $y1} { lappend boxes [list $x1 $y1 $x2 $y2] }
}
set free [expr {($cx2 - $cx1) * ($cy2 - $cy1) - [union_area $boxes]}]
if {$free <= 0} { error "area_breakdown: no free core area" }

# ------------------------------------------------------------------------------
# Total as clock_metrics counts it
# ------------------------------------------------------------------------------

set left_out_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
                    ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set total_area  0.0
set total_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in $left_out_types || [$master isFiller]} continue
  set total_area [expr {$total_area + [master_area $master]}]
  incr total_cells
}
if {$total_cells == 0} { error "area_breakdown: no standard cells in $::env(AREA_ODB)" }

# ------------------------------------------------------------------------------
# Synthesized netlist
# ------------------------------------------------------------------------------

# Instance names of the netlist, with the database's escapes taken off, and
# their cells. Synthesis maps no scan register, so the floorplan's swap to
# the scan twin (flow/scan_replace.tcl) is counted apart from resizing.
set synthesized [dict create]
set handle [open $::env(AREA_NETLIST)]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(\w+)\s+\\?(\S+)\s*\($} $line -> cell name]} {
    dict set synthesized $name $cell
  }
}
close $handle
if {[dict size $synthesized] == 0} {
  error "area_breakdown: no instance read from $::env(AREA_NETLIST)"
}

set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} { error "area_breakdown: cell $name of the netlist is not in the database" }
  return $master
}

# The Liberty's own areas, for a comparison of the resizing figure only.
set liberty ""
if {[info exists ::env(AREA_LIBERTY)]} {
  set liberty $::env(AREA_LIBERTY)
  if {![file exists $liberty]} { error "area_breakdown: no Liberty $liberty" }
  read_liberty $liberty
}
proc liberty_area {name} {
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells] == 0} { error "area_breakdown: cell $name is not in $::liberty" }
  return [get_property [lindex $cells 0] area]
}

# ------------------------------------------------------------------------------
# Kinds
# ------------------------------------------------------------------------------

# Names given by OpenROAD (repair_design, repair_timing, buffer_ports,
# clock_tree_synthesis, repair_antennas), by flow/scan_stitch.tcl and by the
# project's ECO scripts (flow/eco.tcl, flow/eco_buffer.tcl, flow/eco_fix.tcl).
# The ECO's clock clones keep their source's name with a suffix, so they are
# matched before the tree's own buffers.
set rules {
  eco_clone     {^clkbuf_.*_clone\d+$}
  cts_buffer    {^clkbuf_}
  cts_load      {^clkload\d+$}
  cts_delay     {^delaybuf_}
  hold          {^hold\d+$}
  eco_hold      {^eco_hold_pad_\d+_\d+$}
  drc_fanout    {^fanout\d+$}
  drc_wire      {^(wire|max_length)\d+$}
  drc_slew      {^load_slew\d+$}
  drc_cap       {^max_cap\d+$}
  setup         {^(rebuffer|split|clone)\d+$}
  port          {^(input|output)\d+$|^scan_out\d+_buffer$|^scan_out_buffer_scan_out\\?\[\d+\\?\]$}
  eco_port      {^eco_input_\d+$}
  eco_path      {^eco_path_buffer_\d+$}
  eco_clock     {^eco_clock_slew_\d+}
}

set labels {
  taps          "taps and end caps"
  fill          "fill and decap"
  synth         "logic of synthesis"
  synth_buffer  "buffers kept from synthesis"
  scan          "scan replacement"
  resize        "resizing of synthesized cells"
  clock_gate    "clock gates"
  tie           "tie cells"
  port          "port buffers"
  drc_fanout    "design rule, fanout"
  drc_wire      "design rule, wire length"
  drc_slew      "design rule, slew"
  drc_cap       "design rule, capacitance"
  setup         "setup repair buffers"
  cts_buffer    "clock tree buffers"
  cts_load      "clock tree dummy loads"
  cts_delay     "clock tree delay buffers"
  hold          "hold buffers and delay cells"
  antenna       "antenna diodes"
  eco_clone     "ECO clock buffer clones"
  eco_port      "ECO port buffers"
  eco_hold      "ECO hold pads"
  eco_path      "ECO path buffers"
  eco_clock     "ECO clock slew buffers"
  unclassified  "unclassified"
}
set counted_rows [lrange [dict keys $labels] 2 end]

set count [dict create]
set area  [dict create]
foreach key [dict keys $labels] {
  dict set count $key 0
  dict set area  $key 0.0
}
proc add {key cells value} {
  dict incr ::count $key $cells
  dict set ::area $key [expr {[dict get $::area $key] + $value}]
}

set unclassified {}
set resized 0
set resize_liberty 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell  [$master getName]
  set type  [$master getType]
  set value [master_area $master]
  set name  [string map {\\ {}} [$inst getName]]

  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    add taps 1 $value
    continue
  }
  if {$type eq "CORE_SPACER" || [$master isFiller]} {
    add fill 1 $value
    continue
  }
  if {$type eq "CORE_ANTENNACELL"} {
    add antenna 1 $value
    continue
  }
  if {[string match "sg13g2_tie*" $cell]} {
    add tie 1 $value
    continue
  }

  if {[dict exists $synthesized $name]} {
    set original [dict get $synthesized $name]
    if {[string match "*lgcp*" $cell]} {
      add clock_gate 1 $value
    } elseif {[string match "sg13g2_buf_*" $original]} {
      add synth_buffer 1 $value
    } else {
      set base [master_area [find_master $original]]
      add synth 1 $base
      set expected $original
      if {[dict exists $scan_twin $original]} {
        set expected [dict get $scan_twin $original]
        add scan 1 [expr {[master_area [find_master $expected]] - $base}]
      }
      if {$cell ne $expected} {
        set growth [expr {$value - [master_area [find_master $expected]]}]
        add resize 1 $growth
        incr resized
        if {$liberty ne ""} {
          set resize_liberty [expr {$resize_liberty + [liberty_area $cell] - [liberty_area $expected]}]
        }
      }
    }
    continue
  }

  set kind unclassified
  foreach {key pattern} $rules {
    if {[regexp $pattern $name]} {
      set kind $key
      break
    }
  }
  if {$kind eq "unclassified"} { lappend unclassified "$name ($cell)" }
  add $kind 1 $value
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

proc points {value} {
  return [expr {100.0 * $value / $::free}]
}

puts "Database    $::env(AREA_ODB)"
puts [format "Free core   %.0f um2 (%d macros, %g um SRAM halo)" $free $macros $halo]
puts ""
puts [format "%-32s %8s %12s %8s" Kind Cells "Area (um2)" Points]
puts [string repeat - 63]
set sum_area 0.0
set sum_cells 0
foreach key $counted_rows {
  set value [dict get $area $key]
  set cells [dict get $count $key]
  if {$key eq "resize"} { set cells $resized }
  puts [format "%-32s %8d %12.1f %8.2f" [dict get $labels $key] $cells $value [points $value]]
  set sum_area [expr {$sum_area + $value}]
  if {$key ni {scan resize}} { incr sum_cells $cells }
}
puts [string repeat - 63]
puts [format "%-32s %8d %12.1f %8.2f" "sum of kinds" $sum_cells $sum_area [points $sum_area]]
puts [format "%-32s %8d %12.1f %8.2f" "total" $total_cells $total_area [points $total_area]]
puts ""
puts "Left out of the total"
foreach key {taps fill} {
  set value [dict get $area $key]
  puts [format "%-32s %8d %12.1f %8.2f" [dict get $labels $key] [dict get $count $key] $value [points $value]]
}
if {$liberty ne ""} {
  puts ""
  puts [format "Resizing at Liberty areas       %21.1f %8.2f" $resize_liberty [points $resize_liberty]]
}
foreach entry [lrange $unclassified 0 19] {
  puts "unclassified: $entry"
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Scan and resizing rows hold growth only, so cells are compared without them.
if {$sum_cells != $total_cells} {
  error "area_breakdown: the kinds hold $sum_cells cells against $total_cells counted"
}
set gap [expr {abs([points $sum_area] - [points $total_area])}]
if {$gap > 0.01} {
  error [format "area_breakdown: the kinds add up to %.3f points against %.3f, off by %.3f" \
    [points $sum_area] [points $total_area] $gap]
}
puts "AREA BREAKDOWN DONE"
