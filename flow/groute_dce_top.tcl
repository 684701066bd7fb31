# ==============================================================================
# groute_dce_top.tcl
# Global routing of the top and repair on its routes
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

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Reserved tracks and trunk layers
# ------------------------------------------------------------------------------

# The chip's M7 tracks were blocked at the floorplan. A blockage lost on the
# way would let the router onto them, so the stage stops.
set m7 [[ord::get_db_tech] findLayer $reserved_layer]
set tracks [llength [[$block findTrackGrid $m7] getGridX]]
set blocked 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m7} {
    incr blocked
  }
}
set expected [expr {($tracks + $reserved_every - 1) / $reserved_every}]
if {$blocked != $expected} {
  error "groute: $blocked of $tracks $reserved_layer tracks blocked, $expected expected"
}
puts "groute: $blocked of $tracks $reserved_layer tracks blocked"

# The trunks' layers are held for one session only, so they are set again on
# the nets that carry the trunk's rule.
set trunk_nets [trunk_nets]
hold_trunk_routes $trunk_nets
puts "groute: [llength $trunk_nets] trunk nets on $trunk_layers"

# The router's clock layers reach only the nets that it takes for clock nets,
# and the first detailed route put clock wire on M7. Every other clock net is
# held to the clock layers by name.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getName] ni $trunk_nets} {
    lappend clock_nets [$net getName]
  }
}
route_nets_on_layers $clock_layers [get_nets $clock_nets]
puts "groute: [llength $clock_nets] other clock nets on $clock_layers"

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# Signals take M2 to M7 and clocks M4 to M6, so no clock reaches M7.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $top_route_adjustment

# Overflow is reported and judged here, before detailed routing.
global_route -allow_congestion -congestion_report_file $results/groute_congestion.rpt

proc overflow_edges {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}
set overflow [overflow_edges $results/groute_congestion.rpt]
puts "groute: $overflow gcell edges over capacity"

estimate_parasitics -global_routing
report_clock_tree groute
report_trunk groute
report_stage groute
report_corners groute

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $top_hold_margin
set_dont_use $hold_buffers
detailed_placement
global_route -end_incremental
check_placement -verbose

set overflow [overflow_edges $results/groute_congestion.rpt]
set channel [open $results/groute_overflow.txt w]
puts $channel "overflow $overflow"
close $channel

estimate_parasitics -global_routing
report_clock_tree groute_repaired
report_trunk groute_repaired
report_stage groute_repaired
report_corners groute_repaired

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $results/groute.odb
write_def $results/groute.def
if {$overflow > $groute_overflow_limit} {
  error "groute: $overflow gcell edges over capacity after repair, $groute_overflow_limit allowed"
}
