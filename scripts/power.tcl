# ==============================================================================
# power.tcl
# Standard-cell power of one run's activity
# ==============================================================================

proc stop {message} {
  puts "POWER FAIL: $message"
  exit 1
}

foreach name {POWER_RUN POWER_DEF POWER_SPEF POWER_SCOPE POWER_VCD POWER_WORKLOAD_LOG
              POWER_IDLE_LOG POWER_MIN_WINDOW_NS POWER_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach name {POWER_DEF POWER_SPEF POWER_VCD POWER_WORKLOAD_LOG POWER_IDLE_LOG} {
  if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
    stop "$::env($name) is missing or empty"
  }
}
if {[info exists ::env(FLOW_BLOCK_VIEWS)]} {
  foreach path $::env(FLOW_BLOCK_VIEWS) {
    if {![file readable $path]} {
      stop "$path is missing"
    }
  }
}
set run $::env(POWER_RUN)
if {$run ni {workload idle}} {
  stop "POWER_RUN is $run, not workload or idle"
}
if {![string is double -strict $::env(POWER_MIN_WINDOW_NS)]} {
  stop "POWER_MIN_WINDOW_NS is not a number"
}

# ------------------------------------------------------------------------------
# Window
# ------------------------------------------------------------------------------

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# One value from a line of a run's log; a missing line stops the check.
proc log_value {text pattern path} {
  if {![regexp -line -- $pattern $text -> value]} {
    stop "$path has no line matching '$pattern'"
  }
  return $value
}

# Each run's window lies between the testbench's figures and within its dump,
# which opens as the window does. The window is taken 1 ns inside both ends,
# because the figures are printed to the nearest nanosecond.
set edges [dict create workload {steady_start_ns steady_end_ns} idle {idle_start_ns idle_end_ns}]
dict for {name figures} $edges {
  set path $::env(POWER_[string toupper $name]_LOG)
  set text [read_text $path]
  lassign $figures first last
  set figure_start [log_value $text "^FIGURE $first (\[0-9.\]+)\$" $path]
  set figure_end   [log_value $text "^FIGURE $last (\[0-9.\]+)\$" $path]
  set dump_start   [log_value $text {^POWER DUMP from ([0-9.]+) ns$} $path]
  set start        [expr {max($figure_start, $dump_start) + 1.0}]
  dict set window $name start  $start
  dict set window $name length [expr {$figure_end - 1.0 - $start}]
  if {$name eq $run} {
    set verdict [log_value $text {^BENCH (PASS|FAIL)$} $path]
    if {$run eq "workload"} {
      set throughput [log_value $text {^FIGURE out_bytes_per_core_cycle ([0-9.]+)$} $path]
    }
  }
}

# Both runs are averaged over the same length of time.
set length [expr {min([dict get $window workload length], [dict get $window idle length])}]
if {$length < $::env(POWER_MIN_WINDOW_NS)} {
  stop [format "the window is %.1f ns long, under the %s ns needed" $length $::env(POWER_MIN_WINDOW_NS)]
}
set start [dict get $window $run start]

# The dump counts time in its own unit.
set channel [open $::env(POWER_VCD)]
set header ""
while {[gets $channel line] >= 0 && ![string match {*$enddefinitions*} $line]} {
  append header "$line "
}
close $channel
if {![regexp {\$timescale\s+([0-9]+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> count unit]} {
  stop "$::env(POWER_VCD) has no timescale"
}
set unit_ns [expr {$count * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
set begin   [expr {round($start / $unit_ns)}]
set end     [expr {round(($start + $length) / $unit_ns)}]

# ------------------------------------------------------------------------------
# Layout at the typical corner
# ------------------------------------------------------------------------------

set ::env(FLOW_CORNER) TT
source flow/load_views.tcl

# No constraints are read. With clocks defined, the router takes the clock
# network's activity from the clock's period rather than from the dump, so
# a partition behind a closed regional gate would be counted as clocked.
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

# Every net of the scope is dumped, and each gives its activity to the pins on
# it. A dump of another scope stops the read.
if {[catch {read_vcd -scope $::env(POWER_SCOPE) -begin_time $begin -end_time $end -nets $::env(POWER_VCD)} message]} {
  stop "$::env(POWER_VCD) cannot be read for scope $::env(POWER_SCOPE): $message"
}

set annotation_file [file rootname $::env(POWER_RESULT)].annotation
report_activity_annotation > $annotation_file
set annotation [read_text $annotation_file]
if {![regexp -line {^vcd\s+([0-9]+)$} $annotation -> annotated]} {
  stop "$::env(POWER_VCD) gives no pin its activity"
}
if {![regexp -line {^unannotated\s+([0-9]+)$} $annotation -> unannotated]} {
  set unannotated 0
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

set power_file [file rootname $::env(POWER_RESULT)].rpt
report_power -digits 4 > $power_file
puts [read_text $power_file]
set kinds {internal switching leakage total}
set groups [dict create]
foreach line [split [read_text $power_file] "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group {*}$kinds]} {
    foreach kind $kinds {
      if {![string is double -strict [set $kind]]} {
        stop "$power_file: $group $kind is [set $kind]"
      }
      dict set groups $group $kind [set $kind]
    }
  }
}
foreach group {Sequential Combinational Clock Macro Pad} {
  if {![dict exists $groups $group]} {
    stop "$power_file has no line of the $group group"
  }
}

# Standard cells are every group but the macros. The partition's timing model
# carries no power, so at the top it adds nothing to any group.
set cells [dict create]
foreach kind $kinds {
  set sum 0.0
  foreach group {Sequential Combinational Clock Pad} {
    set sum [expr {$sum + [dict get $groups $group $kind]}]
  }
  dict set cells $kind $sum
}

set channel [open $::env(POWER_RESULT) w]
puts $channel "run              $run"
puts $channel "verdict          $verdict"
if {$run eq "workload"} {
  puts $channel "throughput       $throughput"
}
puts $channel [format "start_ns         %.1f" $start]
puts $channel [format "length_ns        %.1f" $length]
puts $channel "annotated        $annotated"
puts $channel "unannotated      $unannotated"
foreach kind $kinds {
  puts $channel [format "%-16s %.4e" cells_$kind [dict get $cells $kind]]
}
foreach kind $kinds {
  puts $channel [format "%-16s %.4e" macro_$kind [dict get $groups Macro $kind]]
}
close $channel
puts "POWER $run [format %.4e [dict get $cells total]] W over [format %.1f $length] ns"
