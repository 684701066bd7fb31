# ==============================================================================
# readback_flat.tcl
# Handed-off netlists and SPEF timed flat against the views
# ==============================================================================

source flow/settings/platform.tcl
source flow/settings/dce_top.tcl

set views  $::env(HANDOFF_DIR)
set corner $::env(READBACK_CORNER)
set mode   $::env(READBACK_MODE)
set out    $::env(READBACK_OUT)
file mkdir $out
file delete $out/summary.txt $out/compare.tsv

proc stop {text} {
  puts "FAIL  $text"
  exit 1
}

# ------------------------------------------------------------------------------
# Design of one corner
# ------------------------------------------------------------------------------

foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_verilog $views/$partition_master/$partition_master.v
read_verilog $views/$design_top/$design_top.v
link_design $design_top
foreach partition $partition_names {
  set cell [get_cells -quiet $partition]
  if {![llength $cell] || ![get_property $cell is_hierarchical]} {
    stop "$partition is not the partition's netlist"
  }
}

read_spef $views/$design_top/${design_top}_$corner.spef
foreach partition $partition_names {
  read_spef -path $partition $views/$partition_master/${partition_master}_$corner.spef
}

set ::clock_tree_built 1
read_sdc $views/$design_top/${design_top}_$mode.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Scan in the netlists
# ------------------------------------------------------------------------------

proc level_of {name} {
  foreach partition $::partition_names {
    if {[string match $partition/* $name]} {
      return $partition
    }
  }
  return top
}

foreach level [concat top $partition_names] {
  set scan_flops($level) 0
  set lockup_latches($level) 0
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ SDFH*"] {
  incr scan_flops([level_of [get_full_name $cell]])
}
# Repair may upsize a lockup latch, so the latches are found by name.
foreach cell [get_cells -hierarchical scan_lockup_*] {
  incr lockup_latches([level_of [get_full_name $cell]])
}

# ------------------------------------------------------------------------------
# Paths of the view session, timed flat
# ------------------------------------------------------------------------------

# A path that ends at a partition input continues to the register behind it,
# and one that starts at a partition output starts at the register ahead of
# it, so the flat path is found by its pins at the boundary and its end at
# the top.
proc exact {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

proc pin_or_port {name} {
  set found [get_pins -quiet [exact $name]]
  return [expr {[llength $found] ? $found : [get_ports [exact $name]]}]
}

# A path of the view session can be missing flat: a port bit that nothing
# reads inside the partition ends paths only at the view's pin, and a scan
# output held low by scan_en has no path in functional mode.
set rows {}
set unmatched {}
set channel [open $::env(READBACK_PATHS)]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] check partition bus kind slack start end through
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set options {}
  if {$start ni $through} {
    lappend options -from [pin_or_port $start]
  }
  foreach pin $through {
    lappend options -through [get_pins [exact $pin]]
  }
  if {$end ni $through} {
    lappend options -to [pin_or_port $end]
  }
  set paths [find_timing_paths {*}$options -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    lappend unmatched "$check $partition/$bus"
    lappend rows [join [list $check $partition $bus $kind $slack - - $start $end] \t]
    continue
  }
  set path [lindex $paths 0]
  set flat [get_property $path slack]
  set difference [expr {$slack - $flat}]
  lappend differences($kind) $difference
  lappend rows [join [list $check $partition $bus $kind $slack [format %.2f $flat] [format %.2f $difference] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
}
close $channel

set channel [open $out/compare.tsv w]
puts $channel [join $rows \n]
close $channel

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set lines {}
lappend lines "corner $corner" "mode $mode"
lappend lines "netlists $views/$design_top/$design_top.v $views/$partition_master/$partition_master.v"
foreach level [concat top $partition_names] {
  lappend lines "scan $level flops $scan_flops($level) lockup_latches $lockup_latches($level)"
}
lappend lines "scan ports in [llength [get_ports scan_in*]] out [llength [get_ports scan_out*]]"
lappend lines [format "setup_wns %.2f" [worst_slack -max]]
lappend lines [format "hold_wns %.2f" [worst_slack -min]]
# Paths timed against a clock edge and those under a delay bound apart
foreach kind {clock bound} {
  if {![info exists differences($kind)]} {
    lappend lines "compared $kind 0"
    continue
  }
  set values $differences($kind)
  set sorted [lsort -real $values]
  lappend lines [format "compared %s %d view_minus_flat min %.2f mean %.2f max %.2f" $kind [llength $values] \
    [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]]
}
lappend lines "unmatched [llength $unmatched] $unmatched"

set channel [open $out/summary.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

