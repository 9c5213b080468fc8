# ------------------------------------------------------------------------------
# eq_carrier.toml
# Carrier partition sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/eq_carrier.limits.toml"
design  = "designs/eq_carrier.json"

[vars]
run = "build/flow/eq_carrier/results/ihp-sg13g2/eq_carrier/base"
eco = "build/flow/eq_carrier/results/ihp-sg13g2/eq_carrier/eco"

# the layout after the ECO on the routed partition (make eco-carrier)
[files]
synth = "$run/1_2_yosys.v"
odb   = "$eco/6_final.odb"
gds   = "$eco/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/eq_carrier/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/eq_carrier/shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Sixty percent of the core period outside, and 0.3 ns of top-level skew
# in the minimum delays.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [-0.3, 5.086]
output_ns = [-0.3, 5.086]
driver    = "sg13g2_buf_4"
load_ff   = 10.0

# the same share of the shift period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [-0.3, 24.0]
output_ns = [-0.3, 24.0]
driver    = "sg13g2_buf_4"
load_ff   = 10.0

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The three SRAM kinds are simulated with the testbench's own models
# (tb/sram_models.sv), which behave as the kit's functional models and can
# hold one cell of a named memory at 1 for the run mbist_fault.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_models.sv"]

# the chip bench that tests the partition in place also builds the top's SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/sram_models.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "registers are swapped for scan twins at the floorplan and stitched into five chains after placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["sym_data[25]", "sym_data[26]"]
reason = "bits 25 and 26 of every symbol word are 0 by the word format, so the partition ties them"
