# ==============================================================================
# dce_channel.tcl
# Flow settings of the channel partition
# ==============================================================================

set design_top        dce_channel
set level_sdc_func    constraints/dce_channel_func.sdc
set level_sdc_shift   constraints/dce_channel_shift.sdc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Cells, taps and macros over the core, and core height over width.
set fp_utilisation    0.53
set fp_aspect         2.0
set fp_core_margin    1.08

# Widest die whose edges, on the top's partition pitch, leave the top's M9
# strap pairs a gap (specification 4.4)
set fp_die_width_max  102.25

# ------------------------------------------------------------------------------
# History macros
# ------------------------------------------------------------------------------

# Two macros stand on each long edge from the north end down, pins facing the
# copy engine between them. Rows keep this distance from every macro edge.
set macro_master      fakeram_256x64
set macro_stack_gap   2.16
set macro_row_halo    1.08

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_side          bottom
set pin_layers        {M3 M5}
set pin_clock_layer   M5
set supply_pin_layer  M6

# ------------------------------------------------------------------------------
# Taps and power grid
# ------------------------------------------------------------------------------

# Taps every 25 um keep every cell within the kit's 30 um.
set tap_distance      25

set pdn_rail_width    0.018
set pdn_rail_pitch    0.54
set pdn_m5_width      0.12
set pdn_m5_spacing    0.072
set pdn_m5_pitch      5.4
set pdn_m5_offset     0.30
set pdn_m6_width      0.288
set pdn_m6_spacing    0.096
set pdn_m6_pitch      5.4
set pdn_m6_offset     0.513

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chain_count  4
set scan_split_at_gates 0

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------

set signal_layers     M2-M6
set clock_layers      M4-M6
set top_routing_layer M6
set place_density     0.60
set crosstalk_repair  1

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# Pixels across the picture. The cells are drawn only above about 5 px a um.
set picture_width     480
