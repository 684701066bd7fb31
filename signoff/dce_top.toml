# ------------------------------------------------------------------------------
# dce_top.toml
# Sign-off configuration of the engine top
# ------------------------------------------------------------------------------

include = "signoff/dce_top.limits.toml"
design  = "designs/dce_top.json"

[files]
synth = "build/dce_top/synth.v"
def   = "build/dce_top/placed.def"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dce_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dce_top_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

# The hardened partition, by its views
[[macro]]
name = "dce_channel"
lef  = "build/dce_channel/dce_channel.lef"
gds  = "build/dce_channel/dce_channel.gds"
lib  = { slow = "build/dce_channel/dce_channel_slow.lib", typical = "build/dce_channel/dce_channel_typical.lib", fast = "build/dce_channel/dce_channel_fast.lib" }

# ------------------------------------------------------------------------------
# Scan and port budgets
# ------------------------------------------------------------------------------

# Scan flops, chains and the scan_en tree are added by the layout scripts.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*", "scan_en"]
stage  = "layout"
reason = "scan flops replace plain ones after the floorplan and are stitched after global placement"

# Shift mode holds every port to the scan clock's budgets.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.000]
output_ns = [0.0, 6.000]

# Drivers and loads at every port, both modes
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4
