# ==============================================================================
# outline_dce_channel.tcl
# Partition outline from its cell and macro area
# ==============================================================================

# Core height is twice its width. Taps are estimated from the rows and the tap
# distance, then the width is rounded up to whole sites and rows.
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]

set core_width [expr {sqrt(($cell_area + $macro_area) / $fp_utilisation / $fp_aspect)}]
for {set pass 0} {$pass < 3} {incr pass} {
  set rows [expr {$fp_aspect * $core_width / $row_height}]
  set taps [expr {$rows * (ceil($core_width / $tap_distance) + 2)}]
  set used [expr {$cell_area + $macro_area + $taps * $tap_area}]
  set core_width [expr {sqrt($used / $fp_utilisation / $fp_aspect)}]
}

set core_width  [expr {ceil($core_width / $site_width) * $site_width}]

# A wider die leaves the top's M9 strap pairs no gap between the partitions'
# edges, so the width is capped there and the utilisation rises instead.
if {$core_width + 2 * $fp_core_margin > $fp_die_width_max} {
  set core_width [expr {floor(($fp_die_width_max - 2 * $fp_core_margin) / $site_width) * $site_width}]
}
set core_height [expr {ceil($fp_aspect * $core_width / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $fp_core_margin}]
set die_height  [expr {$core_height + 2 * $fp_core_margin}]
