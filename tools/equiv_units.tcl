# ==============================================================================
# equiv_units.tcl
# Gated units proved equal to their release RTL
# ==============================================================================

# tclsh tools/equiv_units.tcl WORK RELEASE RTL_DIR UNIT..
#
# Each unit of RTL_DIR is synthesized alone with gatesyn and proved by eqcheck
# against the same unit of the release commit, read from git at run time,
# with scan_en held low. The leaf clock gates of the new RTL stand for the
# enables of their flops (clock_gates: as_enables). Only exit 0 of eqcheck is
# a pass, and the script fails unless every unit passes. EQUIV_UNITS_PATCHES
# may name patches of functional changes made since the release, which are
# applied to the release's RTL before the proof, so that the proof covers the
# clock gates and the stated change together.
lassign $argv work release rtl_dir
set units   [lrange $argv 3 end]
set patches [expr {[info exists env(EQUIV_UNITS_PATCHES)] ? $env(EQUIV_UNITS_PATCHES) : ""}]
set root    [pwd]
set rtl_dir [file normalize $rtl_dir]

source flow/settings/platform.tcl

set libs    [concat [corner_libs SS] $macro_libs]
set threads [expr {[info exists env(FLOW_THREADS)] ? $env(FLOW_THREADS) : 1}]

# The resets of each unit, all asserted for the first ticks of the proof
set unit_resets {
  dce_ingress  {rst_n rst_link_n}
  dce_dispatch {rst_n}
  dce_egress   {rst_n rst_link_n}
  dce_regs     {rst_n rst_hs_n}
}

proc quoted {items} {
  return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

proc fail {message} {
  puts "equiv-units: $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Release RTL
# ------------------------------------------------------------------------------

if {[catch {exec git rev-parse --verify --quiet "$release^{commit}"} commit]} {
  fail "git or the release commit $release is missing"
}

file delete -force $work
file mkdir $work/release/rtl
set work [exec realpath $work]
foreach path [split [exec git ls-tree --name-only $commit rtl/] "\n"] {
  set channel [open $work/release/$path w]
  puts -nonewline $channel [exec git show $commit:$path]
  puts $channel ""
  close $channel
}

foreach patch $patches {
  if {[catch {exec patch --batch --forward --silent -d $work/release -p1 -i [file normalize $patch]} message]} {
    fail "patch $patch does not apply to the release RTL: $message"
  }
}

proc sources {folder} {
  set files [list $folder/dce_pkg.sv]
  foreach file [lsort [glob $folder/*.sv]] {
    if {[file tail $file] ne "dce_pkg.sv"} {
      lappend files $file
    }
  }
  return $files
}

# The release units have no scan_en port. Each gets one that nothing reads,
# so that the ports of both sides match, and the proof holds it low.
foreach unit $units {
  set path $work/release/rtl/$unit.sv
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regsub {(\n\s*input\s+logic\s+clk,\n)} $text "\\1  input  logic scan_en,\n" text]} {
    fail "no clock port found in the release's $unit"
  }
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

set lib_options {}
foreach lib $libs {
  lappend lib_options --lib $lib
}

# One clock for the unit alone, so that synthesis runs as for the top
set sdc $work/unit.sdc
set channel [open $sdc w]
puts $channel "create_clock -name clk -period 1000 \[get_ports clk\]"
puts $channel "set_input_delay 200 -clock clk \[delete_from_list \[all_inputs\] \[get_ports clk\]\]"
puts $channel "set_output_delay 200 -clock clk \[all_outputs\]"
close $channel

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

set failed {}
foreach unit $units {
  if {![dict exists $unit_resets $unit]} {
    fail "no resets are listed for $unit"
  }
  set unit_dir $work/$unit
  file mkdir $unit_dir/in
  set start [clock seconds]

  # Reference of the release RTL
  if {[catch {exec gatesyn ref --top $unit {*}$lib_options --findings $unit_dir/in/ref.findings \
                -o $unit_dir/in/ref.v {*}[sources $work/release/rtl] > $unit_dir/ref.log 2>@1}]} {
    puts "equiv-units: $unit: reference failed, see $unit_dir/ref.log"
    lappend failed $unit
    continue
  }

  # Synthesis of the new RTL with the project's script
  set env(SYNTH_TOP)        $unit
  set env(SYNTH_OUT)        $unit_dir/synth
  set env(SYNTH_FILES)      [sources $rtl_dir]
  set env(SYNTH_SDC)        $sdc
  set env(SYNTH_BLACKBOXES) ""
  set env(FLOW_THREADS)     $threads
  if {[catch {exec gatesyn tools/synth.tcl > $unit_dir/synth.log 2>@1}]} {
    puts "equiv-units: $unit: synthesis failed, see $unit_dir/synth.log"
    lappend failed $unit
    continue
  }
  file copy $unit_dir/synth/synth.v $unit_dir/in/net.v

  # Job
  set job [open $unit_dir/job.yaml w]
  puts $job "input_paths:"
  puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
  puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
  puts $job "verilog_design1_top: '$unit'"
  puts $job "verilog_design2_top: '$unit'"
  puts $job "liberty_files: [quoted $libs]"
  puts $job "golden_x: free"
  puts $job "clock: \['clk'\]"
  puts $job "control_rule: off"
  puts $job "constants: {scan_en: 0}"
  puts $job "clock_gates: as_enables"
  puts $job "mode: replace"
  puts $job "coarse_cells: true"
  puts $job "reset: {[join [lmap name [dict get $unit_resets $unit] {string cat $name ": 0"}] {, }]}"
  puts $job "reset_cycles: 4"
  puts $job "budget_wall_s: 600"
  puts $job "threads: $threads"
  puts $job "report_json: 'job.json'"
  puts $job "log_file: 'job.log'"
  set channel [open $unit_dir/synth/hints/hints.lec]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^# the job needs (\w+: \S+)$} $line -> key] && ![string match clock_gates:* $key]} {
      puts $job $key
    }
  }
  close $channel
  puts $job "hints: [quoted [list $unit_dir/synth/hints]]"
  close $job

  # Proof; eqcheck runs in the unit's folder with its inputs one folder below
  cd $unit_dir
  set status [catch {exec eqcheck --config job.yaml > run.log 2>@1} message options]
  cd $root
  set seconds [expr {[clock seconds] - $start}]
  set channel [open $unit_dir/run.log]
  set verdict [lsearch -inline -regexp [split [read $channel] "\n"] {Verdict: }]
  close $channel
  regsub {^.*Verdict: } $verdict "" verdict
  if {$status} {
    puts "equiv-units: $unit: [lindex [dict get $options -errorcode] end], $verdict ($seconds s)"
    lappend failed $unit
  } else {
    puts "equiv-units: $unit: [string range $verdict 0 [string first : $verdict]] ($seconds s)"
  }
}

if {[llength $failed]} {
  fail "not proved: $failed"
}
puts "equiv-units: every unit proved equal to release $release"
