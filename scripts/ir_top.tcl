# ==============================================================================
# ir_top.tcl
# Static drop of the top's supplies at full load
# ==============================================================================

proc stop {message} {
  puts "IR FAIL: $message"
  exit 1
}

foreach name {IR_DEF IR_SPEF IR_VCD IR_SCOPE IR_BEGIN_NS IR_END_NS IR_SOURCES IR_LIMIT_PCT IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach name {IR_DEF IR_SPEF IR_VCD IR_SOURCES} {
  if {![file readable $::env($name)]} {
    stop "$::env($name) cannot be read"
  }
}

# ------------------------------------------------------------------------------
# Layout and activity at the typical corner
# ------------------------------------------------------------------------------

set ::env(FLOW_CORNER) TT
source flow/load_views.tcl
read_def $::env(IR_DEF)
read_spef $::env(IR_SPEF)
if {[catch {read_vcd -scope $::env(IR_SCOPE) -begin_time [expr {round($::env(IR_BEGIN_NS) * 1000)}] \
              -end_time [expr {round($::env(IR_END_NS) * 1000)}] -nets $::env(IR_VCD)} message]} {
  stop "$::env(IR_VCD) cannot be read: $message"
}

# The platform gives M8 and M9 no resistance; the extraction rules' values
# stand in.
source $rc_file
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# ------------------------------------------------------------------------------
# Feed points and drop
# ------------------------------------------------------------------------------

# The configuration's bump points, one file a rail
proc sources {net volts path} {
  set channel [open $::env(IR_SOURCES)]
  set text [read $channel]
  close $channel
  set start [string first "sources.$net =" $text]
  if {$start < 0} {
    stop "$::env(IR_SOURCES) has no sources of $net"
  }
  set end [string first "\n\]" $text $start]
  set body [string range $text $start $end]
  set points [regexp -all -inline {\["M9",\s*([0-9.]+),\s*([0-9.]+)\]} $body]
  set keep [expr {[info exists ::env(IR_KEEP_SOURCES)] ? $::env(IR_KEEP_SOURCES) : 0}]
  set lines {}
  foreach {match x y} $points {
    lappend lines "$x,$y,2.0,$volts"
    if {$keep && [llength $lines] >= $keep} {
      break
    }
  }
  if {![llength $lines]} {
    stop "no feed point of $net"
  }
  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
  return [llength $lines]
}

file mkdir $::env(IR_OUT)
set failures {}
set report {}
foreach net {VDD VSS} volts {0.7 0.0} {
  set path $::env(IR_OUT)/$net.vsrc
  set count [sources $net $volts $path]
  set_pdnsim_net_voltage -net $net -voltage $volts
  with_output_to_variable text {analyze_power_grid -net $net -vsrc $path}
  puts $text
  if {![regexp {Percentage drop\s*:\s*([0-9.]+)\s*%} $text -> drop]} {
    stop "no drop was reported for $net"
  }
  lappend report [format "%-4s %4d feed points  drop %.2f%% (at most %s%%)" $net $count $drop $::env(IR_LIMIT_PCT)]
  if {$drop > $::env(IR_LIMIT_PCT)} {
    lappend failures "$net drops $drop%"
  }
}

set channel [open $::env(IR_OUT)/ir.txt w]
puts $channel [join $report \n]
puts $channel [expr {[llength $failures] ? "IR FAIL: [join $failures {, }]" : "IR PASS"}]
close $channel
puts [join $report \n]
if {[llength $failures]} {
  stop [join $failures {, }]
}
puts "IR PASS"
