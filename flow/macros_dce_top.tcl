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

# ------------------------------------------------------------------------------
# Reorder macros
# ------------------------------------------------------------------------------

# Each group is two rows of four columns from the south core edge up, pins on
# the west edge towards ingress, with a pin channel west of every column.
set reorder_macros [instances_of $block $macro_master]
if {[llength $reorder_macros] != 16} {
  error "floorplan: [llength $reorder_macros] reorder macros, 16 expected"
}
set band_bottom [expr {$partition_y - $bus_band_depth}]
set column_x    [expr {$fp_core_margin + $macro_x_start * $core_width}]
set bottom_y    $fp_core_margin

foreach group {0 1} {
  set members [lrange $reorder_macros [expr {8 * $group}] [expr {8 * $group + 7}]]
  foreach name $members slot {0 1 2 3 4 5 6 7} {
    set column [expr {$slot / 2}]
    set level  [expr {$slot % 2}]
    set x [expr {$column_x + $column * ($macro_pin_channel + $reorder_w) + $macro_pin_channel}]
    set y [expr {$bottom_y + $level * ($reorder_h + $macro_row_gap)}]
    if {$y + $reorder_h > $band_bottom} {
      error "floorplan: reorder macro $name reaches into the bus band"
    }
    place_macro -macro_name $name -location [list [snap $x $site_width] [snap $y $row_height]] -orientation R0
  }
  set column_x [expr {$column_x + 4 * ($macro_pin_channel + $reorder_w) + $macro_group_gap}]
}
