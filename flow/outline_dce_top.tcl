# ==============================================================================
# outline_dce_top.tcl
# Die outline from the top's cells, macros and partitions
# ==============================================================================

set partition    [[ord::get_db] findMaster $partition_master]
set partition_w  [expr {[$partition getWidth] / double($dbu)}]
set partition_h  [expr {[$partition getHeight] / double($dbu)}]
set reorder      [[ord::get_db] findMaster $macro_master]
set reorder_w    [expr {[$reorder getWidth] / double($dbu)}]
set reorder_h    [expr {[$reorder getHeight] / double($dbu)}]
set tap          [[ord::get_db] findMaster $tap_master]
set tap_area     [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]

# Partitions stand on a pitch of whole 8.64 um steps, the least distance on
# which every routing layer's tracks and the rows repeat, so that all four see
# the same tracks.
set align_step       8.64
set partition_pitch  [expr {ceil(($partition_w + 3.0) / $align_step) * $align_step}]
set partition_row_w  [expr {3 * $partition_pitch + $partition_w}]
if {$partition_pitch - $partition_w > $partition_gap + 2.0} {
  error "floorplan: partitions [format %.2f [expr {$partition_pitch - $partition_w}]] um apart"
}

# Area at the top's utilisation, with the taps estimated from rows and tap
# distance, at 1.3:1 with the long side south.
set core_width [expr {sqrt(($cell_area + $macro_area) / $fp_utilisation * $fp_aspect)}]
for {set pass 0} {$pass < 3} {incr pass} {
  set rows [expr {$core_width / $fp_aspect / $row_height}]
  set taps [expr {$rows * (ceil($core_width / $tap_distance) + 2)}]
  set used [expr {$cell_area + $macro_area + $taps * $tap_area}]
  set core_width [expr {sqrt($used / $fp_utilisation * $fp_aspect)}]
}

# The row of partitions, the bus band and two rows of reorder macros must fit.
set least_height [expr {$partition_h + $bus_band_depth + 2 * $reorder_h + $macro_row_gap}]
if {$core_width < $partition_row_w || $core_width / $fp_aspect < $least_height} {
  puts [format "outline: %.1f um wide at %.0f%%, widened for partitions, band and macros" \
    $core_width [expr {100 * $fp_utilisation}]]
  set core_width [expr {max($partition_row_w, $least_height * $fp_aspect)}]
}

set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $fp_aspect / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $fp_core_margin}]
set die_height  [expr {$core_height + 2 * $fp_core_margin}]
