# ------------------------------------------------------------------------------
# extract.tcl
# Parasitics of a routed database, slow and fast corners
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(EXTRACT_ODB)

# The platform's RC script sets every cut to a few milliohms for placement
# estimates. Extraction takes the technology LEF's cut resistances.
set tech_lef [open $::env(TECH_LEF)]
set layer ""
while {[gets $tech_lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name }
  if {[regexp {^\s*TYPE\s+CUT\s*;} $line]} { set cut($layer) 1 }
  if {[info exists cut($layer)] && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "extract: cut $layer $ohms ohm"
  }
}
close $tech_lef

# The kit's extraction rules are nominal. The slow corner is read with 12%
# more capacitance and the fast corner with 12% less. Each adjust_rc scales
# the extracted values, not the last adjusted ones: a factor of 0.88 / 1.12
# gave the fast corner 0.786 times the nominal capacitance (run 31).
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $::env(RESULTS_DIR)/${name}_slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef $::env(RESULTS_DIR)/${name}_fast.spef
}

extract $::env(EXTRACT_NAME)

