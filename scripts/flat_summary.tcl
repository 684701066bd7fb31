# ==============================================================================
# flat_summary.tcl
# Flat slack of every mode and corner against zero
# ==============================================================================

set folder $::env(STA_FLAT_DIR)
set report $::env(STA_REPORT)
file delete $report
set misses {}

proc read_summary {file} {
  if {![file readable $file]} {
    return {}
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return [split [string trim $text] \n]
}

# ------------------------------------------------------------------------------
# Slack of each session
# ------------------------------------------------------------------------------

set design_rows {}
set level_rows  {}
set path_rows   {}
set sources     {}
foreach mode {func shift} {
  foreach corner {SS FF} {
    set file $folder/${mode}_$corner/summary.txt
    set lines [read_summary $file]
    if {![llength $lines]} {
      lappend misses "$mode $corner: $file missing"
      continue
    }
    array unset value
    foreach line $lines {
      set key [lindex $line 0]
      switch -- $key {
        top - partition {
          lappend sources [format "%-9s %s, %s" $key [lindex $line 1] [lindex $line 2]]
        }
        level {
          set fields [lrange $line 2 end]
          lappend level_rows [format "%-5s %-6s %-10s %10s %12s %10s %12s" $mode $corner [lindex $line 1] \
            [dict get $fields setup_wns] [dict get $fields setup_tns] [dict get $fields hold_wns] [dict get $fields hold_tns]]
        }
        boundary {
          lassign $line key check slack start end
          lappend path_rows [format "%-5s %-6s %-5s %9.2f  %s -> %s" $mode $corner $check $slack $start $end]
        }
        default {
          set value($key) [lrange $line 1 end]
        }
      }
    }
    foreach key {setup_wns setup_tns hold_wns hold_tns} {
      if {![info exists value($key)] || ![string is double -strict $value($key)]} {
        lappend misses "$mode $corner: no $key in $file"
        set value($key) nan
      }
    }
    lappend design_rows [format "%-5s %-6s %10s %12s %10s %12s" $mode $corner \
      $value(setup_wns) $value(setup_tns) $value(hold_wns) $value(hold_tns)]
    foreach check {setup hold} {
      if {$value(${check}_wns) ne "nan" && $value(${check}_wns) < 0} {
        lappend misses "$mode $corner: $check WNS $value(${check}_wns) ps"
      }
    }
    if {[info exists value(unannotated)] && [lindex $value(unannotated) 0] != 0} {
      lappend misses "$mode $corner: [lindex $value(unannotated) 0] loaded nets without parasitics"
    }
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set out {}
lappend out "Flat timing of dce_top with the four partition instances, times in ps"
lappend out ""
lappend out {*}[lsort -unique $sources]
lappend out ""
lappend out [format "%-5s %-6s %10s %12s %10s %12s" Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
lappend out {*}$design_rows
lappend out ""
lappend out "Endpoints by level"
lappend out [format "%-5s %-6s %-10s %10s %12s %10s %12s" Mode Corner Level "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
lappend out {*}$level_rows
lappend out ""
lappend out "Worst paths across the partition boundary, one for each endpoint"
lappend out {*}$path_rows
lappend out ""
if {[llength $misses]} {
  lappend out "FAIL"
  foreach miss $misses {
    lappend out "  $miss"
  }
} else {
  lappend out "PASS"
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $out \n]
close $channel
puts [join $out \n]
exit [expr {[llength $misses] ? 1 : 0}]
