# ------------------------------------------------------------------------------
# func.sdc
# Top-level constraints, functional mode
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------

set period 8.477

create_clock -name clk_core -period $period [get_ports clk]

# ------------------------------------------------------------------------------
# AXI clock
# ------------------------------------------------------------------------------

# The divided clock is defined on the bypass mux after the divider register,
# because the tree builder crashes on a clock defined on a register output.
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 2 \
  [get_pins u_clk_div.u_bypass/X]

# forwarded to the AXI master
create_generated_clock -name clk_axi_port -source [get_pins u_clk_div.u_bypass/X] -divide_by 1 \
  [get_ports axi_aclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Test mode is a static pin of the chip, low in functional operation.
set_case_analysis 0 [get_ports test_mode]

# Scan enable is low while the functional clock runs. The flow leaves it
# free (SCAN_ENABLE_FREE), because a constant net is never buffered and
# scan_en reaches every register, and because the shift paths then get
# their hold repair.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

set_max_fanout 8 [current_design]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports axi_* -filter "direction == output"]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Both resets are asynchronous to clk and go only to two-stage
# synchronizers in functional mode. The maximum delay bounds the wire to the
# first stage, and the hold check is cut because no phase is defined.
set_max_delay -ignore_clock_latency 4.0 -from [get_ports {rst_n axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]

# ------------------------------------------------------------------------------
# Samples, north edge
# ------------------------------------------------------------------------------

set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 3.4 [get_ports smp*]
set_input_delay {*}$core -min 0.0 [get_ports smp*]

# ------------------------------------------------------------------------------
# Symbols, south edge
# ------------------------------------------------------------------------------

set_input_delay  {*}$core -max 3.8 [get_ports sym*_ready]
set_input_delay  {*}$core -min 0.0 [get_ports sym*_ready]
set_output_delay {*}$core -max 3.8 [get_ports {sym*_data* sym*_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {sym*_data* sym*_valid}]

# Bits 25 and 26 of every symbol word are always 0, so the partition ties
# them and its timing view has no arc for them. The case analysis says so,
# and leaves the ports constant rather than unconstrained.
set_case_analysis 0 [get_pins {u_carrier*/sym_data[25] u_carrier*/sym_data[26]}]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# The scan ports carry no data in functional mode. They take the symbol
# port's budget so that no endpoint is left unconstrained.
set_input_delay  {*}$core -max 3.8 [get_ports scan_in*]
set_input_delay  {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 3.8 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# A free scan enable in the flow only needs a bound, so that its tree is
# built and its endpoints are constrained.
if {[info exists ::env(SCAN_ENABLE_FREE)]} {
  set_input_delay 0.0 -clock clk_core [get_ports scan_en]
}

# With scan_en at 0 the partitions' scan registers load their functional
# data, so the wires between the chip's scan ports and the partitions' scan
# pins carry nothing in this mode. They are up to 7 mm long and are timed in
# shift mode instead.
set_false_path -from [get_ports scan_in*] -to [get_pins u_carrier?/scan_in*]
# A partition pin is no start point in its timing view, so the path out of
# each partition's chain is named through the pin.
set_false_path -through [get_pins u_carrier*/scan_out*] -to [get_ports scan_out*]

# ------------------------------------------------------------------------------
# AXI4-Lite, west edge
# ------------------------------------------------------------------------------

set axi_inputs  [get_ports axi_* -filter "direction == input"]
set axi_outputs {}
foreach port [get_ports axi_* -filter "direction == output"] {
  if {[get_property $port full_name] ne "axi_aclk"} {
    lappend axi_outputs $port
  }
}
set axi_inputs_timed {}
foreach port $axi_inputs {
  if {[get_property $port full_name] ne "axi_aresetn"} {
    lappend axi_inputs_timed $port
  }
}

# The AXI4-Lite master is clocked by axi_aclk, so its budgets count from the
# forwarded clock's edge at that port, with the latency that the tree gives it.
set_input_delay  -clock clk_axi_port -max 8.5 $axi_inputs_timed
set_input_delay  -clock clk_axi_port -min 0.0 $axi_inputs_timed
set_output_delay -clock clk_axi_port -max 8.5 $axi_outputs
set_output_delay -clock clk_axi_port -min 0.0 $axi_outputs

# ------------------------------------------------------------------------------
# AXI reset retiming
# ------------------------------------------------------------------------------

# axi_retime_n is a clk_core register whose load enable is ~u_clk_div.phase_q,
# and phase_q toggles with divided_q, so it changes only on the core edge that
# raises clk_axi. Its paths to endpoints captured by clk_axi (the AXI
# registers' resets and inputs) and by clk_axi_port (through those resets to
# the AXI outputs) therefore have two core periods (proof by that structure).
# Its paths to clk_core registers of the register bridge keep one period.
# The paths are named through the register's output net, because the flow's
# scan replacement recreates the register and an exception on the old
# instance would be written out with an empty -from.
set_multicycle_path -setup 2 -start -through [get_nets axi_retime_n] -to [get_clocks {clk_axi clk_axi_port}]
set_multicycle_path -hold  1 -start -through [get_nets axi_retime_n] -to [get_clocks {clk_axi clk_axi_port}]
