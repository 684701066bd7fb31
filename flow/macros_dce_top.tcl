# ==============================================================================
# macros_dce_top.tcl
# Partitions along the north edge and reorder macros east of ingress
# ==============================================================================

proc instances_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc snap {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# One row, west to east in channel order, flush with the north core edge.
set partitions [instances_of $block $partition_master]
if {$partitions ne $partition_names} {
  error "floorplan: partitions [join $partitions { }], expected [join $partition_names { }]"
}
set row_x0      [snap [expr {$fp_core_margin + ($core_width - $partition_row_w) / 2.0}] $align_step]
set partition_y [snap [expr {$fp_core_margin + $core_height - $partition_h}] $align_step]
foreach name $partitions {
  place_macro -macro_name $name -location [list $row_x0 $partition_y] -orientation R0
  set row_x0 [expr {$row_x0 + $partition_pitch}]
}

# The channels between partitions carry wires only. A cell placed in one
# reaches the band below through that channel alone, and run 119's egress
# cells there overflowed global routing, so each channel gets a soft
# blockage, which keeps global placement out and leaves the taps in place.
set core_top [expr {$fp_core_margin + $core_height}]
for {set gap 1} {$gap < [llength $partitions]} {incr gap} {
  set gap_x1   [expr {$row_x0 - ([llength $partitions] - $gap) * $partition_pitch}]
  set gap_x0   [expr {$gap_x1 - $partition_pitch + $partition_w}]
  set blockage [odb::dbBlockage_create $block [expr {round($gap_x0 * $dbu)}] \
    [expr {round($partition_y * $dbu)}] [expr {round($gap_x1 * $dbu)}] [expr {round($core_top * $dbu)}]]
  $blockage setSoft
}

# ------------------------------------------------------------------------------
# Reorder macros
# ------------------------------------------------------------------------------

# The reorder macros draw the most current of the top, so each column stands
# under a pair of M9 straps, which then reach the macro's supply straps by
# stacks right above it. Columns keep the site phase on which their pins
# route clean and a pin channel to the west, and each holds two macros from
# the south core edge up.
source flow/mesh_dce_top.tcl

set reorder_macros [instances_of $block $macro_master]
if {[llength $reorder_macros] != 16} {
  error "floorplan: [llength $reorder_macros] reorder macros, 16 expected"
}
set band_bottom [expr {$partition_y - $bus_band_depth}]
set column_min  [expr {$fp_core_margin + $macro_x_start * $core_width + $macro_pin_channel}]
set pair_offset [expr {$m9_pair / 2.0 / $dbu - $reorder_w / 2.0}]
set strap       [expr {int(ceil(($column_min - $m9_first / double($dbu) - $pair_offset) / $m9_pitch))}]
set bottom_y    $fp_core_margin

set slot 0
foreach name $reorder_macros {
  set column [expr {$slot / 2}]
  set level  [expr {$slot % 2}]
  set centre [expr {$m9_first / double($dbu) + ($strap + $column * $macro_column_straps) * $m9_pitch}]
  set x [expr {$macro_x_phase + round(($centre + $pair_offset - $macro_x_phase) / $macro_x_grid) * $macro_x_grid}]
  set y [expr {$bottom_y + $level * ($reorder_h + $macro_row_gap)}]
  if {$y + $reorder_h > $band_bottom} {
    error "floorplan: reorder macro $name reaches into the bus band"
  }
  place_macro -macro_name $name -location [list $x [snap $y $row_height]] -orientation R0
  incr slot
}
puts [format "floorplan: reorder columns from M9 strap %d, %d pitches apart" $strap $macro_column_straps]
