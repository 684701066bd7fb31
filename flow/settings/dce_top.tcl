# ==============================================================================
# dce_top.tcl
# Flow settings of the engine top
# ==============================================================================

set design_top        dce_top
set level_sdc_func    constraints/dce_top_func.sdc
set level_sdc_shift   constraints/dce_top_shift.sdc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Top cells, taps, reorder macros and partition outlines over the core, and die
# width over height.
set fp_utilisation    0.52
set fp_aspect         1.3
set fp_core_margin    2.16

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# Four placements in one row along the north edge, all R0.
set partition_master  dce_channel
set partition_gap     10.0
set partition_names   {u_channel0 u_channel1 u_channel2 u_channel3}

# Bus band along the partitions' south ends, clear of macros, for the
# channel-to-egress and dispatch buses on M4 and M6.
set bus_band_depth    60.0

# ------------------------------------------------------------------------------
# Reorder macros
# ------------------------------------------------------------------------------

# Two groups of eight east of ingress, each as two rows of four columns with
# pins facing west to ingress. A column leaves a pin channel for hold buffers.
set macro_master      fakeregfile_128x64
set macro_x_start     0.16
set macro_pin_channel 6.0
set macro_row_gap     2.16
set macro_group_gap   10.0
set macro_row_halo    1.08

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set south_pin_layers  {M3 M5}
set west_pin_layers   {M4 M6}
set core_clock_layer  M6

# ------------------------------------------------------------------------------
# Chip buses
# ------------------------------------------------------------------------------

# Every third M7 track over the whole outline is the chip's.
set reserved_layer    M7
set reserved_every    3

# ------------------------------------------------------------------------------
# Taps and power grid
# ------------------------------------------------------------------------------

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

# Mesh over the die, fed at bumps on M9 (VDD and VSS each on a 40 um array).
set pdn_mesh_width    1.6
set pdn_mesh_spacing  1.0
set pdn_mesh_pitch    20.0
set pdn_m6_m9_cut     0.078
set pdn_m8_m9_cut     0.114
set bump_pitch        40.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chain_count  4

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------

set signal_layers     M2-M7
set clock_layers      M4-M6
set top_routing_layer M7
set place_density     0.60

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# Pixels across the picture. The cells are drawn only above about 5 px a um.
set picture_width     960
