# ==============================================================================
# clock_insertion.tcl
# Insertion, skew and gate spread across the hierarchy
# ==============================================================================

set folder $::env(STA_FLAT_DIR)
set report $::env(STA_REPORT)
file delete $report

set insertion_limit       $::env(STA_INSERTION_PS)
set skew_limit            $::env(STA_SKEW_PS)
set level_skew_limit      $::env(STA_LEVEL_SKEW_PS)
set internal_limit        $::env(STA_INTERNAL_PS)
set internal_spread_limit $::env(STA_INTERNAL_SPREAD_PS)
set gate_spread_limit     $::env(STA_GATE_SPREAD_PS)

# The insertion limit and the partitions' trees concern the two fast
# clocks. Skew is judged on every functional clock, and clk_fab reaches only
# the top's registers.
set clocks      {clk_core clk_pcie}
set skew_clocks {clk_core clk_pcie clk_fab}
set corners     {SS FF}
set misses  {}
set out     {}

proc check {ok text} {
  if {!$ok} {
    lappend ::misses $text
  }
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# ------------------------------------------------------------------------------
# Arrivals of the flat sessions
# ------------------------------------------------------------------------------

# Each line: kind, clock, level, pin, early and late arrival.
foreach corner $corners {
  set file $folder/func_$corner/clocks.tsv
  if {![file readable $file]} {
    lappend misses "$corner: $file missing"
    continue
  }
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] kind clock level pin early late
    if {![string is double -strict $late]} {
      lappend misses "$corner: unreadable line in $file: $line"
      continue
    }
    lappend late_of($corner,$kind,$clock) $late
    lappend late_of($corner,$kind,$clock,$level) $late
    if {$kind ne "sink"} {
      continue
    }
    foreach group [list $level all] {
      set key $corner,$clock,$group
      if {![info exists first_sink($key)] || $late < [lindex $first_sink($key) 0]} {
        set first_sink($key) [list $late $pin]
      }
      if {![info exists last_sink($key)] || $late > [lindex $last_sink($key) 0]} {
        set last_sink($key) [list $late $pin]
      }
    }
  }
  close $channel
}

# ------------------------------------------------------------------------------
# Insertion and skew over all sinks
# ------------------------------------------------------------------------------

set levels {top u_channel0 u_channel1 u_channel2 u_channel3}

lappend out "Clock insertion and skew across the hierarchy, in ps"
lappend out ""
lappend out "Every figure is the late arrival of the rising edge at a clock pin, with"
lappend out "the constraints' late derate of 1.05 on cells and wires at both corners."
lappend out "Skew is the latest minus the earliest of these arrivals."
lappend out ""
lappend out [format "%-6s %-9s %7s %10s %7s" Corner Clock Sinks Insertion Skew]
foreach corner $corners {
  foreach clock $skew_clocks {
    if {![info exists late_of($corner,sink,$clock)]} {
      lappend misses "$corner $clock: no sinks"
      continue
    }
    set values $late_of($corner,sink,$clock)
    set latest [tcl::mathfunc::max {*}$values]
    set skew [spread $values]
    lappend out [format "%-6s %-9s %7d %10.1f %7.1f" $corner $clock [llength $values] $latest $skew]
    if {$clock in $clocks} {
      check [expr {$latest <= $insertion_limit}] [format "%s %s insertion %.1f over %s" $corner $clock $latest $insertion_limit]
    }
    check [expr {$skew <= $skew_limit}] [format "%s %s skew %.1f over %s" $corner $clock $skew $skew_limit]
  }
}
lappend out "Limits: insertion $insertion_limit on clk_core and clk_pcie, skew $skew_limit."

# ------------------------------------------------------------------------------
# Skew within each level
# ------------------------------------------------------------------------------

