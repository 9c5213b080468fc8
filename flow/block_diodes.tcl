# ------------------------------------------------------------------------------
# block_diodes.tcl
# Diodes at the inputs of hardened blocks and at the gates that they drive
# ------------------------------------------------------------------------------

# A hardened block's view (an SRAM's LEF, a partition's abstract) holds
# none of its inner wiring, so the router's antenna check cannot count the
# metal that a net across the block's edge collects inside the block, nor
# tell on which layer the block's own driver joins the net. An SRAM's own
# wire takes up to 41% of the limit on its input gates. So, before global
# routing, each input pin of a hardened block gets a diode beside it, and
# each gate that a block's output drives gets one beside that gate.
#
# Left out:
#  * clock nets, which the built tree drives from clock buffers beside the
#    pins, and whose load the diodes would change after the tree;
#  * the gates behind the kit's SRAMs (masters RM_IHPSG13_*): each of
#    their output pins lists 0.988 um2 of diffusion on Metal2, the lowest
#    routing layer, so the SRAM's driver joins the net below every routed
#    wire;
#  * gates of hardened blocks, which get their diode at their own pin.
#
# block_diodes master halos prefix: adds the diodes and returns their
# count. halos maps a block master's name to the keep-out (um) around it,
# default is the keep-out of every other block. block_diodes_place then
# connects and legalizes them with the cells that the caller has added.

proc block_diode_point {box side width height halo} {
  lassign $box x0 y0 x1 y1 px py
  switch $side {
    south { return [list [expr {$px - $width / 2}] [expr {$y0 - $halo - $height}]] }
    north { return [list [expr {$px - $width / 2}] [expr {$y1 + $halo}]] }
    west  { return [list [expr {$x0 - $halo - $width}] [expr {$py - $height / 2}]] }
    east  { return [list [expr {$x1 + $halo}] [expr {$py - $height / 2}]] }
  }
}

# the block edge nearest to a point
proc block_diode_side {box} {
  lassign $box x0 y0 x1 y1 px py
  set best south
  set distance [expr {abs($py - $y0)}]
  foreach {side value} [list north [expr {abs($y1 - $py)}] west [expr {abs($px - $x0)}] \
                              east [expr {abs($x1 - $px)}]] {
    if {$value < $distance} {
      set best $side
      set distance $value
    }
  }
  return $best
}

proc block_diode_clamp {core master point} {
  lassign $point x y
  set x [expr {round(min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]))}]
  set y [expr {round(min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]))}]
  return [list $x $y]
}

proc block_diodes {master_name halos default_halo prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "block_diodes: no master $master_name"
  }
  set width [$master getWidth]
  set height [$master getHeight]

  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend blocks $inst }
  }

  set count 0
  set inputs 0
  set gates 0
  set clocks 0
  set protected 0
  set done {}
  foreach inst $blocks {
    set name [[$inst getMaster] getName]
    set halo [expr {round(([dict exists $halos $name] ? [dict get $halos $name] : $default_halo) * $dbu)}]
    set bbox [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$mterm getSigType] eq "CLOCK" || [$net getSigType] eq "CLOCK"} {
        incr clocks
        continue
      }
      set points {}
      if {[$mterm getIoType] eq "INPUT"} {
        set pin [$iterm getBBox]
        set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax] \
          [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
        lappend points [block_diode_point $box [block_diode_side $box] $width $height $halo]
        incr inputs
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        if {[string match "RM_IHPSG13_*" $name]} {
          incr protected
          continue
        }
        foreach load [$net getITerms] {
          if {[$load getIoType] ne "INPUT"} continue
          set load_inst [$load getInst]
          if {[[$load_inst getMaster] isBlock] || [$load_inst getMaster] eq $master} continue
          # one diode a gate pin, also where two blocks drive one net
          set key "[$load_inst getName]/[[$load getMTerm] getName]"
          if {[dict exists $done $key]} continue
          dict set done $key 1
          lappend points [$load_inst getLocation]
          incr gates
        }
      } else {
        continue
      }
      foreach point $points {
        set diode [odb::dbInst_create $block $master ${prefix}$count]
        $diode setLocation {*}[block_diode_clamp $core $master $point]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr count
      }
    }
  }
  puts [format "block_diodes: %d diodes: %d at block inputs, %d beside gates that blocks drive;\
    %d clock pins and %d SRAM outputs left out" \
    $count $inputs $gates $clocks $protected]
  return $count
}

proc block_diodes_place {} {
  global_connect
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  check_placement -verbose
}

# the farthest diode from the nearest input pin of its net, after
# legalization
proc block_diodes_report {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set farthest 0
  set worst ""
  foreach inst [$block getInsts] {
    if {![string match "${prefix}*" [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    lassign [$inst getLocation] dx dy
    set nearest ""
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {[string match "${prefix}*" [$other getName]] || [$iterm getIoType] ne "INPUT"} continue
      set box [$iterm getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $dx) + abs(([$box yMin] + [$box yMax]) / 2 - $dy)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest ne "" && $nearest > $farthest} {
      set farthest $nearest
      set worst [$net getName]
    }
  }
  puts [format "block_diodes: farthest diode %.1f um from its pin (%s)" [expr {double($farthest) / $dbu}] $worst]
}
