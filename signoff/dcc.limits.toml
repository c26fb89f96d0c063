# ----------------------------------------------------------------------
# dcc.limits.toml
# Sign-off limits of the DRAM-cache controller
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                      # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M7"             # M8 and M9 belong to the top level

# SRAM power for IR, at 1 GHz
[power]
macro_mw = { fakeram7_64x256 = 4.0, fakeram7_128x64 = 1.5 }

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.0]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

[[timing.port]]
name      = "host_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "dram_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "media_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 2.000]
output_ns = [0.0, 2.000]

# ----------------------------------------------------------------------
# Throughput on hits, 64 bytes every two cycles
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_hit_gbps"
min    = 32.0

# ----------------------------------------------------------------------
# Frozen outline, 222.48 x 171.18 um (1.3:1 at 52% utilization)
# ----------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 38085
