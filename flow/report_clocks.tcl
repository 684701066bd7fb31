# ==============================================================================
# report_clocks.tcl
# Insertion, skew and clock-pin slew of the built trees
# ==============================================================================

# Nets of a clock's network from its root net, through buffers and inverters,
# and through clock gates where asked.
proc clock_nets {root through_gates} {
  set found {}
  set open [list $root]
  while {[llength $open]} {
    set net [lindex $open 0]
    set open [lrange $open 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      set passes [expr {[string match BUF* $master] || [string match INV* $master]}]
      if {$through_gates && [string match ICG* $master]} {
        set passes 1
      }
      if {!$passes} {
        continue
      }
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend open [$out getNet]
        }
      }
    }
  }
  return $found
}

# Arrival of a rising edge at a clock pin, early and late
proc rise_arrival {scene clock pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return {}
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

# Mean late arrival of a clock at its register and macro clock pins
proc mean_late_arrival {scene clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set times [rise_arrival $scene $clock $pin]
    if {[llength $times]} {
      set total [expr {$total + [lindex $times 1]}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# Register and macro clock pins of each clock, the late arrival counted from
# the clock's edge (derates included) at each corner.
proc report_clock_tree {stage} {
  set lines {}
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set pins [all_registers -clock $name -clock_pins]
    foreach scene {slow fast} {
      set late {}
      foreach pin $pins {
        set times [rise_arrival $scene $name $pin]
        if {[llength $times]} {
          lappend late [lindex $times 1]
        }
      }
      if {![llength $late]} {
        lappend lines [format "%-8s %-5s no arrivals" $name $scene]
        continue
      }
      set latest   [tcl::mathfunc::max {*}$late]
      set earliest [tcl::mathfunc::min {*}$late]
      lappend lines [format "%-8s %-5s pins %5d  insertion %6.1f  skew %5.1f" \
        $name $scene [llength $late] $latest [expr {$latest - $earliest}]]
    }
  }

  # Slew at every input pin of the clock nets, at the worst corner
  set worst 0.0
  set worst_pin ""
  set over {}
  set block [ord::get_db_block]
  set nets {}
  foreach clock [get_clocks *] {
    foreach source [get_ports [get_property $clock sources]] {
      lappend nets {*}[clock_nets [[$block findBTerm [get_name $source]] getNet] 1]
    }
  }
  foreach net [lsort -unique $nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set pin [get_pins [$iterm getName]]
      set slew [get_property $pin slew_max]
      if {$slew > 60.0} {
        lappend over [format "%7.1f %s" $slew [$iterm getName]]
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [$iterm getName]
      }
    }
  }
  lappend lines [format "clock-pin slew worst %.1f at %s, %d pins over 60 ps" $worst $worst_pin [llength $over]]
  set channel [open $::results/${stage}_clock_slew.rpt w]
  puts $channel [join [lsort -decreasing -real -index 0 $over] \n]
  close $channel

  set channel [open $::results/${stage}_clocks.txt w]
  puts $channel [join $lines \n]
  close $channel
  foreach line $lines {
    puts "clocks: $line"
  }
  report_clock_latency > $::results/${stage}_latency.rpt
}
