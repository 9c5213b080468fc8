# eq_carrier: one carrier partition, hardened once and placed four times

kind = "block"
kit  = "ihp-sg13g2"

# about 18,000 cells planned; synthesis settings alone move the count by half
cells = 36000

[limits]
# 2% (24 mV) at 1.25 times the peak workload's power is 1.6% at that power itself,
# shared between the levels as 1.0% for the top and 0.6% for this partition
ir_drop_pct = 0.6

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# core clock, 96 times the 1.2288 Mcps chip rate
[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 8.477
uncertainty_ns = [0.05, 0.25]

# scan shift
[[timing.clock]]
name           = ["clk_shift"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# outline at 52% starting utilization, fixed at RTL freeze (1,985.28 x 1,254.96 um)
[[goal]]
figure = "die_area_um2"
max    = 2491500
