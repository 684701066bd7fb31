# ------------------------------------------------------------------------------
# dce_channel.toml
# Sign-off configuration of the channel partition
# ------------------------------------------------------------------------------

include = "signoff/dce_channel.limits.toml"
design  = "designs/dce_channel.json"

[files]
synth = "build/dce_channel/synth.v"
def   = "build/dce_channel/final.def"
gds   = "build/dce_channel/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dce_channel_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dce_channel_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

# The register file stands only in the top around the channel, which the
# testbench simulates.
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

# The partition alone, at its ports: ch_idle, the register handshake across
# resets, rotated quarters and the copy rate from history.
[[extra_bench]]
top      = "dce_channel_ports_tb"
files    = ["tb/unit/dce_channel_ports_tb.sv"]
plusargs = ["+test=idle", "+test=quarters", "+test=handshake", "+test=throughput"]

# ------------------------------------------------------------------------------
# Scan and port budgets
# ------------------------------------------------------------------------------

# Scan flops, chains and the scan_en tree are added by the layout scripts.
[[inserted]]
hold   = { scan_en = 0, "SDFH*/SE" = 0 }
ports  = ["scan_in*", "scan_out*", "scan_en"]
stage  = "layout"
reason = "scan flops replace plain ones after the floorplan and are stitched after global placement"

# Dispatch side on clk_core
[[timing.port]]
name      = "in_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "rst_core*"
modes     = ["func"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = "ch_idle"
modes     = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "hs_ack"
modes     = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "hs_rdata*"
modes     = ["func"]
output_ns = [0.0, 0.600]

# Egress side on clk_pcie
[[timing.port]]
name      = "eg_*"
modes     = ["func"]
input_ns  = [0.0, 0.800]
output_ns = [0.0, 1.200]

[[timing.port]]
name      = "rst_pcie_n"
modes     = ["func"]
input_ns  = [0.0, 0.800]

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
load_ff = 2

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["hs_req"]
reason = "register handshake toggle from clk_fab"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.read_gray", "u_fifo.write_gray"]
reason = "Gray pointers of the egress FIFO, each stepping once a cycle at most"

[[crossing]]
scheme = "qualified"
from   = ["hs_write", "hs_stream", "hs_index", "hs_wdata"]
reason = "handshake fields held stable while the request is open, used only after its synchronised toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.entry_data", "u_fifo.entry_strb", "u_fifo.entry_addr", "u_fifo.entry_user", "u_fifo.entry_stream"]
reason = "FIFO entries written a full pointer crossing before the read side selects them"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["hs_wdata"]
reason = "the register port carries whole words; STREAM_CTRL uses only RESTART and RESUME_LINE"


[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches, added by the scan stitch where a chain passes from the clk_core tree to the clk_pcie tree; they sit only on the scan path, which scan_en deselects in functional mode"
