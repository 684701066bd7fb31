# ==============================================================================
# power_ratio.tcl
# Idle to full-load power ratio against its limit
# ==============================================================================

set options [dict create]
foreach {name value} $argv {
  dict set options $name $value
}

proc stop {message} {
  puts "POWER FAIL: $message"
  exit 1
}

# -levels holds a name, a placement count and a result folder for each level.
foreach name {-levels -limit -annotated -report} {
  if {![dict exists $options $name]} {
    stop "option $name is missing"
  }
}
set levels [dict get $options -levels]
set limit  [dict get $options -limit]
set least  [dict get $options -annotated]
# A level's own share is reported without a limit, since the target is the
# engine's.
if {($limit ne "none" && ![string is double -strict $limit]) || ![string is double -strict $least]} {
  stop "the limit $limit must be a number or none, and the annotated share $least a number"
}
if {![llength $levels] || [llength $levels] % 3} {
  stop "-levels must hold a name, a count and a folder for each level"
}

# ------------------------------------------------------------------------------
# Results of both runs
# ------------------------------------------------------------------------------

set keys {run verdict start_ns length_ns annotated unannotated
          cells_internal cells_switching cells_leakage cells_total
          macro_internal macro_switching macro_leakage macro_total}

foreach {level count folder} $levels {
  if {![string is integer -strict $count] || $count < 1} {
    stop "$level is placed $count times"
  }
  foreach run {workload idle} {
    set path [file join $folder $run.power]
    if {![file readable $path]} {
      stop "$path cannot be read"
    }
    set channel [open $path]
    set result [dict create]
    foreach line [split [read $channel] "\n"] {
      if {[string trim $line] eq ""} {
        continue
      }
      if {[llength $line] != 2} {
        close $channel
        stop "$path: line '$line' is not a name and a value"
      }
      dict set result {*}$line
    }
    close $channel
    foreach key $keys {
      if {![dict exists $result $key]} {
        stop "$path has no $key"
      }
    }
    if {$run eq "workload" && ![dict exists $result throughput]} {
      stop "$path has no throughput"
    }
    if {[dict get $result run] ne $run} {
      stop "$path holds the [dict get $result run] run, not the $run run"
    }
    dict set results $level $run $result
  }
}

proc value {level run key} {
  return [dict get $::results $level $run $key]
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set failures {}
set full 0.0
set idle 0.0
foreach {level count folder} $levels {
  foreach run {workload idle} {
    if {[value $level $run verdict] ne "PASS"} {
      lappend failures "the $run run of $level ends with BENCH [value $level $run verdict]"
    }

    # A dump of the wrong design under the right scope name annotates few pins.
    set pins [expr {[value $level $run annotated] + [value $level $run unannotated]}]
    if {$pins == 0 || [value $level $run annotated] < $least * $pins} {
      lappend failures "the $run dump of $level gives [value $level $run annotated] of $pins pins their activity"
    }
  }
  if {[value $level workload length_ns] != [value $level idle length_ns]} {
    lappend failures "the windows of $level differ"
  }
  set full [expr {$full + $count * [value $level workload cells_total]}]
  set idle [expr {$idle + $count * [value $level idle cells_total]}]
}

if {$full <= 0.0} {
  set ratio inf
  lappend failures "the full-load power is $full W"
} else {
  set ratio [expr {$idle / $full}]
  if {$limit ne "none" && $ratio > $limit} {
    lappend failures [format "idle power is %.4f of full load, over the limit of %s" $ratio $limit]
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set channel [open [dict get $options -report] w]
puts $channel "Standard-cell power at the typical corner, macros excluded, of one placement of each level"
puts $channel ""
puts $channel [format "%-12s %-6s %-10s %10s %12s %12s %12s %12s %12s %8s" \
  level places run window_ns internal_W switching_W leakage_W total_W macros_W pins]
foreach {level count folder} $levels {
  foreach run {workload idle} {
    puts $channel [format "%-12s %-6d %-10s %10.1f %12.4e %12.4e %12.4e %12.4e %12.4e %8d" \
      $level $count $run [value $level $run length_ns] [value $level $run cells_internal] \
      [value $level $run cells_switching] [value $level $run cells_leakage] \
      [value $level $run cells_total] [value $level $run macro_total] [value $level $run annotated]]
  }
}
puts $channel ""
foreach {level count folder} $levels {
  puts $channel [format "%-12s workload %s, idle %s, throughput %s bytes per core cycle" $level \
    [value $level workload verdict] [value $level idle verdict] \
    [dict get $results $level workload throughput]]
}
puts $channel ""
puts $channel [format "full load of all placements   %.4e W" $full]
puts $channel [format "idle of all placements        %.4e W" $idle]
if {$limit eq "none"} {
  puts $channel [format "ratio                         %.4f (not judged, the target is the engine's)" $ratio]
} else {
  puts $channel [format "ratio                         %.4f (limit %s)" $ratio $limit]
}

# A release target is reported beside the ratio, met or not, and fails
# nothing: a miss is listed where the release states its figures.
if {[dict exists $options -target]} {
  set target [dict get $options -target]
  if {![string is double -strict $target]} {
    stop "the target $target is not a number"
  }
  puts $channel [format "target                        %s, %s" $target \
    [expr {$ratio <= $target ? "met" : "not met"}]]
}
puts $channel ""
foreach failure $failures {
  puts $channel "POWER FAIL: $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts $channel "POWER $verdict"
close $channel

set channel [open [dict get $options -report]]
puts -nonewline [read $channel]
close $channel
exit [expr {$verdict eq "PASS" ? 0 : 1}]
