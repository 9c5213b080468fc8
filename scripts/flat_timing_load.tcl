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

# Sign-off times the top with the partitions as macros, so the SDC helper's
# at_mean_arrival measures and ranks the top's registers only. Here it would
# also count the partitions' registers, which move the mean and the reference
# pin. Each time a file that defines it is sourced, it is therefore replaced
# by one that keeps only the registers outside the partitions.
namespace eval ::flat_reference {
  variable replacement {::flat_reference::top_mean_arrival $clock}
  variable helper_arguments {
    ::at_mean_arrival {clock}
    ::clock_arrival::measure {clock}
    ::clock_arrival::at_vertex {vertex edge upright}
  }
}

proc ::flat_reference::in_partition {pin} {
  set name [sta::get_full_name $pin]
  foreach instance $::flat(partitions) {
    if {[string first $instance/ $name] == 0} { return 1 }
  }
  return 0
}

proc ::flat_reference::mean {times} {
  dict map {corner values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }
}

proc ::flat_reference::top_mean_arrival {clock} {
  set measured [::clock_arrival::measure $clock]
  if {[llength $measured] != 3} { error "at_mean_arrival: the helper's measure gave [llength $measured] items, not 3" }
  lassign $measured name pins means
  if {![dict size $means]} { error "at_mean_arrival: $name reaches no register, though the tree is built" }

  # registers of the top
  set kept {}
  set times {}
  dict for {pin corners} $pins {
    if {[::flat_reference::in_partition $pin]} continue
    dict set kept $pin $corners
    dict for {corner time} $corners { dict lappend times $corner $time }
  }
  if {![dict size $kept]} {
    error "at_mean_arrival: $name reaches no register of the top outside [join $::flat(partitions) {, }]"
  }
  set top_means [::flat_reference::mean $times]

  # nearest the mean, as the helper ranks
  set ranked {}
  dict for {pin corners} $kept {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $top_means $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} { error "at_mean_arrival: $name reaches every register of the top inverted" }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  set ::clock_arrival::chosen($name,$label) $pin
  dict for {corner time} $top_means {
    puts "REFERENCE $name $label [sta::time_sta_ui $time] [sta::time_sta_ui [dict get $means $corner]]"
  }
  return [list -clock $name -reference_pin $pin]
}

proc ::flat_reference::replace_helper {args} {
  variable replacement
  variable helper_arguments
  if {[info procs ::at_mean_arrival] eq "" || [info body ::at_mean_arrival] eq $replacement} return
  dict for {command arguments} $helper_arguments {
    if {[info procs $command] eq ""} {
      error "the SDC helper defines at_mean_arrival without $command, which the flat replacement calls"
    }
    if {[info args $command] ne $arguments} {
      error "the SDC helper's $command takes {[info args $command]}, not {$arguments} as the flat replacement expects"
    }
  }
  proc ::at_mean_arrival {clock} $replacement
}

# The SDC measures its port budgets from the built tree.
set ::clock_tree_built 1
if {[llength $::flat(partitions)]} {
  trace add execution source leave ::flat_reference::replace_helper
}
read_sdc $::flat(sdc)
foreach extra $::flat(extra_sdc) {
  read_sdc $extra
}
if {[llength $::flat(partitions)]} {
  trace remove execution source leave ::flat_reference::replace_helper
  if {[info procs ::at_mean_arrival] ne "" && [info body ::at_mean_arrival] ne $::flat_reference::replacement} {
    error "at_mean_arrival was defined by no sourced file, so the SDC may have used the helper's own"
  }
}
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
