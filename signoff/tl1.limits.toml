# ------------------------------------------------------------------------------
# tl1.limits.toml    Specification limits of the Adamant-TL1 block
# ------------------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# A ceiling at twice the estimated 47,000 instances, because synthesis settings
# alone move the count by half. The estimate itself is tracked outside this file.
cells = 94000

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Scan shift runs clk at 100 MHz, so its entry comes before the functional one.
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["func", "mbist"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func", "shift", "mbist"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "tck"
modes          = ["func", "shift", "mbist"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Request from the address block; req_ready carries the same budget.
[[timing.port]]
name      = "req_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Texel output to the filter block; tex_ready carries the same budget.
[[timing.port]]
name      = "tex_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Miss request to L2; miss_ready carries the same budget.
[[timing.port]]
name      = "miss_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]

# Fill from the L2 return stub; fill_ready carries the same budget.
[[timing.port]]
name      = "fill_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]

# Register port on reg_clk, named bus by bus to keep reg_clk and reg_rst_n out.
[[timing.port]]
name      = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes     = ["func", "shift", "mbist"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ------------------------------------------------------------------------------
# Power and routing
# ------------------------------------------------------------------------------

# The specification's macro powers at 1 GHz, added to each instance.
[power]
macro_mw.fakeram_256x128    = 6.0
macro_mw.fakeregfile_128x64 = 3.0

# 3% per rail at 1.25 times peak power is 2.4% at the simulated power, because
# static drop scales with current.
[limits]
ir_drop_pct = 2.4

# Signals on M1 to M7; M8 and M9 carry power.
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Throughput and latency
# ------------------------------------------------------------------------------

# Sustained conflict-free hits, quads retired per 1000 cycles.
[[goal]]
figure = "bench_hit_quads_per_kcycle"
min    = 1000

# Sustained fills, cycles per line.
[[goal]]
figure = "bench_fill_cycles_per_line"
max    = 8

# A hit with an empty buffer, cycles from request to texel handshake.
[[goal]]
figure = "bench_hit_latency_cycles"
max    = 10

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Fixed at RTL freeze: 46% starting utilization at 1.5:1, long side south,
# die 276.912 x 187.920 um.
[[goal]]
figure = "die_area_um2"
min    = 52037
max    = 52038
