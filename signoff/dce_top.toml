# ------------------------------------------------------------------------------
# dce_top.toml
# Sign-off configuration of the engine top
# ------------------------------------------------------------------------------

include = ["signoff/dce_top.limits.toml", "signoff/dce_top.bumps.toml"]
design  = "designs/dce_top.json"

[vars]
channel_views = "build/dce_channel/views"

[files]
synth = "build/dce_top/synth.v"
def   = "build/dce_top/final.def"
gds   = "build/dce_top/final.gds"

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

# The hardened partition, by the views of its routed layout. The early run
# in CI takes the placed partition's abstract (-D channel_views=build/dce_channel).
[[macro]]
name = "dce_channel"
lef  = "$channel_views/dce_channel.lef"
gds  = "build/dce_channel/final.gds"
lib  = { slow = "$channel_views/dce_channel_slow.lib", typical = "$channel_views/dce_channel_typical.lib", fast = "$channel_views/dce_channel_fast.lib" }

# ------------------------------------------------------------------------------
# Scan and port budgets
# ------------------------------------------------------------------------------

# Scan flops, chains and the scan_en tree are added by the layout scripts.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*", "scan_en"]
stage  = "layout"
reason = "scan flops replace plain ones after the floorplan and are stitched after global placement"

# In functional mode the scan outputs stay low. Sign-off needs an output
# budget above 0, and the path from the east partition to the west edge
# leaves room for 100 ps.
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.100]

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

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Reset pins
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "pcie_rst_n", "fab_rst_n"]
reason = "each reset pin clears only its reset synchronisers in the clock control unit, one for every domain that it resets"

# Window pointers
[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.frontier_gray", "u_ingress.freed_gray", "u_dispatch.release_gray"]
reason = "Gray-coded window pointers, each a register stepping at most one line a cycle of its own clock"

# Gate requests and status
[[crossing]]
scheme = "synchroniser"
from   = ["u_dispatch.ch_gate_req"]
reason = "registered gate request of each channel, which also opens its clk_pcie gate"

[[crossing]]
scheme = "synchroniser"
from   = ["u_egress.bresp_error"]
reason = "sticky response error for STATUS.BRESP_ERR, cleared only by a core or pcie reset"

# Register handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_channel*.hs_ack"]
reason = "acknowledge toggle of each channel's register handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.hs_req"]
to     = ["u_clock_ctrl.g_hs_sync[*].u_req_sync.stage1"]
reason = "request toggle, which holds the channel's clk_core gate open while the handshake is in flight"

[[crossing]]
scheme = "other"
from   = ["u_regs.hs_req"]
to     = ["u_channel*.hs_req"]
reason = "request toggle into the partition, whose two-flop synchroniser lies inside the hardened block and is listed in the partition's own configuration"

[[crossing]]
scheme = "other"
from   = ["u_regs.hs_write", "u_regs.hs_stream", "u_regs.hs_index", "u_regs.hs_wdata"]
to     = ["u_channel*.hs_write", "u_channel*.hs_stream", "u_channel*.hs_index", "u_channel*.hs_wdata"]
reason = "handshake fields, set a clk_fab cycle before the request toggles and held until the acknowledge returns. The partition reads them only after its own synchroniser has passed the toggle, inside the hardened block where this level cannot see it."

[[crossing]]
scheme = "qualified"
from   = ["u_channel*.hs_rdata"]
to     = ["u_regs.ahb_hrdata"]
reason = "read data, registered with the acknowledge toggle and held until the next request, loaded only once the synchronised acknowledge matches the request"

# Channel lines into egress
[[crossing]]
scheme = "other"
from   = ["u_channel*.eg_addr", "u_channel*.eg_data", "u_channel*.eg_strb", "u_channel*.eg_stream", "u_channel*.eg_user"]
to     = ["u_egress.head", "u_egress.spare"]
reason = "egress FIFO entries, written on clk_core a full write pointer crossing before eg_valid offers them and selected by the clk_pcie read pointer. The pointer synchroniser and the entry select lie inside the hardened block, whose own configuration lists the entries as qualified."

# Scan ports in functional mode
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_channel*.scan_in"]
reason = "scan_in reaches only the scan inputs of the partitions' flops, which scan_en deselects in functional mode"

[[crossing]]
scheme = "static"
from   = ["u_channel*.scan_out"]
to     = ["scan_out"]
reason = "each partition gates its scan_out with scan_en, so the port stays low in functional mode"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

# Fixed fields of the ports
[[allow]]
what   = "constant_output"
names  = ["credit_data[10]", "credit_data[11]", "credit_data[12]", "credit_data[13]",
          "credit_data[14]", "credit_data[15]", "credit_data[16]", "credit_data[17]",
          "credit_data[18]", "credit_data[19]", "credit_data[20]", "credit_data[21]",
          "credit_data[22]", "credit_data[23]", "credit_data[24]", "credit_data[25]",
          "credit_data[26]", "credit_data[27]", "credit_data[28]"]
reason = "bits 28:10 of a credit message are zero"

[[allow]]
what   = "constant_output"
names  = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]",
          "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]"]
reason = "every egress write is a whole 64-byte line at an aligned address"

[[allow]]
what   = "constant_output"
names  = ["m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_wlast"]
reason = "every egress burst is one INCR beat of 64 bytes"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]"]
reason = "ingress answers only OKAY (0) or SLVERR (2)"

# Inputs unused by the protocol
[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "registers are 32-bit words accessed with ahb_hsize 2, so their addresses are word aligned"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ both start a transfer and differ only in bit 0"

[[allow]]
what   = "unread_input"
names  = ["m_axi_bid"]
reason = "responses are only counted and checked for errors, so their ID is not used"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wlast"]
reason = "ingress counts each burst's beats from s_axi_awlen, as AXI4 lets a slave do, so the last beat is known without it"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches, added by the scan stitch where one of the top's own chains passes from one clock tree to another; they sit only on the scan path, which scan_en deselects in functional mode"

# ------------------------------------------------------------------------------
# Project faults
# ------------------------------------------------------------------------------

# History write past the 5-cycle bound (review R2 and R15)
[[fault]]
patch = "tests/faults/history_write_late.patch"
fails = "bench:run/test=linked"

[[fault]]
name    = "history_write_late_unit"
patch   = "tests/faults/history_write_late.patch"
command = "bash tests/faults/copy_engine_unit.sh"
says    = "stale read"

# Recent-output register shared by a channel's two streams (R3)
[[fault]]
patch = "tests/faults/recent_register_shared.patch"
fails = "bench:run/test=linked"

# Gray frontier stepping two lines at once (R6)
[[fault]]
patch = "tests/faults/frontier_double_step.patch"
fails = "bench:run/test=window"

# Pcie and fab resets that miss a channel behind a closed gate (R17)
[[fault]]
patch = "tests/faults/reset_gate_closed.patch"
fails = "bench:run/test=gates"

# Burst open across a core reset landing in the new window (R19)
[[fault]]
patch = "tests/faults/open_burst_lands.patch"
fails = "bench:run/test=reset_core"
