# ==============================================================================
# route.tcl
# Global and detailed routing, antennas and fill
# ==============================================================================

source flow/load_corners.tcl
source flow/report_clocks.tcl
source flow/report_corners.tcl
source flow/report_timing.tcl

read_db $results/cts.odb
set ::clock_tree_built 1
read_modes
set_mode func
source $rc_file
set_dont_use $dont_use
set_wire_rc -clock -layer $cts_wire_layer

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# Ports stand on M3 and M5 and the supply pins on M6, so nothing routes above
# M6. M1 carries only the cells' own pins.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# An overflow stops the stage here, before detailed routing.
global_route -congestion_report_file $results/route_congestion.rpt

estimate_parasitics -global_routing
report_clock_tree groute
report_stage groute
report_corners groute

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_stage groute_repaired
report_corners groute_repaired

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

detailed_route -output_drc $results/route_drc.rpt -verbose 1

# ASAP7's technology LEF states no antenna rules, so the check must come out
# clean, and a finding means a changed LEF.
set antennas [check_antennas -report_file $results/route_antennas.rpt]
if {$antennas} {
  error "route: $antennas antenna violations"
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# The timer takes the extracted wires through a SPEF, read once a scene.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/routed.spef
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $results/routed.spef
}
report_clock_tree route
report_stage route
report_corners route

write_db  $results/routed.odb
