# ==============================================================================
# scan_shift.tcl
# Scan shift simulation of a level's netlist
# ==============================================================================

# The simulation command follows "--" and reads its file list from the work
# folder, so that the make fragment holds every option of the simulator.
set options [dict create -seed 1 -timeout 600 -cut ""]
set command {}
for {set index 0} {$index < $argc} {incr index} {
  set word [lindex $argv $index]
  if {$word eq "--"} {
    set command [lrange $argv [expr {$index + 1}] end]
    break
  }
  dict set options $word [lindex $argv [incr index]]
}

proc stop {message} {
  puts "SCAN SHIFT FAIL: $message"
  exit 1
}

if {![info exists ::env(FLOW_HOME)]} {
  stop "FLOW_HOME is not set, so the kit's cell models cannot be found"
}
set script_folder [file dirname [info script]]
source [file join $script_folder kit_models.tcl]

foreach name {-level -netlists -models -chain-logs -work -report} {
  if {![dict exists $options $name]} {
    stop "option $name is missing"
  }
}
if {![llength $command]} {
  stop "no simulation command after --"
}
dict with options {}
set level ${-level}
set work  ${-work}
file mkdir $work

foreach path [concat ${-netlists} ${-models} ${-chain-logs}] {
  if {![file readable $path]} {
    stop "$path cannot be read"
  }
}

# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Bits of a connection, most significant first. Constants become 0 and 1.
proc connection_bits {module text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\{"} {
    set bits {}
    foreach part [split [string range $text 1 end-1] ,] {
      lappend bits {*}[connection_bits $module $part]
    }
    return $bits
  }
  if {[regexp {^(\d+)'[bB]([01]+)$} $text -> width digits]} {
    return [split [format %0*s $width $digits] {}]
  }
  if {[regexp {^(\d+)'[hH]([0-9a-fA-F]+)$} $text -> width digits]} {
    set value [expr 0x$digits]
    set bits {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
      lappend bits [expr {($value >> $bit) & 1}]
    }
    return $bits
  }
  if {[regexp {^([A-Za-z_]\w*)\[(\d+):(\d+)\]$} $text -> name high low]} {
    set step [expr {$high >= $low ? -1 : 1}]
    set bits {}
    for {set bit $high} {$bit != $low + $step} {incr bit $step} {
      lappend bits "$name\[$bit\]"
    }
    return $bits
  }
  if {[dict exists $::ranges $module $text]} {
    lassign [dict get $::ranges $module $text] high low
    return [connection_bits $module "$text\[$high:$low\]"]
  }
  return [list $text]
}

# One netlist file: modules, port ranges, drivers of every net, and the pins of
# the cells that a chain can pass.
proc read_netlist {path} {
  set text [read_text $path]
  regsub -all {//[^\n]*} $text {} text
  foreach chunk [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
    if {![regexp {module\s+(\S+)\s*\(} $chunk -> module]} {
      stop "$path: a module without a header"
    }
    dict set ::modules $module file $path
    set statements [split [string range $chunk [string first ";" $chunk]+1 end] ";"]
    foreach statement $statements {
      set statement [string trim $statement]
      if {$statement eq ""} {
        continue
      }
      if {[regexp {^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> kind high low names]} {
        foreach name [split $names ,] {
          set name [string trim $name]
          if {$high ne ""} {
            dict set ::ranges $module $name [list $high $low]
          }
          if {$kind ne "wire"} {
            dict set ::directions $module $name $kind
          }
        }
        continue
      }
      if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
        foreach bit [connection_bits $module $left] source [connection_bits $module $right] {
          dict set ::drivers $module $bit [list assign $source]
        }
        continue
      }
      if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell instance pins]} {
        stop "$path: statement not read: [string range $statement 0 80]"
      }
      read_instance $path $module $cell $instance $pins
    }
  }
}

proc read_instance {path module cell instance pins} {
  set pins [string trim $pins]
  set found [regexp -all -inline {\.(\w+)\s*\((\{[^{}]*\}|[^(){}]*)\)} $pins]
  if {[llength $found] / 3 != [regexp -all {\.\w+\s*\(} $pins]} {
    stop "$path: pins of $instance not read"
  }
  set on_chain [expr {[regexp {^(SDFH|SDFL|DLL|BUF|HB|INV|CKINV|TIE)} $cell] || [string match scan_out_gate* $instance]}]
  set hierarchical [expr {![string match *_ASAP7_75t_* $cell] && ![dict exists $::macros $cell]}]
  dict set ::cells $module $instance $cell
  foreach {- pin connection} $found {
    set bits [connection_bits $module $connection]
    if {$on_chain || $hierarchical} {
      dict set ::pins $module $instance $pin $bits
    }
    if {[pin_is_output $cell $pin]} {
      set width [llength $bits]
      foreach bit $bits {
        incr width -1
        dict set ::drivers $module $bit [list $instance $pin $width]
      }
    }
  }
}

# Directions of hierarchical pins come from the module once it is read, so
# their outputs are filed again after all files are read.
proc pin_is_output {cell pin} {
  regsub {_ASAP7_75t_(L|SL)$} $cell {_ASAP7_75t_R} cell
  if {[dict exists $::cell_ports $cell direction $pin]} {
    return [expr {[dict get $::cell_ports $cell direction $pin] eq "output"}]
  }
  if {[dict exists $::directions $cell $pin]} {
    return [expr {[dict get $::directions $cell $pin] eq "output"}]
  }
  return 0
}

proc file_hierarchical_outputs {} {
  dict for {module instances} $::pins {
    dict for {instance pins} $instances {
      set cell [dict get $::cells $module $instance]
      if {![dict exists $::directions $cell]} {
        continue
      }
      dict for {pin bits} $pins {
        if {[pin_is_output $cell $pin]} {
          set width [llength $bits]
          foreach bit $bits {
            incr width -1
            dict set ::drivers $module $bit [list $instance $pin $width]
          }
        }
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------

# Walk back from an output port bit to the input port bit that feeds it,
# through flops (scan input), buffers, inverters, the scan_out gates and
# partitions. Returns the end, the flop count, the inversions and the level's
# own flops, last first.
proc trace_back {module bit} {
  if {[dict exists $::traced $module $bit]} {
    return [dict get $::traced $module $bit]
  }
  set net       $bit
  set flops     0
  set inverted  0
  set own_flops {}
  set end       ""
  set steps     0
  while {$end eq ""} {
    if {[incr steps] > 1000000} {
      set end "loop"
      break
    }
    if {$net eq "0" || $net eq "1"} {
      set end "constant $net"
      break
    }
    if {![dict exists $::drivers $module $net]} {
      if {[dict exists $::directions $module [lindex [split $net \[] 0]]} {
        set end "port $net"
      } else {
        set end "undriven net $net"
      }
      break
    }
    lassign [dict get $::drivers $module $net] instance pin position
    if {$instance eq "assign"} {
      set net $pin
      continue
    }
    set cell [dict get $::cells $module $instance]
    switch -regexp -- $cell {
      {^SDF[HL]} {
        incr flops
        incr inverted [expr {$pin eq "QN"}]
        set net [lindex [dict get $::pins $module $instance SI] 0]
        lappend own_flops [list $instance $net]
      }
      {^DLL} {
        set net [lindex [dict get $::pins $module $instance D] 0]
      }
      {^(BUF|HB)} {
        set net [lindex [dict get $::pins $module $instance A] 0]
      }
      {^(CK)?INV} {
        incr inverted
        set net [lindex [dict get $::pins $module $instance A] 0]
      }
      {^AND2} {
        if {![string match scan_out_gate* $instance]} {
          set end "cell $cell $instance"
          break
        }
        set net [lindex [dict get $::pins $module $instance A] 0]
      }
      default {
        if {![dict exists $::directions $cell]} {
          set end "cell $cell $instance"
          break
        }
        set inner [trace_back $cell [port_bit $cell $pin $position]]
        lassign $inner inner_end inner_flops inner_inverted
        if {![regexp {^port (\w+)\[?(\d*)\]?$} $inner_end -> port index]} {
          set end "$inner_end in $instance"
          break
        }
        incr flops $inner_flops
        incr inverted $inner_inverted
        set net [pin_bit $module $instance $cell $port $index]
      }
    }
  }
  set result [list $end $flops [expr {$inverted % 2}] $own_flops]
  dict set ::traced $module $bit $result
  return $result
}

# The net on bit INDEX of an instance's pin, by the range of the module's port.
proc pin_bit {module instance cell port index} {
  set bits [dict get $::pins $module $instance $port]
  if {$index eq ""} {
    return [lindex $bits 0]
  }
  lassign [dict get $::ranges $cell $port] high low
  set position [expr {$high >= $low ? $index - $low : $low - $index}]
  return [lindex $bits [expr {[llength $bits] - 1 - $position}]]
}

proc port_bit {module port position} {
  if {[dict exists $::ranges $module $port]} {
    lassign [dict get $::ranges $module $port] high low
    return "$port\[[expr {$high >= $low ? $low + $position : $low - $position}]\]"
  }
  return $port
}

proc read_design {files} {
  foreach name {modules ranges directions drivers cells pins traced} {
    set ::$name [dict create]
  }
  foreach path $files {
    read_netlist $path
  }
  file_hierarchical_outputs
}

# ------------------------------------------------------------------------------
# Chain lists
# ------------------------------------------------------------------------------

# The stitch writes one line a chain into its level's log; the last line of a
# chain counts. A level's chains that no log lists are the partition's own,
# reached through the top's port wiring (scan_in[4n+k] to channel n's chain k).
proc read_chain_log {path} {
  set listed [dict create]
  foreach line [split [read_text $path] "\n"] {
    if {![string match "scan: chain *" $line]} {
      continue
    }
    if {![regexp {^scan: chain (\d+) on (\S+), (\d+) flops(?:, \d+ lockup latches)?$} $line -> chain root length]} {
      stop "$path: chain line not read: $line"
    }
    dict set listed $chain [list $length $root]
  }
  if {![dict size $listed]} {
    stop "$path lists no scan chain"
  }
  return $listed
}

set level_list [read_chain_log [lindex ${-chain-logs} 0]]
set partition_list [dict create]
if {[llength ${-chain-logs}] > 1} {
  set partition_list [read_chain_log [lindex ${-chain-logs} 1]]
}
set partition_chains 4

proc listed_length {chain} {
  if {[dict exists $::level_list $chain]} {
    return [lindex [dict get $::level_list $chain] 0]
  }
  set part [expr {$chain % $::partition_chains}]
  if {[dict exists $::partition_list $part]} {
    return [lindex [dict get $::partition_list $part] 0]
  }
  return -1
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set cell_ports [kit_cell_ports]
set macros [dict create]
foreach path ${-models} {
  foreach {- name} [regexp -all -inline {\nmodule\s+(\w+)} "\n[read_text $path]"] {
    dict set macros $name $path
  }
}

set netlists ${-netlists}
puts "scan: reading [join $netlists {, }]"
read_design $netlists
if {![dict exists $modules $level]} {
  stop "no module $level in [lindex $netlists 0]"
}
if {![dict exists $ranges $level scan_out]} {
  stop "$level has no scan_out bus"
}
set chain_count [expr {[lindex [dict get $ranges $level scan_out] 0] + 1}]

# Test mode: the flop next to the middle of a chain takes the scan input of its
# neighbour, so the chain loses one flop and one inversion.
if {${-cut} ne ""} {
  set own [lindex [trace_back $level "scan_out\[${-cut}\]"] 3]
  if {[llength $own] < 3} {
    stop "chain ${-cut} has too few flops of $level to cut"
  }
  set middle [expr {[llength $own] / 2}]
  set kept   [lindex $own $middle 0]
  set source [lindex $own [expr {$middle + 1}] 1]
  if {[string index $source 0] eq "\\"} {
    append source " "
  }
  set path   [dict get $modules $level file]
  set text   [read_text $path]
  set quoted [regsub -all {[^A-Za-z0-9_]} $kept {\\&}]
  if {![regexp -indices "(?:^|\\s)$quoted\\s*\\(\[^;\]*?\\.SI\\((\[^()\]*)\\)" $text -> si]} {
    stop "scan input of $kept not found in $path"
  }
  set text [string replace $text {*}$si $source]
  set copy [file join $work cut_[file tail $path]]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  puts "scan: chain ${-cut} cut at $kept, which now takes $source"
  set netlists [lreplace $netlists [lsearch -exact $netlists $path] [lsearch -exact $netlists $path] $copy]
  read_design $netlists
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [trace_back $level "scan_out\[$chain\]"] end length parity
  set listed [listed_length $chain]
  set problem ""
  if {$end ne "port scan_in\[$chain\]"} {
    set problem "ends at $end"
  } elseif {$listed < 0} {
    set problem "not in the chain list"
  } elseif {$listed != $length} {
    set problem "traced $length, listed $listed"
  }
  lappend chains [list $chain $listed $length $parity $problem]
}

set table [file join $work chains.txt]
set channel [open $table w]
foreach entry $chains {
  lassign $entry chain listed length parity
  puts $channel "$chain [expr {max($listed, 0)}] $length $parity"
}
close $channel

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

if {[catch {write_kit_models $netlists [file join $work vt_cells.v]} cell_files]} {
  stop $cell_files
}
set list_file [file join $work files.f]
set channel [open $list_file w]
foreach path [concat $cell_files ${-models} $netlists [list [file join $script_folder scan_shift_tb.sv]]] {
  puts $channel [file normalize $path]
}
close $channel

set log [file join $work sim.log]
set defines [expr {$level eq "dce_top" ? "+define+SCAN_TOP" : ""}]
puts "scan: simulating [llength $chains] chains, log in $log"
set started [clock milliseconds]
set status [catch {
  exec timeout ${-timeout} {*}$command {*}$defines +chains=$table +seed=${-seed} > $log 2>@1
} message]
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]

set results [dict create]
set verdict ""
foreach line [split [read_text $log] "\n"] {
  if {[regexp {^SCAN CHAIN (\d+) (.*)$} $line -> chain fields]} {
    dict set results $chain $fields
  }
  regexp {^SCAN (PASS|FAIL)$} $line -> verdict
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set failures 0
set lines {}
lappend lines "Scan shift simulation of $level"
lappend lines ""
lappend lines "Netlists: [join $netlists {, }]"
lappend lines "Chain lists: [join ${-chain-logs} {, }]"
lappend lines "Simulation: [format %.1f $seconds] s, exit status [expr {$status ? [lindex $::errorCode end] : 0}]"
lappend lines ""
lappend lines [format "%-6s %-23s %-16s" "" "-------- length -------" "-- inversion ---"]
lappend lines [format "%-6s %7s %7s %7s %7s %7s %7s %10s %7s  %s" \
  chain listed traced shifted traced shifted cycles mismatches unknown result]
foreach entry $chains {
  lassign $entry chain listed length parity problem
  set measured -
  set found    -
  set cycles   -
  set wrong    -
  set unknown  -
  set result   ""
  if {[dict exists $results $chain]} {
    set fields [dict get $results $chain]
    foreach name {measured found cycles wrong unknown result} value $fields {
      set $name $value
    }
  } else {
    set result "no result"
  }
  if {$result ne "pass" || $problem ne ""} {
    incr failures
  }
  if {$problem ne ""} {
    set result [string trim "$result, trace $problem" ", "]
  }
  lappend lines [format "%-6s %7s %7s %7s %7s %7s %7s %10s %7s  %s" \
    $chain $listed $length $measured $parity $found $cycles $wrong $unknown $result]
}
set note ""
if {$status && [lindex $::errorCode end] == 124} {
  set note ", the simulation timed out after ${-timeout} s"
} elseif {$verdict eq ""} {
  set note ", the simulation ended without a verdict ([lindex [split $message \n] 0])"
} elseif {$status && !$failures} {
  set note ", the simulation exited with status [lindex $::errorCode end]"
}
set summary [expr {$failures || $note ne "" ? "FAIL" : "PASS"}]
lappend lines ""
lappend lines "SCAN SHIFT $summary: $level, [llength $chains] chains, $failures failing$note"

set channel [open ${-report} w]
puts $channel [join $lines "\n"]
close $channel
puts [join [lrange $lines 6 end] "\n"]
exit [expr {$summary eq "PASS" ? 0 : 1}]
