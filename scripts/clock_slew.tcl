# ==============================================================================
# clock_slew.tcl
# Slew at every pin of the clock trees
# ==============================================================================

source flow/settings/platform.tcl
source flow/settings/$::env(STA_LEVEL).tcl

set level  $::env(STA_LEVEL)
set corner $::env(STA_CORNER)
set mode   $::env(STA_MODE)
set out    $::env(STA_OUT)
file mkdir $out
file delete $out/summary.txt $out/pins.tsv

proc stop {text} {
  puts "FAIL  $text"
  exit 1
}

set inputs [list $::env(STA_CHANNEL_NETLIST) $::env(STA_CHANNEL_SPEF)]
if {$level eq "dce_top"} {
  lappend inputs $::env(STA_TOP_NETLIST) $::env(STA_TOP_SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    stop "$file not readable"
  }
}

# ------------------------------------------------------------------------------
# Design of one corner
# ------------------------------------------------------------------------------

foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}

# The partition stands alone on its routed netlist, and at the top the same
# netlist stands in for its view in all four places.
read_verilog $::env(STA_CHANNEL_NETLIST)
if {$level eq "dce_top"} {
  read_verilog $::env(STA_TOP_NETLIST)
  link_design dce_top
  read_spef $::env(STA_TOP_SPEF)
  foreach partition $partition_names {
    read_spef -path $partition $::env(STA_CHANNEL_SPEF)
  }
} else {
  set partition_names {}
  link_design dce_channel
  read_spef $::env(STA_CHANNEL_SPEF)
}

set ::clock_tree_built 1
read_sdc [set level_sdc_$mode]
set_propagated_clock [all_clocks]

# A limit given here replaces the constraints' own, to try the check.
if {[info exists ::env(STA_CLOCK_SLEW_PS)] && $::env(STA_CLOCK_SLEW_PS) ne ""} {
  set_max_transition $::env(STA_CLOCK_SLEW_PS) -clock_path [all_clocks]
  set limit_source "override $::env(STA_CLOCK_SLEW_PS) ps"
} else {
  set limit_source "constraints [set level_sdc_$mode]"
}

# ------------------------------------------------------------------------------
# Clock pins
# ------------------------------------------------------------------------------

# Every leaf pin that carries a clock in this mode: buffers, gates, muxes,
# and the clock pins of flops and macros.
set clock_pins {}
foreach pin [get_pins -hierarchical * -filter "is_hierarchical == 0"] {
  if {[sta::is_clock $pin]} {
    dict set clock_pins [get_full_name $pin] $pin
  }
}

# The timer's own check of each clock net gives the slew and the limit that
# it holds at every pin of the net, the clock ports included. The router's
# timer holds the clock-path limit on a propagated tree, where the open timer
# takes the clock's data-path limit instead, so sign-off's own slew check
# does not see it.
set nets {}
dict for {name pin} $clock_pins {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net]} {
    dict set nets [get_full_name $net] $net
  }
}
set checked {}
dict for {name net} $nets {
  with_output_to_variable text {report_check_types -max_slew -verbose -max_count 100000 -digits 2 -net $net}
  foreach {whole pin limit slew} [regexp -all -inline -line \
      {^Pin (\S+) [\^v]\nmax slew\s+(\S+)\nslew\s+(\S+)} $text] {
    dict set checked $pin [list $slew $limit]
  }
}
foreach clock [all_clocks] {
  foreach source_pin [get_property $clock sources] {
    dict set clock_pins [get_full_name $source_pin] $source_pin
  }
}

proc clock_names {pin} {
  return [join [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]] ,]
}

proc cell_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [get_property [get_property $pin instance] ref_name]
}

set rows {}
set unread {}
dict for {name pin} $clock_pins {
  if {![dict exists $checked $name]} {
    lappend unread $name
    continue
  }
  lassign [dict get $checked $name] slew limit
  lappend rows [list $slew $limit [clock_names $pin] $name [cell_of $pin]]
}

