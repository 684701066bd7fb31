# ==============================================================================
# utilisation.tcl
# Utilisation of one level and channels between partitions
# ==============================================================================

source flow/settings/platform.tcl
source flow/settings/$::env(STA_LEVEL).tcl

set def          $::env(STA_DEF)
set target       $::env(STA_UTILISATION_PERCENT)
set gap_limit    $::env(STA_CHANNEL_GAP_UM)
set placed_log   $::env(STA_PLACED_LOG)
set report       $::env(STA_REPORT)
set misses       {}

proc check {ok text} {
  if {!$ok} {
    lappend ::misses $text
  }
}

foreach file [list $def $placed_log] {
  if {![file readable $file]} {
    set channel [open $report a]
    puts $channel "Utilisation of $design_top\nFAIL\n  $file not readable\n"
    close $channel
    puts "FAIL  $file not readable"
    exit 1
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {$design_top eq "dce_top"} {
  read_lef $::env(STA_CHANNEL_LEF)
}
read_def $def

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

proc area_um2 {box} {
  expr {[$box dx] * [$box dy] / ($::dbu * $::dbu)}
}

# ------------------------------------------------------------------------------
# Final utilisation
# ------------------------------------------------------------------------------

# Cells, taps and macros over the core, as the floorplan sizes it. At the top
# the partitions count by their outlines. Fill and decap only take what is
# left, so they stay out.
set core_area [area_um2 [$block getCoreArea]]
set used(cells) 0.0
set used(taps) 0.0
set used(macros) 0.0
set used(partitions) 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  } elseif {[string match TAPCELL* $name]} {
    set used(taps) [expr {$used(taps) + $area}]
  } elseif {$name eq "dce_channel"} {
    set used(partitions) [expr {$used(partitions) + $area}]
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    set used(macros) [expr {$used(macros) + $area}]
  } else {
    set used(cells) [expr {$used(cells) + $area}]
  }
}
set total [expr {$used(cells) + $used(taps) + $used(macros) + $used(partitions)}]
set final [expr {100.0 * $total / $core_area}]

# ------------------------------------------------------------------------------
# Starting utilisation
# ------------------------------------------------------------------------------

# The floorplan sizes the core from the setting, and the floorplan check
# measures the placed level against it, allowing two points.
set setting [expr {100.0 * $fp_utilisation}]
check [expr {abs($setting - $target) < 0.01}] [format "%s: floorplan setting %.1f%% against %s%%" $design_top $setting $target]

set channel [open $placed_log]
set text [read $channel]
close $channel
if {[regexp {(PASS|FAIL)\s+utilisation ([0-9.]+)% against ([0-9.]+)%} $text -> verdict placed against]} {
  check [expr {$verdict eq "PASS"}] "$design_top: placed utilisation $placed% against $against%"
} else {
  set placed ""
  lappend misses "$design_top: no utilisation line in $placed_log"
}

# ------------------------------------------------------------------------------
# Channels between partitions
# ------------------------------------------------------------------------------

set gap_lines {}
if {$design_top eq "dce_top"} {
  set boxes [lsort -real -index 0 [lmap inst $partitions {
    set box [$inst getBBox]
    list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMin] / $dbu}] [$inst getName]
  }]]
  check [expr {[llength $boxes] == 4}] "$design_top: [llength $boxes] partitions in $def"
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes [expr {$i - 1}]] - west_x1 west_y west
    lassign [lindex $boxes $i] east_x0 - east_y east
    set gap [expr {$east_x0 - $west_x1}]
    lappend gap_lines [format "  %-11s %-11s %8.2f um" $west $east $gap]
    check [expr {$gap <= $gap_limit + 1e-6}] [format "channel between %s and %s %.2f um, over %s" $west $east $gap $gap_limit]
    check [expr {abs($east_y - $west_y) < 1e-6}] "$east not in the row of $west"
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set out {}
lappend out "Utilisation of $design_top, from $def"
lappend out [format "  core                %10.1f um2" $core_area]
lappend out [format "  cells               %10.1f um2" $used(cells)]
lappend out [format "  taps                %10.1f um2" $used(taps)]
lappend out [format "  macros              %10.1f um2" $used(macros)]
if {$design_top eq "dce_top"} {
  lappend out [format "  partition outlines  %10.1f um2" $used(partitions)]
}
lappend out [format "  floorplan setting   %10.1f %%" $setting]
lappend out [format "  placed              %10s %%" $placed]
lappend out [format "  final               %10.1f %%" $final]
lappend out "  The target of $target% applies to the starting utilisation: the setting, and the"
lappend out "  placed level within two points of it. The final figure includes the trees and repairs."
if {[llength $gap_lines]} {
  lappend out "Channels between partitions (at most $gap_limit um)"
  lappend out {*}$gap_lines
}
if {[llength $misses]} {
  lappend out "FAIL"
  foreach miss $misses {
    lappend out "  $miss"
  }
} else {
  lappend out "PASS"
}
lappend out ""

file mkdir [file dirname $report]
set channel [open $report a]
puts $channel [join $out \n]
close $channel
puts [join $out \n]
exit [expr {[llength $misses] ? 1 : 0}]
