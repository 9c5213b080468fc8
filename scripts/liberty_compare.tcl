# ------------------------------------------------------------------------------
# liberty_compare.tcl
# Extracted port timing of one level and corner
# ------------------------------------------------------------------------------

foreach library $::env(COMPARE_LIBERTY) {
  read_liberty $library
}
read_db $::env(COMPARE_ODB)

set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)

# write_timing_model takes out the derates, port loads and port delays, and
# its check margins hold no uncertainty. The SPEF is read after these
# settings, so that every delay is computed afresh without them.
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set_clock_uncertainty 0 [all_clocks]
set_load 0 [all_outputs]
read_spef $::env(COMPARE_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set listing [open $::env(COMPARE_LISTING) w]

# ------------------------------------------------------------------------------
# Port clocks
# ------------------------------------------------------------------------------

# A timing view can only refer to a clock that enters through an input port.
set port_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"} {
      puts $listing "CLOCK [get_name $clock] $name"
      lappend port_clocks [get_name $clock]
    }
  }
}
if {![llength $port_clocks]} {
  error "liberty_compare: no clock enters through an input port"
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# A path's tag names its clock and the clock's edge (^ or v) before
# clk_src, and a clock path's tag marks it (clock prop) in between. An
# unclocked path gives an empty list.
proc tag_clock {path} {
  if {![regexp { (\S+) ([v^]) (?:\(clock \w+\) )?clk_src } [$path tag] -> clock mark]} {
    return {}
  }
  return [list $clock [expr {$mark eq "^" ? "rise" : "fall"}]]
}

proc ns {seconds} {
  return [format %.6f [expr {1e9 * $seconds}]]
}

# The worst check of each clock from each input edge, with the data delay
# from the port, the clock latency at the check and the check's margin, as
# write_timing_model combines them. Every check from a port starts from the
# same input delay, so among single-cycle checks the one with the least
# slack has the largest margin, which the timing model keeps.
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max] {
      set start [[$path_end path] start_path]
      if {[get_full_name [$start pin]] ne $name} {
        error "liberty_compare: a path from $name starts at [get_full_name [$start pin]]"
      }
      if {![$path_end is_check]} {
        puts $listing "OTHER $name $edge [$path_end min_max]"
        continue
      }
      lassign [tag_clock [$path_end target_clk_path]] clock clock_edge
      if {$clock eq ""} {
        error "liberty_compare: the check from $name has no clock in [[$path_end target_clk_path] tag]"
      }
      set data [expr {[$path_end data_arrival_time] - [$start arrival]}]
      puts $listing "INPUT $name $edge [$path_end min_max] [string map {" " _} [$path_end check_role]] $clock $clock_edge\
        [ns $data] [ns [$path_end target_clk_delay]] [ns [$path_end margin]]"
    }
  }
}

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

# The latest arrival of each output edge from a register of a port clock.
# write_timing_model also takes arrivals that the SDC declares false, so a
# port without a timed path is looked up at its pin, and listed as false.
set inputs {}
foreach port [all_inputs] {
  lappend inputs [get_full_name $port]
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach clock $port_clocks {
      set found ""
      foreach path_end [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay max \
                          -unconstrained -group_path_count 10 -endpoint_path_count 10] {
        set start [[$path_end path] start_path]
        if {[get_full_name [$start pin]] in $inputs} continue
        set arrival [$path_end data_arrival_time]
        if {$found eq "" || $arrival > [lindex $found 0]} {
          set found [list $arrival [get_full_name [$start pin]] [tag_clock $start] timed]
        }
      }
      if {$found eq ""} {
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
        if {$path ne "NULL" && $path ne ""} {
          set start [$path start_path]
          set state [expr {[string match "* False *" [$path tag]] ? "false" : "untimed"}]
          set found [list [$path arrival] [get_full_name [$start pin]] [tag_clock $start] $state]
        }
      }
      if {$found eq ""} continue
      lassign $found arrival start launch state
      if {$start in $inputs || [lindex $launch 0] ne $clock} continue
      puts $listing "OUTPUT $name $edge $clock [lindex $launch 1] [ns $arrival] $start $state"
    }
  }
}

puts $listing "DONE"
close $listing
