# ------------------------------------------------------------------------------
# eco_antenna.tcl
# Buffers before small gates at the end of long top nets
# ------------------------------------------------------------------------------

# The kit's antenna deck judges a net that has a diode or a driver by a flat
# ratio of 20,000 between all its metal and its gate area (Ant.e), where the
# technology LEF that the flow's own check reads allows about 40,000 for the
# diffusion behind a partition pin. On the top of run 32 the deck marked 30
# gates on TopMetal2: scan, reset and scan-enable nets that cross a whole
# partition on TopMetal2 (up to 15,000 um2 of metal) and end on one small
# gate, a partition pin of 0.109 um2 or a buf_1 or buf_2 placed by repair.
#
# This round estimates each routed net's ratio from its wire shapes and the
# LEF gate areas of its loads, and gives each net over a goal of 12,000 a
# buffer beside its load, the smallest that takes the ratio under the goal.
# The long wire then ends on that buffer's gate, and the load hangs on a
# short new net. A partition pin's buffer goes just outside the partition's
# edge. Such a net also gets a repeater in each gap between partitions that
# it crosses, and a small repair buffer that drives it is sized up.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The estimate counts drawn wire rectangles and LEF gate areas rather than
# the deck's merged polygons; on run 32 it put every marked net at 20,436 or
# more and every unmarked one at 19,645 or less. The goal leaves 40% of the
# limit for that difference.
set limit 20000.0
set goal  12000.0
set cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# ------------------------------------------------------------------------------
# Gate areas and metal areas
# ------------------------------------------------------------------------------

proc lef_gate_areas {files} {
  set areas [dict create]
  foreach file $files {
    set handle [open $file]
    set macro ""
    set pin ""
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
      if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> value]} {
        set key "$macro/$pin"
        if {![dict exists $areas $key] || [dict get $areas $key] < $value} { dict set areas $key $value }
      }
    }
    close $handle
  }
  return $areas
}

set lefs [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set ::gate_areas [lef_gate_areas $lefs]
if {![dict exists $::gate_areas eq_carrier/scan_in\[0\]]} {
  error "eco_antenna: no gate areas on the partition's pins in $lefs"
}
set ::metal_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

proc metal_area {net dbu} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  set area 0.0
  set it [odb::dbWirePathItr]
  $it begin $wire
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$it getNextPath $path]} {
    while {[$it getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia] || [[$shape cget -layer] getName] ni $::metal_layers} continue
      set area [expr {$area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    }
  }
  return $area
}

# input pins with a gate area, diodes left out
proc gate_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set key "[[$mterm getMaster] getName]/[$mterm getName]"
    if {[$mterm getIoType] ne "INPUT" || ![dict exists $::gate_areas $key]} continue
    if {[string match "sg13g2_antenna*" [[$mterm getMaster] getName]]} continue
    lappend loads [list $iterm [dict get $::gate_areas $key]]
  }
  return $loads
}

proc net_ratios {block dbu} {
  set ratios {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set gate 0.0
    foreach load [gate_loads $net] { set gate [expr {$gate + [lindex $load 1]}] }
    if {$gate <= 0} continue
    set metal [metal_area $net $dbu]
    lappend ratios [list [$net getName] [expr {$metal / $gate}] $metal $gate]
  }
  return [lsort -real -decreasing -index 1 $ratios]
}

set before_ratios [net_ratios $block $dbu]
set flagged {}
foreach entry $before_ratios {
  lassign $entry name ratio metal gate
  if {$ratio <= $goal} break
  puts [format "eco_antenna: %-18s ratio %8.0f  metal %8.1f um2  gate %.4f um2" $name $ratio $metal $gate]
  lappend flagged $entry
}
puts "eco_antenna: [llength $flagged] nets over $goal"

# ------------------------------------------------------------------------------
# Snapshot of pins and places
# ------------------------------------------------------------------------------

proc net_key {net} {
  set key {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend key [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $key]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_key $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
source $::env(FLOW_SCRIPTS)/eco_layers.tcl
global_route -start_incremental

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------

# beside a partition pin, outside the nearest edge; beside a cell, on it
proc buffer_place {iterm dbu} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [$inst getBBox]
  set offset [expr {round(8.0 * $dbu)}]
  set sides [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $offset}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $offset}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] distance px py
  return [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
}

# gaps between the partitions, in x, where the top has rows
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "eq_carrier"} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box xMax]]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set gaps {}
for {set i 1} {$i < [llength $partitions]} {incr i} {
  lappend gaps [list [lindex $partitions [expr {$i - 1}] 1] [lindex $partitions $i 0]]
}

