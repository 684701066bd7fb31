# ==============================================================================
# readback_top.tcl
# Top's timing view read alone in a wrapper
# ==============================================================================

source flow/settings/platform.tcl

set views  $::env(HANDOFF_DIR)
set corner $::env(READBACK_CORNER)
set mode   $::env(READBACK_MODE)
set out    $::env(READBACK_OUT)
file mkdir $out
file delete $out/summary.txt

proc stop {text} {
  puts "FAIL  $text"
  exit 1
}

# ------------------------------------------------------------------------------
# View and wrapper
# ------------------------------------------------------------------------------

# The kit's cells of the corner serve the constraints' driving cell.
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
set role [dict get {SS slow TT typical FF fast} $corner]
set view [expr {$mode eq "func" ? "dce_top_$role" : "dce_top_${mode}_$role"}]
read_liberty $views/dce_top/$view.lib

# The wrapper takes its ports from the handed-off netlist's header and holds
# only the view's cell, so that every path runs through the view's arcs.
set channel [open $views/dce_top/dce_top.v]
set declarations {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend declarations [list $direction [string trim $range] $name]
  } elseif {[llength $declarations] && ![regexp {^\s*$} $line]} {
    break
  }
}
close $channel
if {![llength $declarations]} {
  stop "no port declarations in $views/dce_top/dce_top.v"
}

set names [lmap item $declarations {lindex $item 2}]
set lines [list "module dce_top_readback ([join $names {, }]);"]
foreach item $declarations {
  lassign $item direction range name
  lappend lines "  $direction [expr {$range eq {} ? {} : "$range "}]$name;"
}
lappend lines "  dce_top u_engine ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
lappend lines "endmodule"
set channel [open $out/dce_top_readback.v w]
puts $channel [join $lines \n]
close $channel

# The outline joins the view, as in the chip's own session.
read_lef $tech_lef
read_lef $views/dce_top/dce_top.lef
read_verilog $out/dce_top_readback.v
link_design dce_top_readback

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Every signal pin of the outline has a port in the view.
set master [[ord::get_db] findMaster dce_top]
if {$master eq "NULL" || ![$master isBlock]} {
  stop "dce_top is no block in $views/dce_top/dce_top.lef"
}
set outline_pins 0
set missing {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  incr outline_pins
  if {![llength [get_lib_pins -quiet $view/dce_top/[string map {[ \\[ ] \\]} [$term getName]]]]} {
    lappend missing [$term getName]
  }
}

# The reserved tracks that the outline states must be clear of its M7
# obstruction, with the layer's spacing on either side.
set channel [open $views/dce_top/dce_top.lef]
set text [read $channel]
close $channel
if {![regexp {# x = ([0-9.]+) \+ k \* ([0-9.]+) um for k = 0 to ([0-9]+),} $text -> first period last]} {
  stop "no reserved tracks stated in $views/dce_top/dce_top.lef"
}
set layer [[ord::get_db_tech] findLayer M7]
set unit  [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set boxes {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq $layer} {
    lappend boxes [list [$box xMin] [$box xMax]]
  }
}
set boxes [lsort -integer -index 0 $boxes]
set blocked 0
set index 0
for {set k 0} {$k <= $last} {incr k} {
  set x [expr {round(($first + $k * $period) * $unit)}]
  while {$index < [llength $boxes] && [lindex $boxes $index 1] <= $x - $reach} {
    incr index
  }
  if {$index < [llength $boxes] && [lindex $boxes $index 0] < $x + $reach} {
    incr blocked
  }
}

# ------------------------------------------------------------------------------
# Constraints as handed off
# ------------------------------------------------------------------------------

# The top's own constraints are read unchanged. The one line that names the
# partitions' handshake pins finds nothing here and is dropped with a warning.
# Budgets count from the clock at the wrapper's pins, since the view holds no
# register for the mean arrival.
set ::clock_tree_built 1
read_sdc $views/dce_top/dce_top_$mode.sdc
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 1 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $out/checks.rpt
report_checks -path_delay min -group_path_count 1 -sort_by_slack -format full_clock_expanded \
  -digits 1 >> $out/checks.rpt

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set cell [get_cells u_engine]
set lines {}
lappend lines "view $views/dce_top/$view.lib"
lappend lines "pins outline $outline_pins view [llength [get_lib_pins $view/dce_top/*]] without_port [llength $missing] [lrange $missing 0 9]"
lappend lines "reserved_m7 [expr {$last + 1}] tracks at $first + k * $period um, [llength $boxes] obstructions, $blocked tracks blocked"
lappend lines "cell [get_property $cell ref_name] pins [llength [get_pins u_engine/*]] ports [llength [all_inputs]] in [llength [all_outputs]] out"
lappend lines "clocks [lmap clock [all_clocks] {get_name $clock}]"

# The view's arcs count from its clock pins with the insertion inside, while
# the wrapper clocks the outside at the pins. A chip that clocks its side at
# the mean arrival stated beside the view, as the top's budgets assume, adds
# that arrival to an input's arrival and to an output's required time. Paths
# under a delay bound ignore clock latency and are taken as they stand.
set mean {}
set channel [open $views/dce_top/${view}_clocks.txt]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 2 && ![string match #* $line]} {
    dict set mean {*}$line
  }
}
close $channel

proc bounded {path delay} {
  set from [get_property $path startpoint]
  set to   [get_property $path endpoint]
  with_output_to_variable text {report_checks -from $from -to $to -path_delay $delay}
  return [regexp {\s(max|min)_delay\s} $text]
}

set model_inputs  [get_pins u_engine/* -filter "direction == input"]
set model_outputs [get_pins u_engine/* -filter "direction == output"]
set rows {}
foreach side {in out} {
  set options [expr {$side eq "in" ? [list -from [all_inputs] -to $model_inputs] \
                                   : [list -through $model_outputs -to [all_outputs]]}]
  foreach check {setup hold} delay {max min} {
    foreach path [find_timing_paths {*}$options -path_delay $delay -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      set clock [get_property $path endpoint_clock]
      set name  [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
      if {[bounded $path $delay] || ![dict exists $mean $name]} {
        set balanced $slack
        set kind bound
      } else {
        set shift [dict get $mean $name]
        set sign [expr {($side eq "in") == ($check eq "setup") ? -1 : 1}]
        set balanced [expr {$slack + $sign * $shift}]
        set kind clock
      }
      lappend rows [format "%-5s %-4s %-9s %-6s %9.1f %9.1f  %s -> %s" $check $side $name $kind $slack $balanced \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
lappend lines "mean_arrival $mean"
lappend lines [format "%-5s %-4s %-9s %-6s %9s %9s  %s" check side clock kind "at pins" balanced path]
lappend lines {*}$rows

set channel [open $out/summary.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {[llength $missing] || $blocked} {
  stop "[llength $missing] outline pins without a port, $blocked reserved tracks blocked"
}
