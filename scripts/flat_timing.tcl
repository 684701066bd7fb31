# ==============================================================================
# flat_timing.tcl
# Top and partitions timed as one design
# ==============================================================================

source flow/settings/platform.tcl
source flow/settings/dce_top.tcl

set corner $::env(STA_CORNER)
set mode   $::env(STA_MODE)
set out    $::env(STA_OUT)
file mkdir $out
file delete $out/summary.txt $out/clocks.tsv

proc stop {text} {
  puts "FAIL  $text"
  exit 1
}

set top_netlist     $::env(STA_TOP_NETLIST)
set top_spef        $::env(STA_TOP_SPEF)
set channel_netlist $::env(STA_CHANNEL_NETLIST)
set channel_spef    $::env(STA_CHANNEL_SPEF)
foreach file [list $top_netlist $top_spef $channel_netlist $channel_spef] {
  if {![file readable $file]} {
    stop "$file not readable"
  }
}

# ------------------------------------------------------------------------------
# Design of one corner
# ------------------------------------------------------------------------------

# Only this corner's views are loaded, so that no figure mixes two corners.
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}

# The partition's routed netlist stands in for its view in all four places.
read_verilog $channel_netlist
read_verilog $top_netlist
link_design dce_top
foreach partition $partition_names {
  set cell [get_cells -quiet $partition]
  if {![llength $cell] || ![get_property $cell is_hierarchical]} {
    stop "$partition is not the partition's netlist in $top_netlist"
  }
}

read_spef $top_spef
foreach partition $partition_names {
  read_spef -path $partition $channel_spef
}

