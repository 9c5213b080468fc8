# ------------------------------------------------------------------------------
# eco_common.tcl
# Steps shared by the ECO rounds
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Snapshot of pins and places
# ------------------------------------------------------------------------------

# A net is rerouted when one of its cells was added, moved or resized, or its
# pins changed. Every other net keeps its detailed wiring.
proc net_key {net} {
  set key {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend key [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $key]
}

proc snapshot_layout {} {
  set block [ord::get_db_block]
  set ::eco_net_keys [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set ::eco_net_keys [$net getName] [net_key $net]
  }
  set ::eco_masters [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
  }
}

# ------------------------------------------------------------------------------
# Placement of new and resized cells
# ------------------------------------------------------------------------------

# Cells whose master is unchanged since the snapshot are locked, so that
# only the new and resized ones move. A label prints the count held.
proc place_edited_cells {{label ""}} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_masters $name]
        && [dict get $::eco_masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {$label ne ""} {
    puts "$label: [llength $locked] cells held in place"
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Wires of nets changed since the snapshot are removed, and so are those of
# the nets in reroute, changed or not.
proc unroute_changed_nets {label {reroute {}}} {
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $::eco_net_keys $name] && [dict get $::eco_net_keys $name] eq [net_key $net]
        && [lsearch $reroute $name] < 0} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
  }
  puts "$label: $changed nets to route again"
}

proc route_with_antenna_repair {} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
  detailed_route {*}$route_args

  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
}

# Shapes of a net's routed wire on one layer, as {via xmin ymin xmax ymax}.
# The iterator rewrites one shape record at each step, so each box is read
# out before the next.
proc wire_shapes {net layer} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $shapes }
  set it [odb::dbWirePathItr]
  $it begin $wire
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$it getNextPath $path]} {
    while {[$it getNextShape $shape]} {
      if {[$shape cget -layer] ne $layer} continue
      set box [$shape cget -shape]
      lappend shapes [list [$box isVia] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# ------------------------------------------------------------------------------
# Fill and result
# ------------------------------------------------------------------------------

proc write_filled_result {} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  # The flow's final report writes no 6_final.sdc in a variant that starts
  # from 6_1_fill, so a second round copies the first round's 6_1_fill.sdc.
  set source_sdc $::env(ECO_SOURCE)/6_final.sdc
  if {![file exists $source_sdc]} { set source_sdc $::env(ECO_SOURCE)/6_1_fill.sdc }
  file copy -force $source_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
