# ==============================================================================
# report_clocks.tcl
# Insertion, skew and clock-pin slew of the built trees
# ==============================================================================

# Nets of a clock's network from its root net, through buffers and inverters,
# and through clock gates and the top's clock muxes where asked.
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
      if {$through_gates && ([string match ICG* $master] || [string match AO22* $master])} {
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

# ------------------------------------------------------------------------------
# Trunk latency
# ------------------------------------------------------------------------------

# Nets of the clock trunks, which carry the trunk's routing rule
proc trunk_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# The trunks are held to their layers, and routed ahead of the other nets
# within a length that allows a little more than their pins' span. The
# router keeps a net's layers only where it finds room, and had drawn 100 to
# 150 um of the clk_core trunk on M4 at the least width (run 119).
proc hold_trunk_routes {names} {
  route_nets_on_layers $::trunk_layers [get_nets $names]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    route_nets_first [expr {round(1.5 * $span + $::trunk_route_allowance)}] [get_nets $name]
  }
}

# Regional gates are the clock gates that drive a block's pin directly.
proc regional_gates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set loads {}
    foreach net [clock_nets [[$inst findITerm GCLK] getNet] 0] {
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          lappend loads $iterm
        }
      }
    }
    if {[llength $loads]} {
      lappend found $inst
    }
  }
  return $found
}

# Block pins behind a gate, through the buffers of its tree
proc gate_block_pins {gate} {
  set pins {}
  foreach net [clock_nets [[$gate findITerm GCLK] getNet] 0] {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Late arrival at each regional gate's clock pin and at the block pins behind
# it, in both modes at both corners, and the spread of each clock's gates.
proc report_trunk {stage} {
  set lines {}
  set gates [regional_gates]
  foreach scene {slow fast shift_slow shift_fast} {
    set_mode [expr {[string match shift_* $scene] ? "shift" : "func"}]
    set gate_times {}
    foreach gate $gates {
      set clock_pin [get_pins [[$gate findITerm CLK] getName]]
      foreach clock [lmap clock [get_clocks *] {get_name $clock}] {
        set times [rise_arrival $scene $clock $clock_pin]
        if {[llength $times]} {
          break
        }
      }
      if {![llength $times]} {
        lappend lines [format "%-10s %-40s no arrival" $scene [$gate getName]]
        continue
      }
      set gate_late [lindex $times 1]
      set block_late {}
      foreach iterm [gate_block_pins $gate] {
        lappend block_late [lindex [rise_arrival $scene $clock [get_pins [$iterm getName]]] 1]
        set block_pin [$iterm getName]
      }
      set name [expr {[llength $block_late] == 1 ? $block_pin : "[llength $block_late] macro clock pins"}]
      lappend lines [format "%-10s %-8s gate %6.1f  block pin %6.1f  %s" $scene $clock $gate_late \
        [tcl::mathfunc::max {*}$block_late] $name]
      dict lappend gate_times $clock $gate_late
    }
    dict for {clock times} $gate_times {
      lappend lines [format "%-10s %-8s gates %d, latest %6.1f, spread %5.1f" $scene $clock [llength $times] \
        [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
  }
  set_mode func

  set channel [open $::results/${stage}_trunk.txt w]
  puts $channel [join $lines \n]
  close $channel
  foreach line $lines {
    puts "trunk: $line"
  }
}
