# ==============================================================================
# trunk_report.tcl
# Trunk latency at the regional gates and partition ports
# ==============================================================================

set folder $::env(STA_FLAT_DIR)
set report $::env(STA_REPORT)
file delete $report

set gate_budget     $::env(STA_GATE_BUDGET_PS)
set port_budget     $::env(STA_PORT_BUDGET_PS)
set internal_budget $::env(STA_INTERNAL_PS)
set internal_spread $::env(STA_INTERNAL_SPREAD_PS)
set gate_spread     $::env(STA_GATE_SPREAD_PS)
set insertion_limit $::env(STA_INSERTION_PS)

set clocks     {clk_core clk_pcie}
set corners    {SS FF}
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
set misses     {}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# The macros have only a typical view, so an arrival at a macro's clock pin,
# which its pin load sets in part, is an estimate.
proc sink_label {pin} {
  return [expr {[string match *u_macro/* $pin] ? "$pin (macro, estimate)" : $pin}]
}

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
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      lappend misses "$corner: unreadable line in $file: $line"
      continue
    }
    if {$kind eq "sink"} {
      set key $corner,$clock,$level
      if {![info exists latest($key)] || $late > [lindex $latest($key) 0]} {
        set latest($key) [list $late $pin]
      }
      if {$level eq "top" && ![string match *u_macro/* $pin]} {
        lappend register_times($corner,$clock) [expr {($early + $late) / 2}]
      }
      continue
    }
    if {[list $kind $clock $pin] ni $points} {
      lappend points [list $kind $clock $pin]
    }
    set arrival($corner,$pin) [list $early $late]
    if {$kind eq "port"} {
      set port($corner,$clock,$level) $late
    }
  }
  close $channel

  set file $folder/func_$corner/summary.txt
  if {[file readable $file]} {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[lindex $line 0] in {top partition}} {
        lappend sources "[lindex $line 0] [lindex $line 1], [lindex $line 2]"
      }
    }
    close $channel
  }
}

set out {}
lappend out "Trunk report of dce_top: clock latency from the pin, in ps"
lappend out ""
foreach source [lsort -unique $sources] {
  lappend out "Read: $source"
}
lappend out ""
lappend out "Early and late arrivals of the rising edge, with the 0.95 and 1.05 derates"
lappend out "of the constraints. Budgets and limits apply to the late arrival at SS, and"
lappend out "the margin is the budget less that arrival. FF is given for hold and balance."

# ------------------------------------------------------------------------------
# Regional gates and partition clock ports
# ------------------------------------------------------------------------------

# By clock, the gates ahead of the ports
set points [lsort -index 2 $points]
set points [lsort -index 0 -decreasing $points]
set points [lsort -index 1 $points]

lappend out ""
lappend out "1. Regional gates and partition clock ports"
lappend out ""
lappend out [format "%-9s %-47s %8s %8s %8s %8s %7s %7s" Clock Point "SS early" "SS late" "FF early" "FF late" Budget Margin]
foreach point $points {
  lassign $point kind clock pin
  set budget [expr {$kind eq "gate" ? $gate_budget : $port_budget}]
  set row [format "%-9s %-47s" $clock $pin]
  set margin -
  foreach corner $corners {
    if {![info exists arrival($corner,$pin)]} {
      append row [format " %8s %8s" - -]
      lappend misses "$corner: no arrival at $pin"
      continue
    }
    lassign $arrival($corner,$pin) early late
    append row [format " %8.1f %8.1f" $early $late]
    if {$corner eq "SS"} {
      set margin [format %.1f [expr {$budget - $late}]]
      if {$late > $budget} {
        lappend misses [format "%s late arrival %.1f over %s" $pin $late $budget]
      }
    }
  }
  append row [format " %7s %7s" $budget $margin]
  lappend out $row
}
set gates [llength [lsearch -all -index 0 $points gate]]
set ports [llength [lsearch -all -index 0 $points port]]
if {$gates != 9 || $ports != 8} {
  lappend misses "$gates regional gates and $ports partition clock ports read, against 9 and 8"
}

# Gates of one clock lie within the spread limit of one another.
lappend out ""
lappend out [format "%-9s %-6s %5s %9s %9s %7s %7s %7s" Clock Corner Gates Earliest Latest Spread Limit Margin]
foreach clock $clocks {
  foreach corner $corners {
    set values {}
    foreach point $points {
      lassign $point kind point_clock pin
      if {$kind eq "gate" && $point_clock eq $clock && [info exists arrival($corner,$pin)]} {
        lappend values [lindex $arrival($corner,$pin) 1]
      }
    }
    if {![llength $values]} {
      continue
    }
    set difference [spread $values]
    lappend out [format "%-9s %-6s %5d %9.1f %9.1f %7.1f %7s %7.1f" $clock $corner [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $difference $gate_spread \
      [expr {$gate_spread - $difference}]]
    if {$difference > $gate_spread} {
      lappend misses [format "%s %s regional gates %.1f apart, over %s" $corner $clock $difference $gate_spread]
    }
  }
}

# ------------------------------------------------------------------------------
# Partition-internal insertion
# ------------------------------------------------------------------------------

# From each placement's clock port to its latest sink
lappend out ""
lappend out "2. Partition-internal insertion, from the clock port to the latest sink"
lappend out ""
lappend out [format "%-9s %-6s %-11s %7s %7s %8s %7s %7s  %s" Clock Corner Partition Port Sink Internal Budget Margin "Latest sink"]
foreach clock $clocks {
  foreach corner $corners {
    set internals {}
    foreach partition $partitions {
      set key $corner,$clock,$partition
      if {![info exists port($key)] || ![info exists latest($key)]} {
        lappend misses "$corner $clock: no port or sinks of $partition"
        continue
      }
      lassign $latest($key) sink pin
      set internal [expr {$sink - $port($key)}]
      lappend internals $internal
      set budget [expr {$corner eq "SS" ? $internal_budget : "-"}]
      set margin [expr {$corner eq "SS" ? [format %.1f [expr {$internal_budget - $internal}]] : "-"}]
      lappend out [format "%-9s %-6s %-11s %7.1f %7.1f %8.1f %7s %7s  %s" $clock $corner $partition \
        $port($key) $sink $internal $budget $margin [sink_label $pin]]
      if {$corner eq "SS" && $internal > $internal_budget} {
        lappend misses [format "%s %s internal insertion %.1f over %s" $partition $clock $internal $internal_budget]
      }
    }
    if {[llength $internals] == [llength $partitions]} {
      set difference [spread $internals]
      lappend out [format "%-9s %-6s four placements within %.1f, limit %s, margin %.1f" $clock $corner \
        $difference $internal_spread [expr {$internal_spread - $difference}]]
      if {$difference > $internal_spread} {
        lappend misses [format "%s %s internal insertion spread %.1f over %s" $corner $clock $difference $internal_spread]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Insertion from the pin
# ------------------------------------------------------------------------------

# The latest sink anywhere, partition or top, against the insertion limit
lappend out ""
lappend out "3. Insertion from the pin to the latest sink"
lappend out ""
lappend out [format "%-9s %-6s %9s %7s %7s  %s" Clock Corner Insertion Limit Margin "Latest sink"]
foreach clock $clocks {
  foreach corner $corners {
    set worst {}
    foreach level [concat top $partitions] {
      if {[info exists latest($corner,$clock,$level)] &&
          (![llength $worst] || [lindex $latest($corner,$clock,$level) 0] > [lindex $worst 0])} {
        set worst $latest($corner,$clock,$level)
      }
    }
    if {![llength $worst]} {
      lappend misses "$corner $clock: no sinks"
      continue
    }
    lassign $worst late pin
    lappend out [format "%-9s %-6s %9.1f %7s %7.1f  %s" $clock $corner $late $insertion_limit \
      [expr {$insertion_limit - $late}] [sink_label $pin]]
    if {$late > $insertion_limit} {
      lappend misses [format "%s %s insertion %.1f over %s" $corner $clock $late $insertion_limit]
    }
  }
}

# ------------------------------------------------------------------------------
# Mean arrival at the top's registers
# ------------------------------------------------------------------------------

# The top's port budgets count from the mean arrival at its own registers,
# midway between early and late, so the chip's side of each interface must
# be clocked that much after the pin.
lappend out ""
lappend out "4. Mean arrival at the top's own registers, which the port budgets count from"
lappend out ""
lappend out [format "%-9s %-6s %9s %9s %9s %9s" Clock Corner Registers Earliest Mean Latest]
foreach clock $clocks {
  foreach corner $corners {
    if {![info exists register_times($corner,$clock)]} {
      lappend misses "$corner $clock: no registers at the top"
      continue
    }
    set values $register_times($corner,$clock)
    lappend out [format "%-9s %-6s %9d %9.1f %9.1f %9.1f" $clock $corner [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values]]
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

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
