# ------------------------------------------------------------------------------
# flat_timing_load.tcl
# Design, parasitics and constraints of a flat session
# ------------------------------------------------------------------------------

# The driver sets ::flat(liberty), ::flat(netlists), ::flat(top), ::flat(spef)
# as {path file} pairs, ::flat(sdc), ::flat(extra_sdc) and ::flat(partitions).

proc result {name value} {
  puts "RESULT $name $value"
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach library $::flat(liberty) {
  read_liberty $library
}
foreach netlist $::flat(netlists) {
  read_verilog $netlist
}
link_design $::flat(top)

# Each partition instance must come from its netlist, never from a timing view.
foreach instance $::flat(partitions) {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} { error "no instance $instance in $::flat(top)" }
  if {![get_property $cell is_hierarchical]} {
    error "$instance is a leaf cell, so a timing view was linked instead of the partition netlist"
  }
  result leaf_cells_$instance [llength [get_cells -quiet $instance/*]]
}

# Antenna diodes, which the flow's netlists leave out and the SPEF lists
# (flat_timing.py writes ::flat(antennas) from each level's DEF).
proc add_antenna {name reference} {
  set pin [sta::find_pin $reference]
  if {$pin eq "" || $pin eq "NULL"} { error "antenna $name: no pin $reference in the netlists" }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} { error "antenna $name: pin $reference is on no net" }
  if {[make_instance $name sg13g2_antennanp] eq "" } { error "antenna $name: not made" }
  connect_pin [lindex $net 0] $name/A
}
if {![info exists ::flat(antennas)]} { error "no antenna script was given" }
source $::flat(antennas)
result leaf_cells [llength [sta::network_leaf_instances]]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

foreach {path spef} $::flat(spef) {
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The SDC measures its port budgets from the built tree.
set ::clock_tree_built 1
read_sdc $::flat(sdc)
foreach extra $::flat(extra_sdc) {
  read_sdc $extra
}
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
