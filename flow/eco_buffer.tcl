# ------------------------------------------------------------------------------
# eco_buffer.tcl
# Third ECO round on the routed partition: buffers after slow drivers on the
# paths that miss setup
# ------------------------------------------------------------------------------

# The second round only sizes cells, and left the partition at -0.561 ns
# (runs 26 and 28) on paths whose drivers have no larger size in the kit:
# sg13g2_xor2_1 and sg13g2_xnor2_1 drive wires of 43 to 142 fF in 0.88 to
# 1.43 ns, and the register rep_long[31] (sg13g2_sdfrbpq_2) drives 295 fF.
# This round gives each such driver a buffer beside it, which then drives
# the wire, and routes the nets that it changed again.
#
# A driver is buffered when it lies on a path with less than
# ECO_BUFFER_SLACK of setup slack at the slow corner, its output slew is
# over ECO_BUFFER_SLEW, and it is no buffer itself. A buffer on such a path
# whose slew is over the limit is sized up instead.
#
# The round also buffers each macro output whose extracted load is within
# cap_margin of its limit, since the rounds before never buffer a macro's
# output (run 32: u_smpbuf1.u_macro/A_DOUT[30] drove 64.48 fF against the
# 64 fF of the SRAM's slow view).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPTS)/eco_common.tcl
read_db $::env(ECO_SOURCE)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/set_rc.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach name {ECO_BUFFER_SLACK ECO_BUFFER_SLEW ECO_BUFFER_CELL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_buffer: $name is not set"
  }
}
set slack_limit $::env(ECO_BUFFER_SLACK)
set slew_limit  $::env(ECO_BUFFER_SLEW)
set buffer_cell [get_lib_cells -quiet */$::env(ECO_BUFFER_CELL)]
if {[llength $buffer_cell] == 0} { error "eco_buffer: no cell $::env(ECO_BUFFER_CELL)" }
set buffer_cell [lindex $buffer_cell 0]

proc summary {label} {
  puts [format "%-9s setup %8.3f ns (TNS %9.3f)  hold %8.3f ns (TNS %8.3f)" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

# The extracted parasitics of the round before, written by extract.tcl in a
# session of its own.
read_spef -corner slow $::env(RESULTS_DIR)/eco_before_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/eco_before_fast.spef
summary extracted

# ------------------------------------------------------------------------------
# Drivers to buffer
# ------------------------------------------------------------------------------

proc odb_inst {sta_inst} {
  set inst [sta::sta_to_db_inst $sta_inst]
  if {$inst eq "NULL" || $inst eq ""} {
    error "eco_buffer: instance [get_full_name $sta_inst] is not in the layout"
  }
  return $inst
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
             -slack_max $slack_limit]
puts "eco_buffer: [llength $paths] endpoints under $slack_limit ns of setup slack"
set to_buffer {}
set to_size {}
foreach path $paths {
  foreach pin [[$path path] pins] {
    if {[get_property $pin direction] ne "output"} continue
    set cells [get_cells -quiet -of_objects $pin]
    if {[llength $cells] == 0} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $slew_limit} continue
    set inst [odb_inst [lindex $cells 0]]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_buf_*" $master]} {
      if {[lsearch $to_size $name] < 0} { lappend to_size $name }
    } elseif {![dict exists $to_buffer $name]} {
      dict set to_buffer $name [list [get_full_name $pin] $slew $master]
    }
  }
}
puts "eco_buffer: [dict size $to_buffer] drivers to buffer, [llength $to_size] buffers to size"

# ------------------------------------------------------------------------------
# Macro outputs near their capacitance limit
# ------------------------------------------------------------------------------

# Fraction of the limit kept free. OpenSTA's own check counted no violation
# at the 64.48 fF of run 32 (its comparison allows a small excess), so the
# loads are compared here. On run 32's final layout five outputs of one SRAM
# carried 60.6 to 64.5 fF.
set cap_margin 0.05

# Each macro's limit is the smallest max_capacitance of its slow view, in
# the view's unit (pF).
proc macro_cap_limit {master} {
  foreach path $::env(ADDITIONAL_SLOW_LIBS) {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp "cell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text]} continue
    if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $text]} {
      error "eco_buffer: $path does not give capacitance in pF"
    }
    set values {}
    foreach {match value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} $text] {
      lappend values $value
    }
    if {[llength $values] == 0} { error "eco_buffer: no max_capacitance in $path" }
    return [tcl::mathfunc::min {*}$values]
  }
  error "eco_buffer: no slow view of $master in ADDITIONAL_SLOW_LIBS"
}

