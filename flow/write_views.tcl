# ------------------------------------------------------------------------------
# write_views.tcl
# Partition LEF and one corner's timing view
# ------------------------------------------------------------------------------

# One corner is loaded per session, because with several loaded the fast
# view gets the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stem $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$stem.odb

# A placed stage has no tree yet, and its clock stays ideal.
set built [expr {$stem ne "3_place"}]

set ::timing_view 1
set ::clock_tree_built $built
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed stage has corner SPEFs from extract.tcl, as sign-off reads the
# corners, and the flow's own nominal SPEF for the typical view.
set corner [expr {$::env(CORNERS) eq "" ? "typ" : $::env(CORNERS)}]
if {[file exists $::env(RESULTS_DIR)/${stem}_$corner.spef]} {
  read_spef $::env(RESULTS_DIR)/${stem}_$corner.spef
} elseif {[file exists $::env(RESULTS_DIR)/$stem.spef]} {
  read_spef $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}
if {$built} {
  set_propagated_clock [all_clocks]
}

# The top's tree supplies the source latency.
set_clock_latency -source 0 [all_clocks]

# The top is built with the views of the partition's clock-tree stage, so
# that it can start before the partition is routed. The views of the routed
# partition, for sign-off, go to a folder of their own.
set folder $::env(RESULTS_DIR)
if {$stem eq "6_final"} {
  set folder $::env(RESULTS_DIR)/final_views
  file mkdir $folder
}
write_timing_model $folder/$::env(DESIGN_NAME)_$corner.lib
# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# The bloated abstract obstructs every layer that holds a shape. On
# TopMetal1 the partition holds only its supply straps, which the abstract
# lists as pins, so its obstruction there is dropped: the top's global
# router gives TopMetal2 no capacity over a block whose TopMetal1 is
# obstructed (run 17). It stays when a signal wire, a cell's obstruction or
# a signal pin lies on TopMetal1, or, before routing, when the flow lets
# signals route there (SIGNAL_TOP_LAYER).
proc layer_signal_shapes {block layer} {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set it [odb::dbWirePathItr]
    $it begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set hit 0
    while {!$hit && [$it getNextPath $path]} {
      if {[$path cget -layer] eq $layer} { set hit 1 }
      while {!$hit && [$it getNextShape $shape]} {
        if {[$shape cget -layer] eq $layer} { set hit 1 }
      }
    }
    if {$hit} { lappend found "net [$net getName]" }
  }
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  dict for {name master} $masters {
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $layer} { lappend found "obstruction of $name" }
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $layer} { lappend found "pin $name/[$mterm getName]" }
        }
      }
    }
  }
  return $found
}

proc drop_obstruction {path layer_name} {
  set lines [split [string trimright [read [set handle [open $path]]] "\n"] "\n"]
  close $handle
  set kept {}
  set in_obs 0
  set skip 0
  set dropped 0
  foreach line $lines {
    set word [lindex $line 0]
    if {$word eq "OBS"} { set in_obs 1 }
    if {$in_obs && $word eq "LAYER"} { set skip [expr {[lindex $line 1] eq $layer_name}] }
    if {$in_obs && $word eq "END"} { set in_obs 0; set skip 0 }
    if {$skip} { incr dropped; continue }
    lappend kept $line
  }
  if {$dropped == 0} {
    error "write_views: no $layer_name obstruction found in $path"
  }
  set handle [open $path w]
  puts $handle [join $kept "\n"]
  close $handle
  return $dropped
}

if {$corner eq "typ"} {
  set lef $folder/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef

  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set tm1 [$tech findLayer TopMetal1]
  set found [layer_signal_shapes $block $tm1]
  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { set routed 1; break }
  }
  set top_level [[$tech findLayer $::env(SIGNAL_TOP_LAYER)] getRoutingLevel]
  if {!$routed && $top_level >= [$tm1 getRoutingLevel]} {
    lappend found "signal routing up to $::env(SIGNAL_TOP_LAYER)"
  }
  if {[llength $found] == 0} {
    set lines [drop_obstruction $lef TopMetal1]
    puts "write_views: TopMetal1 obstruction dropped ($lines lines), no signal shape on TopMetal1"
  } else {
    puts "write_views: TopMetal1 obstruction kept, [llength $found] signal shapes, first [lindex $found 0]"
  }
}

# ------------------------------------------------------------------------------
# Antenna areas
# ------------------------------------------------------------------------------

# Each pin gets the gate area and the diffusion of its net inside the
# partition (flow/lef_antennas.py). Diffusion counts only where the net's
# wire stays on the pin's layer or below, so an unrouted stage lists gates
# alone and the top protects its own gates against the partition's outputs.
proc net_top_level {net} {
  set top 0
  set it [odb::dbWirePathItr]
  $it begin [$net getWire]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$it getNextPath $path]} {
    set top [expr {max($top, [[$path cget -layer] getRoutingLevel])}]
    while {[$it getNextShape $shape]} {
      set top [expr {max($top, [[$shape cget -layer] getRoutingLevel])}]
    }
  }
  return $top
}

if {$corner eq "typ"} {
  set table $::env(OBJECTS_DIR)/$::env(DESIGN_NAME)_${stem}_pins.txt
  set handle [open $table w]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {[$net getWire] eq "NULL"} {
      set joined -
    } else {
      set joined [expr {[net_top_level $net] <= [[$tech findLayer $layer] getRoutingLevel]}]
    }
    set items {}
    foreach iterm [$net getITerms] {
      lappend items [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]/[$iterm getIoType]
    }
    puts $handle "[$bterm getName] [$bterm getIoType] $layer $joined [join $items]"
  }
  close $handle
  puts [exec python3 $::env(FLOW_SCRIPTS)/lef_antennas.py --lef $lef --pins $table \
    --cells $::env(SC_LEF) {*}[env_var_or_empty ADDITIONAL_LEFS]]
}
