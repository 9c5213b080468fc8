# otemanu_eq: top level with solver, register file, memory BIST and four carrier partitions

kind = "block"
kit  = "ihp-sg13g2"

# about 14,000 cells planned in the top's own logic; synthesis settings alone move the count by half
cells = 28000

[limits]
# 2% (24 mV) at 1.25 times the peak workload's power is 1.6% at that power itself,
# shared between the levels as 1.0% for the top and 0.6% for each partition
ir_drop_pct = 1.0

[routing]
top_layer        = "TopMetal2"
top_supply_layer = "TopMetal2"

# AXI4-Lite clock, core clock divided by 2, and its forwarded copy at the port
[[timing.clock]]
name           = ["clk_axi*"]
modes          = ["func"]
period_ns      = 16.954
uncertainty_ns = [0.05, 0.25]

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

# antenna samples from the abutting front end
[[timing.port]]
name     = ["smp*"]
modes    = ["func"]
input_ns = [0.0, 3.4]
driver   = "sg13g2_buf_4"
load_ff  = 10.0

# symbols to the abutting decoder, ready included
[[timing.port]]
name      = ["sym*"]
modes     = ["func"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver    = "sg13g2_buf_4"
load_ff   = 10.0

# AXI4-Lite on the divided clock
[[timing.port]]
name      = ["axi_*"]
modes     = ["func"]
input_ns  = [0.0, 8.5]
output_ns = [0.0, 8.5]
driver    = "sg13g2_buf_4"
load_ff   = 20.0

# solve latency: taps back in all four partitions after window close
[[goal]]
figure = "bench_solve_cycles"
max    = 16384

# each window solved and equalized within the next window
[[goal]]
figure = "bench_window_cycles"
max    = 98304

# outline of the strip with its partitions at 52%, fixed at RTL freeze (9,349.92 x 1,285.20 um)
[[goal]]
figure = "die_area_um2"
max    = 12016600
