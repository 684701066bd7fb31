# ------------------------------------------------------------------------------
# dce_channel.limits.toml
# Sign-off limits of the channel partition
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 52000                      # twice the planned 26,000 cells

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

# Setup uncertainty is 3% of the period, as on the functional clocks.
[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# ------------------------------------------------------------------------------
# Supply and routing
# ------------------------------------------------------------------------------

# The partition's share of the 3% static drop per rail.
[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Assumed power of each history macro.
[power]
macro_mw.fakeram_256x64 = 1.5

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Outline at the starting utilisation of 53%, 2:1, fixed at RTL freeze.
[[goal]]
figure = "die_area_um2"
max    = 20060
