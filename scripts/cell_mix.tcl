# ==============================================================================
# cell_mix.tcl
# Threshold flavours and cell classes of the final netlists
# ==============================================================================

source flow/settings/platform.tcl
source flow/settings/dce_channel.tcl
set channel_sdc $level_sdc_func
source flow/settings/dce_top.tcl
set top_sdc $level_sdc_func

set top_netlist     $::env(STA_TOP_NETLIST)
set channel_netlist $::env(STA_CHANNEL_NETLIST)
set slvt_limit      $::env(STA_SLVT_PERCENT)
set report          $::env(STA_REPORT)
file delete $report

foreach file [list $top_netlist $channel_netlist] {
  if {![file readable $file]} {
    puts "FAIL  $file not readable"
    exit 1
  }
}

foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty $lib
}
read_verilog $channel_netlist
read_verilog $top_netlist

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

# Cells on the clock network are known from the functional constraints, so
# gates and muxes count with the tree's buffers. The other buffers are told
# apart by the names that the router's repairs give them. Synthesis names its
# cells _N_ and keeps the register names.
set classes {logic repair port hold clock tap fill macro}
set class_names {
  logic  "logic"
  repair "timing-repair buffers"
  port   "port buffers"
  hold   "hold buffers"
  clock  "clock buffers and gates"
  tap    "taps"
  fill   "fill and decap"
  macro  "macros"
}

proc class_of {cell master} {
  if {[string match TAPCELL* $master]} {
    return tap
  }
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    return fill
  }
  if {[string match fake* $master]} {
    return macro
  }
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return clock
    }
  }
  if {![regexp {^(BUF|INV|HB)} $master]} {
    return logic
  }
  set name [get_name $cell]
  if {[regexp {^hold[0-9]+$} $name]} {
    return hold
  }
  if {[regexp {^(input|output)[0-9]+$} $name]} {
    return port
  }
  if {[regexp {^_[0-9]+_$} $name]} {
    return logic
  }
  return repair
}

# Counts of one level by class and flavour
proc count_level {cells} {
  set counts [dict create]
  foreach cell $cells {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    set master [get_property $cell ref_name]
    set class [class_of $cell $master]
    set flavour [expr {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] ? $vt : "other"}]
    dict incr counts $class,$flavour
    dict incr counts $class,all
  }
  return $counts
}

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

# The clock network is known once the timing is brought up to date.
link_design dce_channel
read_sdc $channel_sdc
worst_slack -max
set channel_counts [count_level [get_cells *]]

link_design dce_top
read_sdc $top_sdc
worst_slack -max
set top_counts [count_level [get_cells *]]
set partitions [llength [get_cells -quiet $partition_names]]
if {$partitions != 4} {
  puts "FAIL  $partitions partition instances in $top_netlist"
  exit 1
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc get {counts key} {
  expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}

# The share counts every standard cell that switches or buffers: taps, fill
# and macros are left out.
proc share {counts {times 1} {other {}} {other_times 0}} {
  set slvt 0
  set total 0
  foreach class {logic repair port hold clock} {
    foreach flavour {R L SL other} {
      set number [expr {$times * [get $counts $class,$flavour]}]
      if {[llength $other]} {
        incr number [expr {$other_times * [get $other $class,$flavour]}]
      }
      incr total $number
      if {$flavour eq "SL"} {
        incr slvt $number
      }
    }
  }
  return [list $slvt $total [expr {$total ? 100.0 * $slvt / $total : 0.0}]]
}

set out {}
set misses {}
lappend out "Cell mix of the final netlists"
lappend out ""
lappend out "Partition: $channel_netlist"
lappend out "Top:       $top_netlist"
lappend out ""
lappend out "SLVT share of the standard cells, buffers included, without taps, fill and macros."
lappend out ""
lappend out [format "%-26s %9s %9s %7s" Level SLVT Cells Share]
foreach level {partition top engine} {
  switch $level {
    partition { set figures [share $channel_counts] }
    top       { set figures [share $top_counts] }
    engine    { set figures [share $top_counts 1 $channel_counts 4] }
  }
  lassign $figures slvt total percent
  set label [dict get {partition "partition (each of four)" top "top's own cells" engine "engine, all levels"} $level]
  lappend out [format "%-26s %9d %9d %6.1f%%" $label $slvt $total $percent]
  if {$total == 0} {
    lappend misses "$level: no cells counted"
  } elseif {$percent > $slvt_limit} {
    lappend misses [format "%s SLVT share %.1f%% over %s%%" $level $percent $slvt_limit]
  }
}
lappend out "Limit: $slvt_limit% at each level."

foreach level {top partition} counts [list $top_counts $channel_counts] {
  lappend out ""
  lappend out "Cells of the [expr {$level eq "top" ? "top" : "partition"}] by class and flavour"
  lappend out [format "%-24s %8s %8s %8s %8s %8s" Class RVT LVT SLVT Other All]
  foreach class $classes {
    lappend out [format "%-24s %8d %8d %8d %8d %8d" [dict get $class_names $class] \
      [get $counts $class,R] [get $counts $class,L] [get $counts $class,SL] [get $counts $class,other] [get $counts $class,all]]
  }
  if {$level eq "top"} {
    lappend out [format "%-24s %44d" "partition instances" $partitions]
  }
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
