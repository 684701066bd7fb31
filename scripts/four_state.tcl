# ==============================================================================
# four_state.tcl
# Four-state simulation of the top from power-up reset
# ==============================================================================

# Without -netlists the top and its partitions run as RTL. Each netlist given
# replaces the RTL of its module under the RTL top. The simulation command
# follows "--" and reads its file list from the work folder.

proc stop {message} {
  puts "FOUR STATE FAIL: $message"
  exit 1
}

set options [dict create -netlists {} -timeout 300 -skip-reset ""]
set command {}
for {set index 0} {$index < $argc} {incr index} {
  set word [lindex $argv $index]
  if {$word eq "--"} {
    set command [lrange $argv [expr {$index + 1}] end]
    break
  }
  dict set options $word [lindex $argv [incr index]]
}
foreach name {-name -work -report} {
  if {![dict exists $options $name]} {
    stop "option $name is missing"
  }
}
if {![llength $command]} {
  stop "no simulation command after --"
}
dict with options {}
set work ${-work}
file mkdir $work

set root          [file normalize [file join [file dirname [info script]] ..]]
set script_folder [file join $root scripts]
set macro_files   [list [file join $root macros fakeram_256x64.v] [file join $root macros fakeregfile_128x64.v]]
set netlists      [lmap path ${-netlists} {file normalize $path}]

foreach path [concat $netlists $macro_files [list [file join $root rtl dce_top.sv]]] {
  if {![file readable $path]} {
    stop "$path cannot be read"
  }
}

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

# RTL modules come from the rtl folder on demand, so a netlist that defines a
# module keeps its RTL out. Netlists take the kit's models in place of the
# testbench's own models of the three kit cells.
if {[llength $netlists]} {
  if {![info exists ::env(FLOW_HOME)]} {
    stop "FLOW_HOME is not set, so the kit's cell models cannot be found"
  }
  source [file join $script_folder kit_models.tcl]
  if {[catch {write_kit_models $netlists [file join $work vt_cells.v]} cell_files]} {
    stop $cell_files
  }
} else {
  set cell_files [list [file join $root tb kit_cells.sv]]
}

set list_file [file join $work files.f]
set channel [open $list_file w]
puts $channel "-y [file join $root rtl]"
puts $channel "+libext+.sv"
foreach path [concat [list [file join $root rtl dce_pkg.sv] [file join $root rtl dce_top.sv]] \
                $netlists $cell_files $macro_files [list [file join $script_folder four_state_tb.sv]]] {
  puts $channel $path
}
close $channel

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

set arguments {}
if {${-skip-reset} ne ""} {
  lappend arguments +skip_reset=${-skip-reset}
}
set log [file join $work sim.log]
puts "four-state: ${-name}, log in $log"
set started [clock milliseconds]
set status [catch {
  exec timeout ${-timeout} {*}$command {*}$arguments > $log 2>@1
} message]
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]

set channel [open $log]
set text [read $channel]
close $channel

set notes    {}
set reads    {}
set controls {}
set groups   {}
set errors   {}
set traffic  ""
set verdict  ""
foreach line [split $text "\n"] {
  switch -regexp -matchvar fields -- $line {
    {^FOUR STATE NOTE (.*)$}                   { lappend notes [lindex $fields 1] }
    {^FOUR STATE (READ|WRITE) (.*)$}           { lappend reads [join [lrange $fields 1 2]] }
    {^FOUR STATE CONTROL (\S+) (\d+) (\d+) (\S+)$} { lappend controls [lrange $fields 1 end] }
    {^FOUR STATE DATA (\S+) (\d+) (\d+)$}      { lappend groups [lrange $fields 1 end] }
    {^FOUR STATE ERROR (.*)$}                  { lappend errors [lindex $fields 1] }
    {^FOUR STATE TRAFFIC (.*)$}                { set traffic [lindex $fields 1] }
    {^FOUR STATE (PASS|FAIL)$}                 { set verdict [lindex $fields 1] }
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set lines {}
lappend lines "Four-state simulation: ${-name}"
lappend lines ""
lappend lines "Partitions: [expr {[llength $netlists] ? [join ${-netlists} {, }] : {RTL}}]"
if {${-skip-reset} ne ""} {
  lappend lines "Bad input: ${-skip-reset}_rst_n never asserted"
}
lappend lines "Simulation: [format %.1f $seconds] s, exit status [expr {$status ? [lindex $::errorCode end] : 0}]"
foreach note $notes {
  lappend lines "  $note"
}
lappend lines ""
lappend lines "Control outputs, sampled every 0.1 ns from the end of the resets:"
lappend lines [format "  %-16s %8s %8s  %s" output samples unknown "known from (ns after the resets fell)"]
foreach entry $controls {
  lassign $entry name samples unknown known
  lappend lines [format "  %-16s %8s %8s  %s" $name $samples $unknown $known]
}
lappend lines ""
lappend lines "Data outputs, sampled while their valid is high:"
lappend lines [format "  %-20s %8s %8s" output samples unknown]
foreach entry $groups {
  lappend lines [format "  %-20s %8s %8s" {*}$entry]
}
lappend lines ""
lappend lines "Register accesses:"
foreach read $reads {
  lappend lines "  $read"
}
lappend lines "Traffic: $traffic"
foreach error $errors {
  lappend lines "  error: $error"
}

set failures [llength $errors]
set note ""
if {$status && [lindex $::errorCode end] == 124} {
  set note ", the simulation timed out after ${-timeout} s"
} elseif {$verdict eq ""} {
  set note ", the simulation ended without a verdict ([lindex [split $message \n] 0])"
} elseif {$status && !$failures} {
  set note ", the simulation exited with status [lindex $::errorCode end]"
}
if {[llength $controls] != 10 && $verdict ne ""} {
  append note ", [llength $controls] control outputs reported"
}
set summary [expr {$verdict eq "PASS" && $note eq "" ? "PASS" : "FAIL"}]
lappend lines ""
lappend lines "FOUR STATE $summary: ${-name}, $failures errors$note"

set channel [open ${-report} w]
puts $channel [join $lines "\n"]
close $channel
puts [lindex $lines end]
exit [expr {$summary eq "PASS" ? 0 : 1}]
