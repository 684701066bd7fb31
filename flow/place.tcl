# ==============================================================================
# place.tcl
# Global placement, scan stitching and legal placement
# ==============================================================================

source flow/load_views.tcl

read_db $results/floorplan.odb
read_constraints $level_sdc_func
source $rc_file
set_dont_use $dont_use

# No sign-off limit times crosstalk, so the top's repair leaves it alone.
if {!$crosstalk_repair} {
  skip_crosstalk_repair
}

# The kit's clock wire value is for a thin layer, and the trunk and legs run
# on M5 and M6.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# At the top the cells are still spreading towards their units when the
# timing-driven passes repair the netlist, so their buffers are not kept.
if {$place_keep_resize} {
  global_placement -timing_driven -virtual_cts -density $place_density
} else {
  global_placement -timing_driven -virtual_cts -density $place_density \
    -keep_resize_below_overflow 0
}

# Chains go in by location once the flops have their places.
source flow/scan_chains.tcl
stitch_scan_chains $scan_chain_count 1

# The lockup latches join the supplies.
global_connect

# ------------------------------------------------------------------------------
# Repair and legal placement
# ------------------------------------------------------------------------------

# Case analysis holds scan_en in functional mode, and plain repair would leave
# its ten thousand scan and gate pins on one net, so the held ports get trees
# too.
estimate_parasitics -placement
repair_held_ports
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

estimate_parasitics -placement
source flow/report_timing.tcl
report_stage place

write_db  $results/placed.odb
write_def $results/placed.def
write_verilog $results/placed.v
