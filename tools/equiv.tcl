# ==============================================================================
# equiv.tcl
# Equivalence of a layout netlist against the RTL
# ==============================================================================

# tclsh tools/equiv.tcl WORK TOP NETLIST STAGES CLOCKS RESETS RTL_FILES
#
# RESETS lists each reset with its active level (rst_n=0). eqcheck refuses a
# path through a symbolic link and inputs in its working folder, so it runs
# in the real folder with its inputs one folder below.
lassign $argv work top netlist stages clocks resets rtl_files

source flow/settings/platform.tcl

file mkdir $work/in
set work    [exec realpath $work]
set inputs  $work/in
set stages  [exec realpath $stages]
set libs    [concat [corner_libs SS] $macro_libs]

# ------------------------------------------------------------------------------
# Reference and netlist
# ------------------------------------------------------------------------------

# The scan outputs exist only in the layout, so they leave both sides and the
# check runs in functional mode with scan_en held low.
set lib_options {}
foreach lib $libs {
  lappend lib_options --lib $lib
}
exec gatesyn ref --top $top {*}$lib_options --remove-port scan_out \
  --findings $inputs/ref.findings -o $inputs/ref.v {*}$rtl_files >@ stdout 2>@ stderr

set channel [open $netlist]
set text [read $channel]
close $channel
regsub {,\s*scan_out\);} $text ");" text
regsub {\n\s*output \[(\d+):0\] scan_out;} $text "\n wire \[\\1:0\] scan_out;" text
set channel [open $inputs/net.v w]
puts -nonewline $channel $text
close $channel

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

# Where the reference holds an x (an array read past its end, say), the
# netlist may take any value there, so the job lets an x match either value.
set channel [open $inputs/ref.findings]
set findings [split [read $channel] "\n"]
close $channel
set unknowns [lsearch -all -inline -regexp $findings {^(x|undriven|full_case|parallel_case) }]
set golden_x [expr {[llength $unknowns] ? "dont_care" : "free"}]
foreach line $unknowns {
  puts "equivalence: the reference holds $line"
}

proc quoted {items} {
  return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted $libs]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: [quoted $clocks]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "reset: {[join [lmap item $resets {string map {= {: }} $item}] {, }]}"
# Reset cycles count only under one clock, so with two the reset is held
# for one tick of each.
if {[llength $clocks] == 2} {
  puts $job "reset_cycles: 1"
  puts $job "settle_on: two_clocks"
} else {
  puts $job "reset_cycles: 4"
}
puts $job "hints: [quoted [list $stages]]"
puts $job "budget_wall_s: 1800"
puts $job "threads: [expr {[info exists env(FLOW_THREADS)] ? $env(FLOW_THREADS) : 2}]"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'equiv.log'"
close $job

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# Only exit 0 is a proof: 2 (no answer) can hide a real difference.
cd $work
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]
if {$status} {
  set code [lindex [dict get $options -errorcode] end]
  puts "equivalence: eqcheck ended with $code, see $work/equiv.log"
  exit 1
}
puts "equivalence: $top proved equal to its RTL"
