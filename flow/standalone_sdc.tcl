# ==============================================================================
# standalone_sdc.tcl
# Level's constraints written out without the sign-off helper
# ==============================================================================

source flow/load_views.tcl

# The top's last database is its ECO stage's.
set database [expr {[info exists ::env(FLOW_DATABASE)] ? $::env(FLOW_DATABASE) : "routed"}]
read_db $results/$database.odb

set mode       [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set standalone $::env(FLOW_STANDALONE_SDC)
set check_dir  $::env(FLOW_STANDALONE_CHECK)
set role       $::env(FLOW_STANDALONE_ROLE)
set name       ${design_top}_$mode
file mkdir $check_dir

proc stop {text} {
  puts "FAIL  $text"
  exit 1
}

# The port budgets count from the register nearest the mean clock arrival,
# which is chosen on the extracted wires, as sign-off reads them.
source $rc_file
read_spef $results/views/${design_top}_$corner.spef

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The written file is read back in a session of its own, in which any file
# that it sources is refused, so that it cannot lean on the helper.
set ::clock_tree_built 1
if {$role eq "write"} {
  read_constraints [set level_sdc_$mode]
} else {
  rename ::source ::plain_source
  proc ::source {args} {
    error "standalone: the file sources $args"
  }
  set failed [catch {read_constraints $standalone} message]
  rename ::source {}
  rename ::plain_source ::source
  if {$failed} {
    stop "$standalone: $message"
  }
  if {[namespace exists ::clock_arrival] || [llength [info procs ::at_mean_arrival]]} {
    stop "$standalone: the helper is loaded"
  }
}
set_propagated_clock [all_clocks]

if {$role eq "write"} {
  write_sdc -no_timestamp $standalone
  file copy -force $standalone $check_dir/${name}_reference.sdc
} else {
  write_sdc -no_timestamp $check_dir/${name}_readback.sdc
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

# Clocks, the slack through every port and the worst slack of the level, for
# the read-back to compare with the original.
proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.3f $value]
}

set lines {}
foreach clock [all_clocks] {
  lappend lines [format "clock %s period %.3f sources %s propagated %d" [get_name $clock] \
    [get_property $clock period] [lsort [lmap pin [get_property $clock sources] {get_full_name $pin}]] \
    [get_property $clock is_propagated]]
}
set ports [lsort -index 0 [lmap port [get_ports *] {list [get_full_name $port] $port}]]
foreach item $ports {
  lassign $item port_name port
  lappend lines [format "port %s %s %s" $port_name [slack_text [get_property $port slack_max]] \
    [slack_text [get_property $port slack_min]]]
}
lappend lines "setup_wns [slack_text [worst_slack -max]]" "hold_wns [slack_text [worst_slack -min]]"
lappend lines "setup_tns [slack_text [total_negative_slack -max]]" "hold_tns [slack_text [total_negative_slack -min]]"

set figures $check_dir/${name}_[expr {$role eq "write" ? "reference" : "readback"}].txt
set channel [open $figures w]
puts $channel [join $lines \n]
close $channel

if {$role eq "write"} {
  puts "standalone: $standalone written, [llength $lines] figures in $figures"
  exit 0
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

proc read_lines {file} {
  if {![file readable $file]} {
    stop "$file not readable"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return [split [string trimright $text \n] \n]
}

set differences {}
foreach kind {sdc txt} {
  set reference [read_lines $check_dir/${name}_reference.$kind]
  set readback  [read_lines $check_dir/${name}_readback.$kind]
  set count 0
  foreach want $reference got $readback {
    if {$want ne $got} {
      if {[incr count] <= 5} {
        lappend differences "$kind: want {$want}" "$kind: got  {$got}"
      }
    }
  }
  puts [format "standalone: %s %s, %d of %d lines differ" $name $kind $count [llength $reference]]
  if {$count} {
    lappend differences "$kind: $count lines differ"
  }
}

foreach line $differences {
  puts $line
}
if {[llength $differences]} {
  stop "$standalone does not read back as the constraints of $name"
}
puts "standalone: $standalone reads back as the constraints of $name"