# A partition's clock port at the top is a hierarchical pin, which the timer
# does not check. It takes the slew of the wire on either side, at the pin
# and at the partition's first buffer behind it.
set partition_rows {}
foreach partition $partition_names {
  foreach port {clk_core clk_pcie} {
    set pin [get_pins $partition/$port]
    if {[clock_names $pin] eq ""} {
      continue
    }
    set slews [list [get_property $pin slew_max]]
    set limits {}
    foreach load [get_pins -quiet -of_objects [get_nets $partition/$port]] {
      set name [get_full_name $load]
      if {[dict exists $checked $name]} {
        lassign [dict get $checked $name] slew limit
        lappend slews $slew
        lappend limits $limit
      }
    }
    if {![llength $limits] || ![string is double -strict [lindex $slews 0]]} {
      lappend unread $partition/$port
      continue
    }
    lappend partition_rows [list [tcl::mathfunc::max {*}$slews] [tcl::mathfunc::min {*}$limits] \
      [clock_names $pin] $partition/$port [get_property [get_cells $partition] ref_name]]
  }
}
set partition_rows [lsort -real -decreasing -index 0 $partition_rows]
set rows [lsort -real -decreasing -index 0 [concat $rows $partition_rows]]

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set lines {}
lappend lines "level $level" "mode $mode" "corner $corner" "limit_source $limit_source"

set over {}
set by_clock {}
foreach row $rows {
  lassign $row slew limit clocks
  if {$slew > $limit} {
    lappend over $row
  }
  foreach clock [split $clocks ,] {
    dict lappend by_clock $clock $row
  }
}

set empty {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $by_clock $name]} {
    lappend empty $name
    lappend lines "clock $name pins 0"
    continue
  }
  set own [dict get $by_clock $name]
  set limits [lsort -unique -real [lmap row $own {lindex $row 1}]]
  set count 0
  foreach row $own {
    if {[lindex $row 0] > [lindex $row 1]} {
      incr count
    }
  }
  lassign [lindex $own 0] slew limit clocks pin cell
  lappend lines [format "clock %s pins %d limit %s worst %.1f at %s over %d" \
    $name [llength $own] [join $limits ,] $slew $pin $count]
}

lappend lines [format "pins %d over %d" [llength $rows] [llength $over]]
if {[llength $partition_rows]} {
  lassign [lindex $partition_rows 0] slew limit clocks pin
  lappend lines [format "partition_ports %d worst %.1f at %s" [llength $partition_rows] $slew $pin]
}
lappend lines "unread_clock_pins [llength $unread] [lrange $unread 0 9]"
lappend lines [format "worst %7s %7s  %-8s %-6s %-5s %-24s %s" slew limit clock corner mode cell pin]
foreach row [lrange $rows 0 19] {
  lassign $row slew limit clocks name cell
  lappend lines [format "worst %7.1f %7.1f  %-8s %-6s %-5s %-24s %s" $slew $limit $clocks $corner $mode $cell $name]
}

set faults {}
if {![llength $rows]} {
  lappend faults "no clock pin read"
}
if {[llength $over]} {
  lappend faults "[llength $over] clock pins over the limit"
}
if {[llength $unread]} {
  lappend faults "[llength $unread] clock pins unread"
}
if {[llength $empty]} {
  lappend faults "no pins of [join $empty {, }]"
}

lassign [lindex $rows 0] slew limit clocks pin
set worst [expr {[llength $rows] ? [format "%.1f at %s" $slew $pin] : "none"}]
lappend lines [format "table %-11s %-5s %-6s %7d %5d  %s" $level $mode $corner [llength $rows] [llength $over] $worst]
if {[llength $faults]} {
  lappend lines "FAIL  $level $mode $corner: [join $faults {, }]"
} else {
  lappend lines "PASS  $level $mode $corner"
}

set channel [open $out/summary.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

set channel [open $out/pins.tsv w]
puts $channel [join {slew limit clock pin cell} \t]
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel

if {[llength $faults]} {
  exit 1
}
