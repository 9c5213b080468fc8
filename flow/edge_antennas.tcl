# ------------------------------------------------------------------------------
# edge_antennas.tcl
# First gates and diodes at the partition's input pins
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/signal_layers.tcl
source $::env(FLOW_SCRIPTS)/block_diodes.tcl

# The 34 sample inputs enter the 16 um wide placeable gap between the north
# SRAMs on Metal2, with their port buffers, hold cells and now a diode each.
# With the floorplan's derating of 0.65 and 0.50, global routing left 2 to
# 4 overflows there (run 32), so the partition routes with 5 points less.
set_global_routing_layer_adjustment Metal2 0.60
set_global_routing_layer_adjustment Metal3 0.45

# The top's wires join an input pin's net only at the pin, so a gate of the
# partition collects their charge through the pin. Each input therefore gets
# its first gate within EDGE_GATE_DISTANCE of the pin and a diode beside
# that gate, which the LEF abstract then lists as the pin's gate and
# diffusion areas.

proc edge_pin_point {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc edge_distance {iterm point} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

# lower left of a cell of the master's size, inside the core and as near to
# the point as the core allows
proc edge_inside {core master point} {
  lassign $point x y
  set width [$master getWidth]
  set height [$master getHeight]
  set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  return [list $x $y]
}

# a buffer, delay cell or inverter: one signal input, one output
proc edge_movable {inst} {
  if {[$inst isFixed]} { return 0 }
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# ------------------------------------------------------------------------------
# First gates
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {round($::env(EDGE_GATE_DISTANCE) * $dbu)}]
set diode_master [[ord::get_db] findMaster $::env(EDGE_DIODE_CELL)]
if {$diode_master eq "NULL"} {
  error "edge_antennas: no master $::env(EDGE_DIODE_CELL)"
}

set inputs {}
set before 0
set moved 0
set far {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set point [edge_pin_point $bterm]
  set first ""
  set nearest 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    incr loads
    set distance [edge_distance $iterm $point]
    if {$first eq "" || $distance < $nearest} {
      set first $iterm
      set nearest $distance
    }
  }
  if {$first eq ""} {
    puts "edge_antennas: [$bterm getName] drives no gate, no diode"
    continue
  }
  set before [expr {max($before, $nearest)}]

  # Only a lone buffer or delay cell is brought to its pin. The clock's
  # first gates are roots of the built tree and keep their places.
  set inst [$first getInst]
  if {$nearest > $reach} {
    if {[$net getSigType] ne "CLOCK" && $loads == 1 && [edge_movable $inst]} {
      $inst setLocation {*}[edge_inside $core [$inst getMaster] $point]
      $inst setPlacementStatus PLACED
      incr moved
    } else {
      lappend far [$bterm getName]
    }
  }
  lappend inputs $bterm
}

# ------------------------------------------------------------------------------
# Diodes
# ------------------------------------------------------------------------------

# A diode goes beside the first gate, or beside the pin where that gate is
# still out of reach. The legalizer below moves it off the gate.
set count 0
foreach bterm $inputs {
  set net [$bterm getNet]
  set point [edge_pin_point $bterm]
  set anchor [edge_inside $core $diode_master $point]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [edge_distance $iterm $point] <= $reach} {
      set anchor [[$iterm getInst] getLocation]
      break
    }
  }
  set diode [odb::dbInst_create $block $diode_master edge_diode_$count]
  $diode setLocation {*}$anchor
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr count
}

# and a diode beside each SRAM input (flow/block_diodes.tcl)
block_diodes $::env(EDGE_DIODE_CELL) {} $::env(SRAM_HALO) sram_diode_

block_diodes_place

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set after 0
foreach bterm $inputs {
  set point [edge_pin_point $bterm]
  set nearest ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [[$iterm getInst] getMaster] eq $diode_master} continue
    set distance [edge_distance $iterm $point]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  if {[lsearch -exact $far [$bterm getName]] < 0} {
    set after [expr {max($after, $nearest)}]
  }
}
puts [format "edge_antennas: %d inputs, %d diodes, %d first gates moved to their pins" \
  [llength $inputs] $count $moved]
puts [format "edge_antennas: farthest first gate %.1f um before, %.1f um after" \
  [expr {double($before) / $dbu}] [expr {double($after) / $dbu}]]
block_diodes_report sram_diode_
if {[llength $far] > 0} {
  puts "edge_antennas: [llength $far] inputs keep a far first gate, diode at the pin: [join $far {, }]"
}
