# ==============================================================================
# backend.tcl
# Clock tree, routing and finishing settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# SLVT buffers keep the partition's own insertion under 300 ps at SS with the
# late derate. Slew is held at 45 ps on every pin of the tree at the slow
# corner, so that the 60 ps clock-pin limit holds at every corner with room
# for the routed wires.
set cts_root_buffer   BUFx16f_ASAP7_75t_SL
set cts_buffers       {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_max_skew      50
set cts_max_slew      45
set cts_wire_layer    M5

# The clk_pcie tree is delayed by a chain of these to the clk_core tree's mean
# arrival, about one step apart.
set balance_buffer    BUFx2_ASAP7_75t_R
set balance_step_ps   20
set balance_steps_max 16

# Drives a macro's clock pin from the leaf level of the tree.
set macro_clock_buffer BUFx4_ASAP7_75t_SL

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# The macros' hold needs about 50 ps at every corner, which repair pays in
# buffers on their inputs. The margin covers the extracted wires.
set setup_margin      0
set hold_margin       10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Capacity kept free on every routing layer for the detailed router.
set route_adjustment  0.20

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

# Fillers of every flavour, since a gap takes the implant of its neighbours.
set fill_cells        {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_*
                       DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_*
                       DECAPx10_ASAP7_75t_*}
