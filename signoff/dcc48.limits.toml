# ----------------------------------------------------------------------
# dcc48.limits.toml
# Sign-off limits of the 48-MSHR derivative
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 140000                      # ceiling, twice the estimate of about 70,000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M7"             # M8 and M9 belong to the top level

# SRAM power for IR, at 1 GHz. The hand-off sheet gives no figure for the
# 256x64, so it takes that of the 64x256 of equal capacity.
[power]
macro_mw = { fakeram7_64x256 = 4.0, fakeram7_128x64 = 1.5, fakeram_256x64 = 4.0 }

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

[[goal]]
figure = "bench_other_index_gbps"
min    = 32.0

[[goal]]
figure = "bench_write_burst_gbps"
min    = 32.0

# ----------------------------------------------------------------------
# Read-miss bandwidth against 1 us media reads
# ----------------------------------------------------------------------

# 48 lines of 64 bytes per 1,000 cycles plus each MSHR's own turnaround
# (issue, install and the reissued lookup of a waiting chain, about 32
# cycles) is about 2.95 GB/s; the goal allows a turnaround of 59 cycles.
[[goal]]
figure = "bench_miss_gbps"
min    = 2.9
