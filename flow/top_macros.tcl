# ------------------------------------------------------------------------------
# top_macros.tcl
# Partitions, solver SRAMs and top-level pins
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc find_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set core_x0 [micron [$core xMin]]
set core_y0 [micron [$core yMin]]
set core_y1 [micron [$core yMax]]
set die_x1  [micron [$die xMax]]
set die_y1  [micron [$die yMax]]

set width   $::env(CARRIER_WIDTH)
set channel $::env(CHANNEL)

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# West to east: west region, u_carrier0, channel, u_carrier1, middle region,
# u_carrier2, channel, u_carrier3, east end region. The eastern pair is
# mirrored so that every partition's inner edge faces the middle region.
set x0 [expr {$core_x0 + $::env(WEST_REGION)}]
set x1 [expr {$x0 + $width + $channel}]
set middle_x0 [expr {$x1 + $width}]
set x2 [expr {$middle_x0 + $::env(MIDDLE_REGION)}]
set x3 [expr {$x2 + $width + $channel}]

# The top's TopMetal1 power straps (top_pdn.tcl) reach a partition only
# where they clear its own TopMetal1 pins, and pdngen cuts the rest to stubs
# in the edge strips. The strips' inner power rail then has no via for about
# 1 mm under a partition (run 26: 1.81% VDD drop). Each partition is
# therefore moved by the least shift that leaves the power strap 4 um clear
# of its full-height pins, and never closer than a channel to its eastern
# neighbour or the die edge (run 27 narrowed one channel to 24.72 um, and
# detailed routing left 16 violations there).
set tm1_pitch   40.0
set power_strap {17.0 23.0}
set strap_clear 4.0

proc power_pin_spans {master orient} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set spans {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
        if {[$box getDY] < 0.9 * [$master getHeight]} continue
        set lo [expr {[$box xMin] / double($dbu)}]
        set hi [expr {[$box xMax] / double($dbu)}]
        if {$orient eq "MY"} {
          lassign [list [expr {$width - $hi}] [expr {$width - $lo}]] lo hi
        }
        lappend spans [list $lo $hi]
      }
    }
  }
  return [lsort -unique $spans]
}

proc strap_shift {spans x x_max} {
  lassign $::power_strap strap_lo strap_hi
  set window_lo [expr {$strap_lo - $::strap_clear}]
  set window_hi [expr {$strap_hi + $::strap_clear}]
  for {set step 0} {$step <= 2 * $::tm1_pitch / 0.04} {incr step} {
    foreach shift [lsort -unique [list [expr {$step * 0.04}] [expr {-$step * 0.04}]]] {
      if {$x + $shift > $x_max} continue
      set clear 1
      foreach span $spans {
        lassign $span lo hi
        set lo [expr {$x + $shift + $lo}]
        set hi [expr {$x + $shift + $hi}]
        set k  [expr {floor(($lo - $window_lo) / $::tm1_pitch)}]
        set lo [expr {$lo - $k * $::tm1_pitch}]
        set hi [expr {$hi - $k * $::tm1_pitch}]
        if {$lo < $window_hi || $hi > $window_lo + $::tm1_pitch} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [expr {round($shift * 100) / 100.0}]
      }
    }
  }
  error "no shift within one strap pitch clears the power straps"
}

# Placed from east to west, each against its eastern neighbour. The middle
# region may lose two strap pitches.
set middle_min [expr {$::env(MIDDLE_REGION) - 2 * $tm1_pitch}]
set east_edge  $die_x1
foreach {name x orient gap} [list u_carrier3 $x3 MY $channel u_carrier2 $x2 MY $channel \
                                  u_carrier1 $x1 R0 $middle_min u_carrier0 $x0 R0 $channel] {
  set inst   [find_instance "*$name"]
  set spans  [power_pin_spans [$inst getMaster] $orient]
  set x_max  [expr {$east_edge - $gap - $width}]
  set shift  [strap_shift $spans $x $x_max]
  set x      [expr {$x + $shift}]
  puts "top_macros: $name at x $x um (shift $shift um)"
  place_macro -macro_name [$inst getName] -location [list $x [expr {$core_y0 + $::env(CARRIER_Y)}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set east_edge $x
}

# ------------------------------------------------------------------------------
# Solver SRAMs
# ------------------------------------------------------------------------------

# u_factor on the north edge of the middle region and u_rhs on the south
# edge, pins facing the solver between them.
set factor [find_instance "*u_factor*"]
set rhs    [find_instance "*u_rhs*"]
set sram_width  [micron [[$factor getMaster] getWidth]]
set sram_height [micron [[$factor getMaster] getHeight]]
set sram_x [expr {$middle_x0 + ($::env(MIDDLE_REGION) - $sram_width) / 2}]
set sram_x [expr {round($sram_x / 0.48) * 0.48}]

place_macro -macro_name [$factor getName] -location [list $sram_x [expr {$core_y1 - $::env(CARRIER_Y) - $sram_height}]] \
  -orientation R0 -exact
place_macro -macro_name [$rhs getName]    -location [list $sram_x [expr {$core_y0 + $::env(CARRIER_Y)}]] -orientation MX -exact
$factor setPlacementStatus FIRM
$rhs setPlacementStatus FIRM

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Sample and symbol ports sit straight above and below the partition pins
# that they feed, found through the placed partitions.
proc place_over_partition {carrier edge} {
  set block [ord::get_db_block]
  set inst  [find_instance "*u_carrier$carrier"]
  set prefix [expr {$edge eq "north" ? "smp" : "sym"}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match "${prefix}_*" $pin]} continue
    set port "$prefix$carrier[string range $pin [string length $prefix] end]"
    if {[$block findBTerm $port] eq "NULL"} {
      error "no top port $port for u_carrier$carrier/$pin"
    }
    set box [$iterm getBBox]
    set x [expr {round([micron [expr {([$box xMin] + [$box xMax]) / 2}]] / 0.48) * 0.48}]
    set y [expr {$edge eq "north" ? [micron [[$block getDieArea] yMax]] : 0}]
    place_pin -pin_name $port -layer Metal2 -location [list $x $y] -pin_size {0.3 1.2} -force_to_die_boundary
  }
}

for {set carrier 0} {$carrier < 4} {incr carrier} {
  place_over_partition $carrier north
  place_over_partition $carrier south
}

# clock and reset in the middle of the north edge
set middle [expr {$middle_x0 + $::env(MIDDLE_REGION) / 2}]
place_pin -pin_name clk   -layer Metal4 -location [list [expr {round($middle / 0.48) * 0.48}] $die_y1] \
  -pin_size {0.6 1.2} -force_to_die_boundary
place_pin -pin_name rst_n -layer Metal2 -location [list [expr {round(($middle + 20) / 0.48) * 0.48}] $die_y1] \
  -pin_size {0.3 1.2} -force_to_die_boundary

# AXI4-Lite and test ports on the west edge, spread over its middle half
set west {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
  lappend west [$bterm getName]
}
set west  [lsort -dictionary $west]
set low   [expr {$core_y0 + ($core_y1 - $core_y0) / 4}]
set step  [expr {($core_y1 - $core_y0) / 2 / ([llength $west] + 1)}]
set index 1
foreach name $west {
  if {![regexp {^(axi_|scan_|test_mode)} $name]} {
    error "pin $name has no edge"
  }
  set y [expr {round(($low + $index * $step) / 0.42) * 0.42}]
  place_pin -pin_name $name -layer Metal3 -location [list 0 $y] -pin_size {1.2 0.3} -force_to_die_boundary
  incr index
}
