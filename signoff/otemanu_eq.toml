# ------------------------------------------------------------------------------
# otemanu_eq.toml
# Top-level sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/otemanu_eq.limits.toml"
design  = "design.json"
# drc with the kit's extra rules on a die of 12 mm2 (see Decks)
patience = 3

[vars]
run     = "build/flow/otemanu_eq/results/ihp-sg13g2/otemanu_eq/base"
top_eco = "build/flow/otemanu_eq/results/ihp-sg13g2/otemanu_eq/eco"
carrier = "build/flow/eq_carrier/results/ihp-sg13g2/eq_carrier/base"
eco     = "build/flow/eq_carrier/results/ihp-sg13g2/eq_carrier/eco"

[files]
synth = "$run/1_2_yosys.v"
odb   = "$top_eco/6_final.odb"
gds   = "$top_eco/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/otemanu_eq/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/otemanu_eq/shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# clock and core reset, which take no port delay in functional mode
[[timing.port]]
name   = ["clk", "rst_n"]
modes  = ["func"]
driver = "sg13g2_buf_4"

# The scan ports carry no data in functional mode and take the symbol
# port's budget.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver    = "sg13g2_buf_4"
load_ff   = 10.0

# sixty percent of the shift period outside, AXI loads as in functional mode
[[timing.port]]
name      = ["axi_*"]
modes     = ["shift"]
input_ns  = [0.0, 24.0]
output_ns = [0.0, 24.0]
driver    = "sg13g2_buf_4"
load_ff   = 20.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 24.0]
output_ns = [0.0, 24.0]
driver    = "sg13g2_buf_4"
load_ff   = 10.0

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The three SRAM kinds are simulated with the testbench's own models
# (tb/sram_models.sv), which behave as the kit's functional models and can
# hold one cell of a named memory at 1 for the run mbist_fault.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_models.sv"]

# Each view of the routed partition is written in a session with its corner
# alone. The LEF is the one that the top was built with.
[[macro]]
name = "eq_carrier"
lef  = "$carrier/eq_carrier.lef"
gds  = "$eco/6_final.gds"
lib  = { slow = "$eco/final_views/eq_carrier_slow.lib", typical = "$eco/final_views/eq_carrier_typ.lib", fast = "$eco/final_views/eq_carrier_fast.lib" }

# ------------------------------------------------------------------------------
# Structure and crossings
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is 0"

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within a word is not decoded"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_sync.stage1_n"]
reason = "core reset, asynchronous input, asserted and released on clk through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["axi_aresetn"]
to     = ["u_axi_sync.stage1_n"]
reason = "AXI reset, asynchronous input, asserted and released on clk through its two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["scan_in*"]
to     = ["u_carrier*.scan_in*"]
modes  = ["func"]
reason = "scan_en is 0 in functional mode, so a partition's scan input reaches no register; shift mode times these paths"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own registers are swapped for scan twins at the floorplan and stitched into chains 20 to 22 after placement"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# drc runs the kit's extra rules too, as in the partition's whole runs,
# although the tool would leave them out at this size, as a release run
# does. Among them is TM2.bR, the spacing beside a wide TopMetal2 line,
# which the top's supply straps and the signal wires beside them must meet.
[decks]
extra_rules = true

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Written by flow/drop_points.py from 2_floorplan.odb (9349.92 x 1285.20 um).
# The chip grid drops onto the centreline pair at x = W/4 + k W/8.
[power]
sources.VDD = [["TopMetal2", 2337.480, 651.600], ["TopMetal2", 3506.220, 651.600], ["TopMetal2", 4674.960, 651.600], ["TopMetal2", 5843.700, 651.600], ["TopMetal2", 7012.440, 651.600]]
sources.VSS = [["TopMetal2", 2337.480, 633.600], ["TopMetal2", 3506.220, 633.600], ["TopMetal2", 4674.960, 633.600], ["TopMetal2", 5843.700, 633.600], ["TopMetal2", 7012.440, 633.600]]
