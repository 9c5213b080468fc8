# ------------------------------------------------------------------------------
# handoff.tcl
# Hand-off timing view of one corner, netlists and abstract
# ------------------------------------------------------------------------------

# One corner is loaded per session, because with several loaded the fast
# view gets the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set name   $::env(DESIGN_NAME)
set folder $::env(HANDOFF_DIR)
set corner [expr {$::env(CORNERS) eq "" ? "typ" : $::env(CORNERS)}]

# The SDC is read before the parasitics. Read the other way round, the
# partition's slow view had up to 56 ps more clock-to-output than the
# extracted arrivals without derates, which write_timing_model leaves out.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The slow and fast files come from extract.tcl, which writes no typical
# corner. It is extracted here in the same way, with the technology LEF's
# cut resistances, and left unscaled.
if {$corner eq "typ"} {
  set tech_lef [open $::env(TECH_LEF)]
  set layer ""
  while {[gets $tech_lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer_name]} { set layer $layer_name }
    if {[regexp {^\s*TYPE\s+CUT\s*;} $line]} { set cut($layer) 1 }
    if {[info exists cut($layer)] && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
  }
  close $tech_lef
  if {[array size cut] == 0} {
    error "handoff: no cut layer found in $::env(TECH_LEF)"
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $folder/${name}_typ.spef
  write_spef $spef
} else {
  set spef $::env(RESULTS_DIR)/6_final_$corner.spef
}
read_spef $spef

# A net left out of the SPEF would be timed without any wire. Tie cells,
# dummy clock loads and unread ports drive no load and are never annotated,
# so only drivers with a load are counted.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  error "handoff: report_parasitic_annotation gave no count of unannotated drivers"
}
set block [ord::get_db_block]
set unannotated {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  if {![string match " *" $line]} continue
  set driver [string trim $line]
  set term [$block findBTerm $driver]
  if {$term eq "NULL"} { set term [$block findITerm $driver] }
  if {$term eq "NULL"} {
    error "handoff: unannotated driver $driver is not in the database"
  }
  set net [$term getNet]
  if {$net eq "NULL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {INPUT INOUT}} { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} { incr loads }
  }
  if {$loads} { lappend unannotated $driver }
}
puts "handoff: $listed unannotated drivers, [llength $unannotated] of them with a load"
if {[llength $unannotated]} {
  error "handoff: $spef leaves [llength $unannotated] loaded drivers unannotated, first [lindex $unannotated 0]"
}

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------

set_propagated_clock [all_clocks]

# The clock source outside the level supplies the source latency.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${name}_$corner $folder/${name}_$corner.lib

# ------------------------------------------------------------------------------
# Netlists and abstract
# ------------------------------------------------------------------------------

# The logic netlist leaves out fillers and taps, as the flow's 6_final.v
# does. The netlist with supply pins keeps them, because LVS and a
# power-aware simulation need their supply connections.
if {$corner eq "typ"} {
  write_verilog -remove_cells [find_physical_only_masters] $folder/$name.v
  write_verilog -include_pwr_gnd $folder/${name}_pg.v

  if {[env_var_equals HANDOFF_ABSTRACT 1]} {
    write_abstract_lef -bloat_occupied_layers $folder/$name.lef
  }
}
