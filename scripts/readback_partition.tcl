# ==============================================================================
# readback_partition.tcl
# Partition's outline and timing view in the routed top
# ==============================================================================

source flow/settings/platform.tcl
source flow/settings/dce_top.tcl

set views  $::env(HANDOFF_DIR)
set corner $::env(READBACK_CORNER)
set mode   $::env(READBACK_MODE)
set out    $::env(READBACK_OUT)
file mkdir $out
file delete $out/summary.txt $out/boundary.tsv

proc stop {text} {
  puts "FAIL  $text"
  exit 1
}

# ------------------------------------------------------------------------------
# Views and layout
# ------------------------------------------------------------------------------

set role [dict get {SS slow TT typical FF fast} $corner]
set view [expr {$mode eq "func" ? "dce_channel_$role" : "dce_channel_${mode}_$role"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_lef $views/$partition_master/$partition_master.lef
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_liberty $views/$partition_master/$view.lib

read_def $::env(READBACK_DEF)
read_spef $views/$design_top/${design_top}_$corner.spef

# The handed-off constraints, with the ports' budgets on the built trees
set ::clock_tree_built 1
read_sdc $views/$design_top/${design_top}_$mode.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Every placement takes the outline, and every signal pin of the outline has
# a port in the timing view.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $partition_master]
if {$master eq "NULL" || ![$master isBlock]} {
  stop "$partition_master is no block in $views/$partition_master/$partition_master.lef"
}
foreach name $partition_names {
  set instance [$block findInst $name]
  if {$instance eq "NULL" || [[$instance getMaster] getName] ne $partition_master} {
    stop "$name is not placed as $partition_master"
  }
}

set outline_pins 0
set missing {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  incr outline_pins
  set name [$term getName]
  if {![llength [get_lib_pins -quiet $view/$partition_master/[string map {[ \\[ ] \\]} $name]]]} {
    lappend missing $name
  }
}
set view_pins [llength [get_lib_pins $view/$partition_master/*]]

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 1 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/checks.rpt
report_checks -path_delay min -group_path_count 1 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $out/checks.rpt

# ------------------------------------------------------------------------------
# Paths through the partition ports
# ------------------------------------------------------------------------------

# The worst path of each check through each port bus of each placement. The
# pins that it crosses at the partition name it in the flat session.
proc partition_pins {path} {
  set pins {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    foreach partition $::partition_names {
      if {[string match $partition/* $name] && $name ni $pins} {
        lappend pins $name
      }
    }
  }
  return $pins
}

# A path under set_max_delay or set_min_delay is timed against its bound and
# not against a clock edge.
proc bounded {path delay} {
  set from [get_property $path startpoint]
  set to   [get_property $path endpoint]
  with_output_to_variable text {report_checks -from $from -to $to -path_delay $delay}
  return [regexp {\s(max|min)_delay\s} $text]
}

set rows {}
set untimed {}
foreach partition $partition_names {
  set buses {}
  foreach pin [get_pins $partition/*] {
    set port [string range [get_full_name $pin] [string length $partition/] end]
    if {$port in {clk_core clk_pcie VDD VSS}} {
      continue
    }
    dict lappend buses [regsub {\[[0-9]+\]$} $port {}] $pin
  }
  dict for {bus pins} $buses {
    foreach check {setup hold} delay {max min} {
      set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        lappend untimed "$check $partition/$bus"
        continue
      }
      set path [lindex $paths 0]
      set kind [expr {[bounded $path $delay] ? "bound" : "clock"}]
      lappend rows [join [list $check $partition $bus $kind [format %.2f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [partition_pins $path]] \t]
    }
  }
}

set channel [open $out/boundary.tsv w]
puts $channel [join $rows \n]
close $channel

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set lines {}
lappend lines "corner $corner" "mode $mode"
lappend lines "outline $views/$partition_master/$partition_master.lef [llength $partition_names] placements"
lappend lines "view $views/$partition_master/$view.lib"
lappend lines "pins outline $outline_pins view $view_pins without_port [llength $missing] [lrange $missing 0 9]"
lappend lines [format "setup_wns %.2f" [worst_slack -max]]
lappend lines [format "hold_wns %.2f" [worst_slack -min]]
lappend lines "boundary_paths [llength $rows] untimed_buses [llength $untimed] [lrange $untimed 0 9]"

set channel [open $out/summary.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {[llength $missing]} {
  stop "[llength $missing] outline pins without a port in $view"
}