# Port budgets count from the built trees' mean arrival.
set ::clock_tree_built 1
read_sdc [set level_sdc_$mode]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# A driver without parasitics counts only where its net has loads. Tie cells
# and outputs left open by synthesis have none in the extraction.
proc level_of {name} {
  foreach partition $::partition_names {
    if {[string match $partition/* $name]} {
      return $partition
    }
  }
  return top
}

with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pins [get_ports -quiet $name]
  if {![llength $pins]} {
    set pins [get_pins -quiet $name]
  }
  if {![llength $pins]} {
    continue
  }
  if {[get_property $pins is_port]} {
    set net [get_nets -quiet $name]
  } elseif {[string match TIE* [get_property [get_property $pins instance] ref_name]]} {
    continue
  } else {
    set net [get_nets -quiet -of_objects $pins]
  }
  if {![llength $net]} {
    continue
  }
  set loads 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      incr loads
    }
  }
  if {$loads} {
    lappend unannotated $name
  }
}

# ------------------------------------------------------------------------------
# Slack of the whole design and of each level
# ------------------------------------------------------------------------------

set lines {}
lappend lines "corner $corner" "mode $mode"
lappend lines "top $top_netlist $top_spef" "partition $channel_netlist $channel_spef"
lappend lines [format "setup_wns %.2f" [worst_slack -max]]
lappend lines [format "setup_tns %.2f" [total_negative_slack -max]]
lappend lines [format "hold_wns %.2f" [worst_slack -min]]
lappend lines [format "hold_tns %.2f" [total_negative_slack -min]]

# Endpoints by the level that holds them, ports of the top included
set levels [concat top $partition_names]
foreach level $levels {
  foreach key {setup_wns setup_tns hold_wns hold_tns} {
    set figure($level,$key) 0.0
  }
  set figure($level,setup_wns) ""
  set figure($level,hold_wns) ""
}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set level [level_of [get_full_name $pin]]
  foreach check {setup hold} property {slack_max slack_min} {
    set slack [get_property $pin $property]
    if {$slack eq "" || abs($slack) > 1e20} {
      continue
    }
    if {$figure($level,${check}_wns) eq "" || $slack < $figure($level,${check}_wns)} {
      set figure($level,${check}_wns) $slack
    }
    if {$slack < 0} {
      set figure($level,${check}_tns) [expr {$figure($level,${check}_tns) + $slack}]
    }
  }
}
foreach level $levels {
  set values {}
  foreach key {setup_wns setup_tns hold_wns hold_tns} {
    set value $figure($level,$key)
    lappend values $key [expr {$value eq "" ? "none" : [format %.2f $value]}]
  }
  lappend lines "level $level $values"
}

# ------------------------------------------------------------------------------
# Paths across the partition boundary
# ------------------------------------------------------------------------------

set boundary [get_pins [lmap partition $partition_names {string cat $partition /*}]]
foreach check {setup hold} delay {max min} {
  set paths [find_timing_paths -through $boundary -path_delay $delay -group_path_count 20 -endpoint_path_count 1]
  set ranked [lsort -real -index 0 [lmap path $paths {
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]
  }]]
  set listed {}
  foreach item $ranked {
    lassign $item slack start end
    if {[list $start $end] in $listed || [llength $listed] == 5} {
      continue
    }
    lappend listed [list $start $end]
    lappend lines [format "boundary %s %.2f %s %s" $check $slack $start $end]
  }
}

# The worst path of each group, across the boundary and anywhere
foreach {file through} [list boundary.rpt [list -through $boundary] paths.rpt {}] {
  report_checks {*}$through -path_delay max -group_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/$file
  report_checks {*}$through -path_delay min -group_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $out/$file
}

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# Early and late arrival of the rising clock edge, derates included. An
# inverted clock gives its rising pin edge on the clock's falling edge.
proc rise_arrival {clock pin} {
  with_output_to_variable text {report_arrival -digits 2 $pin}
  foreach head [list "($clock ^) r " "($clock v) r "] {
    set at [string first $head $text]
    if {$at < 0} {
      continue
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      return [list $early $late]
    }
  }
  return {}
}

# Registers and macros are the sinks. Clock gates pass the clock on and are
# reported as gates.
set clock_lines {}
set unread {}
if {$mode eq "func"} {
  foreach clock {clk_core clk_pcie clk_fab} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [get_property $pin instance]
      if {[get_property $cell is_clock_gate]} {
        continue
      }
      set name [get_full_name $pin]
      set times [rise_arrival $clock $pin]
      if {![llength $times]} {
        lappend unread $name
        continue
      }
      lappend clock_lines [list sink $clock [level_of $name] $name {*}$times]
    }
  }

  # The regional gates of the clock control unit
  set gates {}
  foreach partition $partition_names {
    set index [string range $partition end end]
    lappend gates clk_core "u_clock_ctrl.g_gate\[$index\].u_core_gate.u_gate/CLK"
    lappend gates clk_pcie "u_clock_ctrl.g_gate\[$index\].u_pcie_gate.u_gate/CLK"
  }
  lappend gates clk_core "u_clock_ctrl.u_rob_gate.u_gate/CLK"
  foreach {clock name} $gates {
    set pin [get_pins -quiet $name]
    set times [expr {[llength $pin] ? [rise_arrival $clock $pin] : {}}]
    if {![llength $times]} {
      lappend unread $name
      continue
    }
    lappend clock_lines [list gate $clock top $name {*}$times]
  }

  # The partitions' clock ports
  foreach partition $partition_names {
    foreach clock {clk_core clk_pcie} {
      set name $partition/$clock
      set times [rise_arrival $clock [get_pins $name]]
      if {![llength $times]} {
        lappend unread $name
        continue
      }
      lappend clock_lines [list port $clock $partition $name {*}$times]
    }
  }

  set channel [open $out/clocks.tsv w]
  foreach item $clock_lines {
    puts $channel [join $item \t]
  }
  close $channel
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

lappend lines "unannotated [llength $unannotated] [lrange $unannotated 0 9]"
lappend lines "unread_clock_pins [llength $unread] [lrange $unread 0 9]"

set channel [open $out/summary.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {[llength $unannotated] || [llength $unread]} {
  stop "$mode $corner: [llength $unannotated] loaded nets without parasitics, [llength $unread] clock pins without arrival"
}
