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

# Eight columns of two east of ingress, pins facing west to ingress, each
# column under a pair of M9 straps and this many strap pitches from the next.
# The macro's pins are 24 nm squares on its west edge. Columns whose edge lay
# 30 nm east of an M5 track routed clean, while others left shorts between
# the pin vias along the edge, so every column edge is set on that phase of
# the 0.432 um step on which the sites and the M5 tracks repeat. A column
# leaves a pin channel for hold buffers.
set macro_master      fakeregfile_128x64
set macro_x_start     0.15966
set macro_x_phase     0.270
set macro_x_grid      0.432
set macro_column_straps 1
set macro_pin_channel 6.328
set macro_row_gap     2.16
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
set pdn_m5_width      0.216
set pdn_m5_spacing    0.072
set pdn_m5_pitch      2.7
set pdn_m5_offset     0.30
set pdn_m6_width      0.288
set pdn_m6_spacing    0.096
set pdn_m6_pitch      2.7
set pdn_m6_offset     0.513

# Mesh over the die, fed at bumps on M9 (VDD and VSS each on a 40 um array).
set pdn_mesh_width    2.0
set pdn_mesh_spacing  1.0
set pdn_mesh_pitch    20.0
set pdn_m6_m9_cut     0.078
set pdn_m8_m9_cut     0.114
set bump_pitch        40.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_chain_count  4
set scan_split_at_gates 1

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------

# The strip's own cells cover about a fifth of it, so placement spreads them
# well below the partitions' density to keep the wiring around dispatch and
# egress within the layers' capacity. The global router keeps a twentieth of
# each layer free, a quarter of the partition's share, for the same reason.
set signal_layers     M2-M7
set clock_layers      M4-M6
set top_routing_layer M7
set place_density     0.35
set top_route_adjustment  0.05

# Repair at the top buffers no net against crosstalk, which no sign-off limit
# asks for. It had put most of the 20,776 repair buffers on the buses (runs
# 067 and 073).
set crosstalk_repair  0

# Single-track overflows at a few dozen gcell edges, such as over the reorder
# macros where M6 is the only layer across, are left to the detailed router,
# which then has to finish without markers. More stops the flow at global
# routing.
set groute_overflow_limit 50

# Sign-off's fast corner read a scan hop between the two clk_pcie leaf trees
# 12 ps below the flow's extraction, so hold repair at the top keeps 20 ps
# rather than the partition's 10.
set top_hold_margin       20

# Hold repair takes the kit's delay cells, which the bar on weak cells keeps
# from every other step. HB4xp67 adds about 49 ps at FF, BUFx2 of the same
# area 18 ps.
set hold_buffers {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ------------------------------------------------------------------------------
# Clock trunks
# ------------------------------------------------------------------------------

# Each trunk runs east and west this far below the partitions' south edges,
# on M6 with its legs on M5, under the trunk's non-default rule. Within about
# 25 um of those edges M6 is filled by the wires into the partitions' pins,
# where the router had drawn 100 to 150 um of the clk_core trunk on M4 at the
# least width (run 119). The regional gates stand in the rows just below
# each partition clock pin.
set trunk_core_depth  40.0
set trunk_pcie_depth  44.0

set gate_depth        1.6
set trunk_layers      M5-M6
set trunk_buffer      BUFx16f_ASAP7_75t_SL
set trunk_step        130.0

# Length allowed to a trunk net beyond one and a half times its pins' span
# (um), for the ways into its pins
set trunk_route_allowance 20.0

# Gates of one clock are brought within one step of one another by these
# buffers ahead of the earliest gate. The clk_core and clk_fab muxes stand
# beside the scan_clk pin and wait for the clk_pcie mux in longer chains.
set gate_balance_buffer BUFx2_ASAP7_75t_SL
set gate_balance_ps     12
set gate_balance_max    6
set scan_balance_max    24

# ------------------------------------------------------------------------------
# Leaf trees
# ------------------------------------------------------------------------------

# The top's registers fall into groups around their units, each with a leaf
# root of its own at its middle: clk_pcie has ingress in the west and egress
# at the centre. They are clocked with the partitions' registers, which lie a
# port arrival and half the partition's own tree behind the pin, and each
# leaf root is delayed to that mean in steps of one of these buffers.
set leaf_groups       {clk_core 1 clk_pcie 2}
set leaf_delay_buffer BUFx4_ASAP7_75t_SL
set leaf_step_ps      15
set leaf_steps_max    16

# The reorder macros' read clocks stand level with dispatch, so that the
# skew targets hold over every clock pin.
set macro_clock_lead  0

# The reorder macros' write clocks of each clk_pcie leaf root share one
# buffer, this far west of the middle of their pins (um).
set macro_group_buffer BUFx12f_ASAP7_75t_SL
set macro_group_offset 3.0

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# Pixels across the picture. The cells are drawn only above about 5 px a um.
set picture_width     960

# ------------------------------------------------------------------------------
# Test input repair
# ------------------------------------------------------------------------------

# Sign-off read the long hops of the scan_en and scan_mode trees at up to
# 1.7 times the flow's slew with the ports held by case analysis (591 ps
# against 349 ps at 260 um), so a load is rebuffered when it lies farther
# from its driver than the distance below, as well as when the flow's slew,
# read with the ports free, breaks the limit. Chains of new buffers are
# spaced a little closer, to leave room for legalisation.
set eco_ports         {scan_en scan_mode}
set eco_buffer        BUFx4_ASAP7_75t_R
set eco_max_distance  60.0
set eco_max_slew      320
set eco_group_radius  20.0
set eco_hop_length    50.0

# Other signal nets whose routed wires take a load over the limit (12 pins
# at SS, up to 382 ps in sign-off, run 076) are buffered in the same stage
# from this margin, in percent, below the limit.
set eco_slew_margin   10

# Endpoints under the setup target lose hold cells at their D pins, each
# only where its hold slack exceeds the hold margin by more than an HB1xp67
# takes at SS (47 ps at most on these chains, run 122). The stage tries this
# many rounds.
set eco_setup_target      20
set eco_hold_cell_delay   50
set eco_hold_cell_rounds  3

# Scan inputs whose hold slack in shift mode at FF is under this target get
# a hold cell at their first flop, since sign-off counts their budgets from
# a reference register up to 26 ps later than the flow (run 122).
set eco_port_hold_target  45
set eco_port_hold_cell    HB2xp67_ASAP7_75t_R
