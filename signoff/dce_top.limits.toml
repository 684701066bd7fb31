# ------------------------------------------------------------------------------
# dce_top.limits.toml
# Sign-off limits of the engine top
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 30000                      # twice the planned 15,000 cells of the top's own

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk_pcie"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name           = "clk_fab"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.010, 0.120]

# Setup uncertainty is 3% of the period, as on the functional clocks.
[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# AXI4 ingress slave on clk_pcie
[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.900]
output_ns = [0.0, 0.900]

# AXI4 egress master on clk_pcie
[[timing.port]]
name      = "m_axi_*"
modes     = ["func"]
input_ns  = [0.0, 1.000]
output_ns = [0.0, 1.000]

# Window credit on clk_core
[[timing.port]]
name      = "credit_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# AHB-Lite registers on clk_fab
[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 2.200]
output_ns = [0.0, 2.200]

# ------------------------------------------------------------------------------
# Supply and routing
# ------------------------------------------------------------------------------

# The top's share of the 3% static drop per rail.
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Assumed power of each reorder macro.
[power]
macro_mw.fakeregfile_128x64 = 1.0

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

# Four channels at 8 bytes a core cycle each, from the sustained workload.
[[goal]]
figure = "bench_out_bytes_per_core_cycle"
min    = 32.0

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Outline at the starting utilisation of 52%, 1.3:1, fixed at RTL freeze.
[[goal]]
figure = "die_area_um2"
max    = 174240