# the new buffer that drives a pin after insert_buffer, which adds a number
# to the name that it is given
proc new_driver {iterm prefix} {
  foreach other [[$iterm getNet] getITerms] {
    if {[[$other getMTerm] getIoType] ne "OUTPUT"} continue
    set inst [$other getInst]
    if {![string match "${prefix}*" [$inst getName]]} {
      error "eco_antenna: [$inst getName] drives [[$iterm getInst] getName] in place of $prefix"
    }
    return $inst
  }
  error "eco_antenna: no driver of [[$iterm getInst] getName] after inserting $prefix"
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set repeater_cell [lindex [get_lib_cells */sg13g2_buf_8] 0]
set driver_master [[ord::get_db] findMaster sg13g2_buf_8]
set inserted 0
set repeaters 0
set resized 0
foreach entry $flagged {
  lassign $entry name ratio metal gate
  set net [$block findNet $name]
  set loads [gate_loads $net]
  if {[llength $loads] != 1} {
    error "eco_antenna: $name has [llength $loads] loads; the round buffers nets with one"
  }
  lassign [lindex $loads 0] load load_gate
  set driver ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver $iterm }
  }
  if {$driver eq ""} { error "eco_antenna: $name has no driving cell" }
  set chosen ""
  foreach cell $cells {
    set cell_gate [dict get $::gate_areas "$cell/A"]
    if {$metal / $cell_gate < $goal} {
      set chosen $cell
      break
    }
  }
  if {$chosen eq ""} { error "eco_antenna: no buffer in '$cells' takes $name ($metal um2) under $goal" }
  set place [buffer_place $load $dbu]
  set pin_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
  set pins [get_pins -quiet $pin_name]
  if {[llength $pins] != 1} { error "eco_antenna: pin $pin_name not found" }

  # Diodes that repair put beside the load move with it to the short net;
  # left on the long one, they would hold its wire out to the load.
  foreach iterm [$net getITerms] {
    if {[string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]]} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  insert_buffer -buffer_cell [lindex [get_lib_cells */$chosen] 0] -load_pins $pins -location $place \
    -buffer_name "eco_antenna_buf_[$net getId]" -net_name "eco_antenna_net_[$net getId]"
  puts [format "eco_antenna: %s before %s at (%.1f %.1f) on %s" $chosen $pin_name {*}$place $name]
  incr inserted

  # A net that crosses partitions gets a repeater in each gap between them
  # on its way from the driver to the new buffer, nearest the buffer first.
  # Run 33's first sign-off found these wires at up to 1.75 pF, with slews
  # up to 6.76 ns at the new buffers.
  lassign [pin_center $driver] driver_x driver_y
  set load_x [expr {round([lindex $place 0] * $dbu)}]
  set load_y [expr {round([lindex $place 1] * $dbu)}]
  set low  [expr {min($driver_x, $load_x)}]
  set high [expr {max($driver_x, $load_x)}]
  set crossed {}
  foreach gap $gaps {
    lassign $gap gap_x1 gap_x2
    if {$gap_x1 > $low && $gap_x2 < $high} {
      lappend crossed [list [expr {abs(($gap_x1 + $gap_x2) / 2 - $load_x)}] [expr {($gap_x1 + $gap_x2) / 2}]]
    }
  }
  set sink [[new_driver $load "eco_antenna_buf_[$net getId]"] findITerm A]
  set count 0
  foreach gap [lsort -integer -index 0 $crossed] {
    set gap_x [lindex $gap 1]
    set repeater_name "eco_antenna_rep_[$net getId]_[incr count]_"
    set sink_pins [get_pins "[[$sink getInst] getName]/A"]
    if {[llength $sink_pins] != 1} { error "eco_antenna: no pin A on [[$sink getInst] getName]" }
    insert_buffer -buffer_cell $repeater_cell -load_pins $sink_pins \
      -location [list [expr {double($gap_x) / $dbu}] [expr {double($load_y) / $dbu}]] \
      -buffer_name $repeater_name -net_name "eco_antenna_rep_net_[$net getId]_$count"
    set repeater [new_driver $sink $repeater_name]
    puts [format "eco_antenna: repeater %s at (%.1f %.1f) on %s" [$repeater getName] \
      [expr {double($gap_x) / $dbu}] [expr {double($load_y) / $dbu}] $name]
    set sink [$repeater findITerm A]
    incr repeaters
  }

  # buffers of repair that drive such a net are sized up
  set driver_inst [$driver getInst]
  if {[regexp {^sg13g2_buf_[124]$} [[$driver_inst getMaster] getName]]} {
    puts "eco_antenna: [$driver_inst getName] [[$driver_inst getMaster] getName] to sg13g2_buf_8 on $name"
    $driver_inst swapMaster $driver_master
    incr resized
  }
}
puts "eco_antenna: $inserted buffers, $repeaters repeaters, $resized drivers sized up"

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco_antenna: [llength $locked] cells held in place"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_key $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr changed
}
puts "eco_antenna: $changed nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# ------------------------------------------------------------------------------
# Ratios after routing
# ------------------------------------------------------------------------------

set after_ratios [net_ratios $block $dbu]
foreach entry [lrange $after_ratios 0 9] {
  lassign $entry name ratio metal gate
  puts [format "eco_antenna: after %-18s ratio %8.0f  metal %8.1f um2  gate %.4f um2" $name $ratio $metal $gate]
}
set over 0
foreach entry $after_ratios {
  if {[lindex $entry 1] > $limit} { incr over }
}
if {$over > 0} { error "eco_antenna: $over nets still over the ratio of $limit after routing" }

# ------------------------------------------------------------------------------
# Fill and result
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
set source_sdc $::env(ECO_SOURCE)/6_final.sdc
if {![file exists $source_sdc]} { set source_sdc $::env(ECO_SOURCE)/6_1_fill.sdc }
file copy -force $source_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
