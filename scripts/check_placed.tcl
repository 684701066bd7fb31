# ==============================================================================
# check_placed.tcl
# Placed design held to its constraints, macros and supplies
# ==============================================================================

source flow/load_views.tcl

read_db $results/placed.odb

set block    [ord::get_db_block]
set dbu      [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc check {ok text} {
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# One session judges one mode. A query that matches nothing stops the read.
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set sdc  [expr {$mode eq "shift" ? $level_sdc_shift : $level_sdc_func}]
set read_failed [catch {read_constraints $sdc} message]
check [expr {!$read_failed}] "$sdc read[expr {$read_failed ? ": $message" : ""}]"

if {!$read_failed} {
  source $rc_file
  estimate_parasitics -placement

  set report $results/check_setup_$mode.rpt
  check_setup -verbose > $report
  set channel [open $report]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set warnings [lsearch -all -inline -glob $lines Warning:*]
  check [expr {![llength $warnings]}] "check_setup in $mode: [llength $warnings] warnings"
  foreach line [lrange $warnings 0 9] {
    puts "      $line"
  }

  set unconstrained 0
  foreach line $warnings {
    regexp {There (?:is|are) (\d+) unconstrained endpoint} $line -> unconstrained
  }
  check [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints in $mode"
}

# ------------------------------------------------------------------------------
# Placement and macros
# ------------------------------------------------------------------------------

set legal [expr {![catch {check_placement -verbose} message]}]
check $legal "legal placement[expr {$legal ? "" : ": $message"}]"

set core [$block getCoreArea]
set macro_faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {!$inside || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults [$inst getName]
  }
}
check [expr {![llength $macro_faults]}] "macros fixed inside the core[expr {[llength $macro_faults] ? ": $macro_faults" : ""}]"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Every supply pin of every instance must sit on VDD or VSS.
set joined 0
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    } else {
      incr joined
    }
  }
}
check [expr {![llength $open_pins]}] "$joined supply pins joined, [llength $open_pins] open [lrange $open_pins 0 4]"

foreach net_name {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net_name -error_file $results/grid_$net_name.rpt} message]}]
  check $grid_ok "$net_name grid connected[expr {$grid_ok ? "" : ": $message"}]"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "CHECK FAIL: $failures"
  exit 1
}
puts "CHECK PASS"
