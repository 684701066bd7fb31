# ==============================================================================
# route_dce_top.tcl
# Detailed routing of the top, fill and extracted timing
# ==============================================================================

source flow/load_corners.tcl
source flow/report_clocks.tcl
source flow/report_corners.tcl
source flow/report_timing.tcl

read_db $results/groute.odb
set ::clock_tree_built 1
read_modes
set_mode func
source $rc_file
set_dont_use $dont_use
set_wire_rc -clock -layer $cts_wire_layer

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# The guides are made again from the repaired placement, with the trunks'
# layers and the same settings as the stage before.
set trunk_nets [trunk_nets]
hold_trunk_routes $trunk_nets
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getName] ni $trunk_nets} {
    lappend clock_nets [$net getName]
  }
}
route_nets_on_layers $clock_layers [get_nets $clock_nets]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $top_route_adjustment
global_route -congestion_report_file $results/route_congestion.rpt

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

detailed_route -output_drc $results/route_drc.rpt -verbose 1

# ASAP7's technology LEF states no antenna rules, so the check must come out
# clean.
set antennas [check_antennas -report_file $results/route_antennas.rpt]
if {$antennas} {
  error "route: $antennas antenna violations"
}

# ------------------------------------------------------------------------------
# Reserved tracks
# ------------------------------------------------------------------------------

# No clock wire may lie on M7, and no wire on a track that the chip keeps.
set m7         [[ord::get_db_tech] findLayer $reserved_layer]
set grid_x     [[$block findTrackGrid $m7] getGridX]
set first      [lindex $grid_x 0]
set period     [expr {[lindex $grid_x $reserved_every] - $first}]
set half_width [expr {[$m7 getWidth] / 2}]

proc reserved_layer_use {} {
  global block m7 first period half_width clock_boxes
  set clock_boxes {}
  set clock_on_m7 {}
  set reserved_shapes 0
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [$shape getTechLayer] ne $m7} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        dict incr clock_on_m7 [$net getName]
        lappend clock_boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      set track [expr {$first + round((([$shape xMin] + [$shape xMax]) / 2.0 - $first) / $period) * $period}]
      if {[$shape xMax] > $track - $half_width && [$shape xMin] < $track + $half_width} {
        incr reserved_shapes
      }
    }
  }
  return [list $clock_on_m7 $reserved_shapes]
}

lassign [reserved_layer_use] clock_on_m7 reserved_shapes

# Signal nets with wire within this distance of a box, in database units
proc nets_near {boxes margin} {
  global block
  set names {}
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set near 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$shape xMax] > $x0 - $margin && [$shape xMin] < $x1 + $margin
            && [$shape yMax] > $y0 - $margin && [$shape yMin] < $y1 + $margin} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend names [$net getName]
        break
      }
    }
  }
  return $names
}

# The router may still take a few steps of a clock net onto M7 where the
# wires into the partitions' pins crowd M5 and M6 (run 119). Those clock nets
# are routed again on their own layers, together with the signal nets around
# the steps, which then give way, up to three times.
for {set round 0} {$round < 3 && [dict size $clock_on_m7] && !$reserved_shapes} {incr round} {
  set near [nets_near $clock_boxes [expr {round(2.0 * [$block getDbUnitsPerMicron])}]]
  puts "route: clock nets on $reserved_layer routed again with [llength $near] signal nets around them:\
    [dict keys $clock_on_m7]"
  global_route -start_incremental
  foreach name [concat [dict keys $clock_on_m7] $near] {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  hold_trunk_routes $trunk_nets
  route_nets_on_layers $clock_layers [get_nets $clock_nets]
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -end_incremental
  detailed_route -output_drc $results/route_drc.rpt -verbose 1
  lassign [reserved_layer_use] clock_on_m7 reserved_shapes
}

set clock_shapes [tcl::mathop::+ 0 {*}[dict values $clock_on_m7]]
puts "route: $clock_shapes clock wires on $reserved_layer, $reserved_shapes wires on its reserved tracks"
if {$clock_shapes} {
  puts "route: clock nets on $reserved_layer: [lrange [dict keys $clock_on_m7] 0 19]"
}
if {$clock_shapes || $reserved_shapes} {
  write_db $results/route_failed.odb
  error "route: wires on $reserved_layer break the reservation"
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

# The database is written before extraction, which drops the router's patches.
write_db $results/routed.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/routed.spef
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $results/routed.spef
}
report_clock_tree route
report_trunk route
report_stage route
report_corners route
