# ==============================================================================
# macros_dce_channel.tcl
# History macros on the partition's long edges
# ==============================================================================

# The macro's pins lie on its west edge. The two on the west edge are mirrored
# (MY) so that every pin faces the copy engine in the middle.
set history {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend history [$inst getName]
  }
}
set history [lsort -dictionary $history]
if {[llength $history] != 4} {
  error "floorplan: [llength $history] history macros, 4 expected"
}

set master   [[ord::get_db] findMaster $macro_master]
set macro_w  [expr {[$master getWidth] / double($dbu)}]
set macro_h  [expr {[$master getHeight] / double($dbu)}]
set core_top [expr {$fp_core_margin + $core_height}]
set west_x   $fp_core_margin

# Places are taken down to whole sites and rows, which the macro placer would
# otherwise round up past the core's north and east edges.
set east_x   [expr {$fp_core_margin + floor(($core_width - $macro_w) / $site_width) * $site_width}]

foreach name $history slot {0 1 0 1} side {west west east east} {
  set y [expr {$core_top - ($slot + 1) * $macro_h - $slot * $macro_stack_gap}]
  set y [expr {$fp_core_margin + floor(($y - $fp_core_margin) / $row_height) * $row_height}]
  if {$side eq "west"} {
    place_macro -macro_name $name -location [list $west_x $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0
  }
}
