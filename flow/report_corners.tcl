# ==============================================================================
# report_corners.tcl
# Setup and hold slack of each mode and corner
# ==============================================================================

proc report_corners {stage} {
  set lines {}
  foreach scene {slow fast shift_slow shift_fast} {
    foreach check {max min} name {setup hold} {
      set worst [worst_slack -$check -corner $scene]
      set total [total_negative_slack -$check -corner $scene]
      lappend lines [format "%-10s %-5s wns %8.1f  tns %10.1f" $scene $name $worst $total]
    }
  }
  set channel [open $::results/${stage}_corners.txt w]
  puts $channel [join $lines \n]
  close $channel
  foreach line $lines {
    puts "corners: $line"
  }
  report_checks -path_delay min -group_path_count 5 -format end > $::results/${stage}_hold_ends.rpt
}
