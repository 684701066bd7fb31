# ==============================================================================
# report_timing.tcl
# Slack by clock, worst paths and flavour share
# ==============================================================================

proc worst_by_clock {clock} {
  set ends [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

proc report_stage {stage} {
  set results $::results
  set summary {}

  # Slack by clock
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set slack [worst_by_clock $name]
    lappend summary [format "%s wns %s" $name $slack]
  }
  set tns [total_negative_slack -max]

  # Flavours and area
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]

  set channel [open $results/${stage}_summary.txt w]
  puts $channel "stage $stage"
  puts $channel "clocks [join $summary {, }]"
  puts $channel [format "tns %.1f" $tns]
  puts $channel [format "cells %d slvt %d (%.1f%%)" $cells $slvt $share]
  close $channel
  puts "summary: [join $summary {, }], tns $tns, cells $cells, slvt [format %.1f $share]%"

  report_checks -path_delay max -group_path_count 20 -format end > $results/${stage}_ends.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/${stage}_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/${stage}_electrical.rpt
  report_design_area
}