lappend out ""
lappend out [format "%-6s %-9s %-11s %7s %9s %9s %7s" Corner Clock Level Sinks Earliest Latest Skew]
foreach corner $corners {
  foreach clock $skew_clocks {
    foreach level $levels {
      if {$clock eq "clk_fab" && $level ne "top"} {
        continue
      }
      if {![info exists late_of($corner,sink,$clock,$level)]} {
        lappend misses "$corner $clock: no sinks in $level"
        continue
      }
      set values $late_of($corner,sink,$clock,$level)
      set skew [spread $values]
      lappend out [format "%-6s %-9s %-11s %7d %9.1f %9.1f %7.1f" $corner $clock $level [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $skew]
      check [expr {$skew <= $level_skew_limit}] [format "%s %s skew in %s %.1f over %s" $corner $clock $level $skew $level_skew_limit]
    }
  }
}
lappend out "Limit: skew within a level $level_skew_limit."

# The sinks that set the skew across the hierarchy and at the top
lappend out ""
foreach corner $corners {
  foreach clock $skew_clocks {
    foreach group {all top} {
      set key $corner,$clock,$group
      if {[info exists first_sink($key)]} {
        lappend out [format "%-6s %-9s %-4s earliest %7.1f %s" $corner $clock $group {*}$first_sink($key)]
        lappend out [format "%-6s %-9s %-4s latest   %7.1f %s" $corner $clock $group {*}$last_sink($key)]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Partition-internal insertion
# ------------------------------------------------------------------------------

# From the partition's clock port to its latest sink
lappend out ""
lappend out [format "%-6s %-9s %-11s %7s %11s %9s" Corner Clock Partition Port "Latest sink" Internal]
foreach corner $corners {
  foreach clock $clocks {
    set internals {}
    foreach level [lrange $levels 1 end] {
      if {![info exists late_of($corner,port,$clock,$level)] || ![info exists late_of($corner,sink,$clock,$level)]} {
        lappend misses "$corner $clock: no port or sinks of $level"
        continue
      }
      set port [lindex $late_of($corner,port,$clock,$level) 0]
      set latest [tcl::mathfunc::max {*}$late_of($corner,sink,$clock,$level)]
      set internal [expr {$latest - $port}]
      lappend internals $internal
      lappend out [format "%-6s %-9s %-11s %7.1f %11.1f %9.1f" $corner $clock $level $port $latest $internal]
      check [expr {$internal <= $internal_limit}] [format "%s %s %s internal insertion %.1f over %s" $corner $clock $level $internal $internal_limit]
    }
    if {[llength $internals]} {
      set difference [spread $internals]
      lappend out [format "%-6s %-9s spread between the placements %.1f" $corner $clock $difference]
      check [expr {$difference <= $internal_spread_limit}] [format "%s %s internal insertion spread %.1f over %s" $corner $clock $difference $internal_spread_limit]
    }
  }
}
lappend out "Limits: internal insertion $internal_limit, spread between placements $internal_spread_limit."

# ------------------------------------------------------------------------------
# Regional gates
# ------------------------------------------------------------------------------

lappend out ""
lappend out [format "%-6s %-9s %5s %9s %9s %7s" Corner Clock Gates Earliest Latest Spread]
foreach corner $corners {
  foreach clock $clocks {
    set expected [expr {$clock eq "clk_core" ? 5 : 4}]
    if {![info exists late_of($corner,gate,$clock)] || [llength $late_of($corner,gate,$clock)] != $expected} {
      lappend misses "$corner $clock: not all $expected regional gates read"
      continue
    }
    set values $late_of($corner,gate,$clock)
    set difference [spread $values]
    lappend out [format "%-6s %-9s %5d %9.1f %9.1f %7.1f" $corner $clock [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $difference]
    check [expr {$difference <= $gate_spread_limit}] [format "%s %s regional gates %.1f apart, over %s" $corner $clock $difference $gate_spread_limit]
  }
}
lappend out "Limit: gates of one clock within $gate_spread_limit of one another."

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
