# ==============================================================================
# trunk_report.tcl
# Trunk latency at the regional gates and partition ports
# ==============================================================================

set folder $::env(STA_FLAT_DIR)
set report $::env(STA_REPORT)
file delete $report

set gate_budget $::env(STA_GATE_BUDGET_PS)
set port_budget $::env(STA_PORT_BUDGET_PS)

set corners {SS FF}
set misses  {}

# ------------------------------------------------------------------------------
# Arrivals of the flat sessions
# ------------------------------------------------------------------------------

set points {}
set sources {}
foreach corner $corners {
  set file $folder/func_$corner/clocks.tsv
  if {![file readable $file]} {
    lappend misses "$corner: $file missing"
    continue
  }
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] kind clock level pin early late
    if {$kind ni {gate port}} {
      continue
    }
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      lappend misses "$corner: unreadable line in $file: $line"
      continue
    }
    if {[list $kind $clock $pin] ni $points} {
      lappend points [list $kind $clock $pin]
    }
    set arrival($corner,$pin) [list $early $late]
  }
  close $channel

  set file $folder/func_$corner/summary.txt
  if {[file readable $file]} {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[lindex $line 0] eq "top"} {
        lappend sources "[lindex $line 1], [lindex $line 2]"
      }
    }
    close $channel
  }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

# By clock, the gates ahead of the ports
set points [lsort -index 2 $points]
set points [lsort -index 0 -decreasing $points]
set points [lsort -index 1 $points]

set out {}
lappend out "Trunk report of dce_top: clock latency from the pin, in ps"
lappend out ""
lappend out "Top: [join [lsort -unique $sources] {; }]"
lappend out ""
lappend out "Early and late arrivals of the rising edge, with the 0.95 and 1.05 derates"
lappend out "of the constraints. The budgets apply to the late arrival at SS."
lappend out ""
lappend out [format "%-9s %-47s %8s %8s %8s %8s %7s" Clock Point "SS early" "SS late" "FF early" "FF late" Budget]
foreach point $points {
  lassign $point kind clock pin
  set budget [expr {$kind eq "gate" ? $gate_budget : $port_budget}]
  set row [format "%-9s %-47s" $clock $pin]
  foreach corner $corners {
    if {![info exists arrival($corner,$pin)]} {
      append row [format " %8s %8s" - -]
      lappend misses "$corner: no arrival at $pin"
      continue
    }
    lassign $arrival($corner,$pin) early late
    append row [format " %8.1f %8.1f" $early $late]
    if {$corner eq "SS" && $late > $budget} {
      lappend misses [format "%s late arrival %.1f over %s" $pin $late $budget]
    }
  }
  append row [format " %7s" $budget]
  lappend out $row
}
set gates [llength [lsearch -all -index 0 $points gate]]
set ports [llength [lsearch -all -index 0 $points port]]
if {$gates != 9 || $ports != 8} {
  lappend misses "$gates regional gates and $ports partition clock ports read, against 9 and 8"
}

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