# the extracted load of each macro output at the slow corner
set scene [sta::find_scene slow]
set macro_pins [dict create]
set cap_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set limit [expr {[macro_cap_limit [[$inst getMaster] getName]] * 1e-12}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "eco_buffer: no pin $name in the timer" }
    set load [sta::Net_capacitance [sta::Pin_net $pin] $scene max]
    dict set macro_pins $name $iterm
    if {$load > $limit * (1.0 - $cap_margin)} {
      lappend cap_pins $name
      puts [format "eco_buffer: %s load %.2f fF, limit %.2f fF" $name [expr {$load * 1e15}] [expr {$limit * 1e15}]]
    }
  }
}
puts "eco_buffer: [dict size $macro_pins] macro outputs, held to [expr {100 * (1.0 - $cap_margin)}]% of their limit"
puts "eco_buffer: [llength $cap_pins] macro outputs to buffer at their pin"

# ------------------------------------------------------------------------------
# Snapshot of pins and places
# ------------------------------------------------------------------------------

snapshot_layout
remove_fillers
source $::env(FLOW_SCRIPTS)/eco_layers.tcl
global_route -start_incremental

# After the edits every net is estimated from placement with the fitted RC,
# since a net that kept its name would keep the extraction of its whole
# wire on the driver's side (run 19). The estimate of the unchanged layout
# is printed here, so that the two estimates can be compared. It is made
# after the fillers are removed, since the resizer stops on a layout changed
# after its estimate (EST-0104).
estimate_parasitics -placement
summary estimate

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# Each buffer stands at its driver, so that the driver's own wire is a stub.
set inserted 0
dict for {name entry} $to_buffer {
  lassign $entry pin_name slew master
  set inst [$block findInst $name]
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  lassign [$inst getLocation] x y
  set id [[sta::sta_to_db_net $net] getId]
  insert_buffer -net $net -buffer_cell $buffer_cell \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name "eco_path_buffer_$id" -net_name "eco_path_net_$id"
  puts [format "eco_buffer: %s %s slew %.3f ns, buffered" $master $pin_name $slew]
  incr inserted
}

# Each buffer stands at the macro's pin; placement moves it out of the halo.
foreach name $cap_pins {
  set iterm [dict get $macro_pins $name]
  set box [$iterm getBBox]
  set net [get_nets -of_objects [sta::find_pin $name]]
  set id [[sta::sta_to_db_net $net] getId]
  insert_buffer -net $net -buffer_cell $buffer_cell \
    -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]] \
    -buffer_name "eco_cap_buffer_$id" -net_name "eco_cap_net_$id"
  puts "eco_buffer: $name buffered at its pin"
  incr inserted
}
puts "eco_buffer: $inserted buffers inserted"

proc upsize {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_)(\d+)$} $master -> stem drive]} { return 0 }
  foreach next {2 4 8 16} {
    if {$next <= $drive} continue
    set cell [get_lib_cells -quiet */$stem$next]
    if {[llength $cell] > 0} {
      replace_cell [sta::find_instance [$inst getName]] [lindex $cell 0]
      puts "eco_buffer: $master [$inst getName] -> $stem$next"
      return 1
    }
  }
  return 0
}
set sized 0
foreach name $to_size {
  incr sized [upsize [$block findInst $name]]
}
puts "eco_buffer: $sized buffers sized up"

# ------------------------------------------------------------------------------
# Placement of the new and resized cells
# ------------------------------------------------------------------------------

place_edited_cells

estimate_parasitics -placement
summary buffered

# Hold that the faster paths lose is repaired with the second round's
# margin. Setup is left to the buffers: the repair's own estimate differs
# from extraction on long wires.
repair_timing -hold -hold_margin 0.06 -verbose
summary repaired

place_edited_cells

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

unroute_changed_nets eco_buffer
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
route_with_antenna_repair

# ------------------------------------------------------------------------------
# Fill and result
# ------------------------------------------------------------------------------

write_filled_result
