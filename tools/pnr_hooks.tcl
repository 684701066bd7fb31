# ==============================================================================
# pnr_hooks.tcl
# Router's own commands that the layout stages call
# ==============================================================================

# The layout scripts keep to OpenROAD's commands. Where a stage needs one of
# the router's own commands or options, it calls a procedure of this file,
# which the router's command line in tools.mk names.

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Buffer the nets of ports held by case analysis too (scan_en), which plain
# repair leaves with all their loads.
proc repair_held_ports {} {
  repair_design -case_ports
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Keep the given nets on the given layers (the clock trunks).
proc route_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Route the given nets ahead of all others, within the given length (um).
proc route_nets_first {length nets} {
  set_net_routing -max_length $length $nets
}

# ------------------------------------------------------------------------------
# Crosstalk
# ------------------------------------------------------------------------------

# Repair buffers nets into and over hardened blocks against crosstalk unless
# told otherwise. The setting stays in the database for the later stages.
proc skip_crosstalk_repair {} {
  set_signoff_parts -noise_cures 0
}
