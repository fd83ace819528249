# ------------------------------------------------------------------------------
# tramore_cpr.limits.toml: sign-off limits of the specification
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 4.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "apb_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "apb_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.150]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# equalizer input, west edge
[[timing.port]]
name     = "in_*"
modes    = ["func"]
input_ns = [0.0, 0.376]

# demapper output, east edge
[[timing.port]]
name      = "out_*"
modes     = ["func"]
output_ns = [0.0, 0.423]

# control fabric, south edge
[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 2.75]
output_ns = [0.0, 2.75]

# scan, clock and reset ports
[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 3.0

# every port in shift
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 3.0

# ------------------------------------------------------------------------------
# Throughput and latency
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_symbols_per_cycle"
min    = 4.0

[[goal]]
figure = "bench_max_latency_cycles"
max    = 300

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ------------------------------------------------------------------------------

# 228.528 x 142.830 um, 1.6:1, 53% utilization at the start of placement
[[goal]]
figure = "die_area_um2"
min    = 32630
max    = 32650
