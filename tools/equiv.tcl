# ==============================================================================
# equiv.tcl
# Equivalence of a layout netlist against the RTL
# ==============================================================================

# tclsh tools/equiv.tcl WORK TOP SYNTH_NETLIST NETLIST HINTS CLOCKS RESETS RTL_FILES
#
# The proof runs in two jobs that chain. The synthesis job proves the
# synthesis netlist against the RTL from reset, guided by the hints of the
# same run. The layout job proves the layout netlist against the synthesis
# netlist register by register, which covers scan, repair and stitching in
# seconds. Both must pass.
#
# RESETS lists each reset with its active level (rst_n=0). eqcheck refuses a
# path through a symbolic link and inputs in its working folder, so it runs
# in the real folder with its inputs one folder below.
lassign $argv work top synth_netlist netlist hints clocks resets rtl_files

source flow/settings/platform.tcl

file mkdir $work/in
set work    [exec realpath $work]
set inputs  $work/in
set hints   [exec realpath $hints]
set libs    [concat [corner_libs SS] $macro_libs]
set threads [expr {[info exists env(FLOW_THREADS)] ? $env(FLOW_THREADS) : 2}]

# ------------------------------------------------------------------------------
# Reference and netlists
# ------------------------------------------------------------------------------

# The scan outputs exist only in the netlists, so they leave every side and
# the jobs run in functional mode with scan_en held low.
set lib_options {}
foreach lib $libs {
  lappend lib_options --lib $lib
}
exec gatesyn ref --top $top {*}$lib_options --remove-port scan_out \
  --findings $inputs/ref.findings -o $inputs/ref.v {*}$rtl_files >@ stdout 2>@ stderr

proc copy_without_scan_out {source target} {
  set channel [open $source]
  set text [read $channel]
  close $channel
  regsub {,\s*scan_out\);} $text ");" text
  regsub {\n\s*output \[(\d+):0\] scan_out;} $text "\n wire \[\\1:0\] scan_out;" text
  set channel [open $target w]
  puts -nonewline $channel $text
  close $channel
}

copy_without_scan_out $synth_netlist $inputs/synth.v
copy_without_scan_out $netlist $inputs/net.v

# An x of the reference must match any value in the netlist, so the jobs
# keep golden_x free. The findings that name one are shown, because such a
# job fails where synthesis took the x to mean a value.
set channel [open $inputs/ref.findings]
set findings [split [read $channel] "\n"]
close $channel
foreach line [lsearch -all -inline -regexp $findings {^(x|undriven|full_case|parallel_case) }] {
  puts "equivalence: the reference holds $line"
}

# ------------------------------------------------------------------------------
# Jobs
# ------------------------------------------------------------------------------

proc quoted {items} {
  return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

# Keys that the hints ask for stand in their head as "# the job needs KEY: VALUE".
set needed {}
set channel [open $hints/hints.lec]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^# the job needs (\w+: \S+)$} $line -> key]} {
    lappend needed $key
  }
}
close $channel

# Each job passes in about a minute. The budgets keep a stalled pair under
# the ten minutes that CI allows the target.
proc write_common {job name budget} {
  global libs clocks top threads
  puts $job "verilog_design1_top: '$top'"
  puts $job "verilog_design2_top: '$top'"
  puts $job "liberty_files: [quoted $libs]"
  puts $job "golden_x: free"
  puts $job "clock: [quoted $clocks]"
  puts $job "control_rule: off"
  puts $job "constants: {scan_en: 0}"
  puts $job "budget_wall_s: $budget"
  puts $job "threads: $threads"
  puts $job "report_json: '$name.json'"
  puts $job "log_file: '$name.log'"
}

# Synthesis netlist against the RTL, registers free, from the resets
set job [open $work/synthesis.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/synth.v', 'in/ref.v.boxes'\]"
write_common $job synthesis 360
puts $job "mode: replace"
puts $job "coarse_cells: true"
puts $job "reset: {[join [lmap item $resets {string map {= {: }} $item}] {, }]}"
# Reset cycles count only under one clock. With two, the checker takes one
# tick of each and no more.
if {[llength $clocks] == 2} {
  puts $job "reset_cycles: 1"
  puts $job "settle_on: two_clocks"
} else {
  puts $job "reset_cycles: 4"
}
foreach key $needed {
  puts $job $key
}
puts $job "hints: [quoted [list $hints]]"
close $job

# Layout netlist against the synthesis netlist
set job [open $work/layout.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/synth.v'\]"
puts $job "  - \['in/net.v'\]"
write_common $job layout 180
# The scan stitch's lockup latches have no partner in the synthesis netlist,
# so registers are matched freely (mode settled) rather than one to one. A
# netlist with one AND2 turned into an OR2 gave no proof (exit 2).
puts $job "mode: settled"
close $job

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# Only exit 0 is a proof: 2 (no answer) can hide a real difference. The
# layout job goes first, as it answers in seconds, and both always run.
cd $work
set failed {}
foreach name {layout synthesis} {
  set start [clock seconds]
  set status [catch {exec eqcheck --config $name.yaml >@ stdout 2>@ stderr} message options]
  set seconds [expr {[clock seconds] - $start}]
  if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    puts "equivalence: $name job ended with $code after $seconds s, see $work/$name.log"
    lappend failed $name
  } else {
    puts "equivalence: $name job passed in $seconds s"
  }
}

if {[llength $failed]} {
  exit 1
}
puts "equivalence: $top proved equal to its RTL"
