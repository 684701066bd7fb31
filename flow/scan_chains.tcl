# ==============================================================================
# scan_chains.tcl
# Scan chain assignment and stitching by odb
# ==============================================================================

# Clock root of a clock pin: the port, or the clock mux that drives the tree.
# Buffers, inverters and clock gates are passed through.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

# Ports of the level's own chains: a scan_in that drives nothing but scan
# inputs, and a scan_out held by a tie cell or by the last flop of a chain.
proc tied_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match INV* $master]}
}

# Sinks of a net, looking through buffers and inverters that placement added.
proc sinks_through_buffers {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set out [[$inst getMaster] findMTerm Y]
      lappend sinks {*}[sinks_through_buffers [[$inst getITerm $out] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# The pin that the last flop of a chain drives: the port, or the input of the
# first buffer of a tie cell or of a scan flop on the way to it.
proc chain_sink {bterm} {
  set sink $bterm
  set net [$bterm getNet]
  while {1} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master] || [string match SDFH* $master]} {
      return $sink
    }
    if {[string match scan_out_gate* [$inst getName]]} {
      return [$inst findITerm A]
    }
    if {![is_buffer $inst]} {
      return "NULL"
    }

    # A buffer that also drives functional loads stays put: only the pin on
    # the way to the port moves, or those loads would follow the chain's end.
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads > 1} {
      return $sink
    }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
}

proc free_scan_ports {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set in_net [$bterm getNet]
    set own 1
    if {$in_net ne "NULL"} {
      foreach iterm [sinks_through_buffers $in_net] {
        if {[[$iterm getMTerm] getName] ne "SI"} {
          set own 0
        }
      }
    }
    set sink [chain_sink [$block findBTerm "scan_out\[$index\]"]]
    if {$own && $sink ne "NULL"} {
      lappend ports [list $index $bterm $sink]
    }
  }
  return [lsort -integer -index 0 $ports]
}

# Each chain reaches its scan_out port through an AND gate with scan_en, so
# the port stays low in functional mode. The last flop of a chain may have no
# reset, and may run on another clock than the one that times the port.
proc scan_out_gate {block index sink} {
  if {[regexp {dbITerm$} $sink] && [string match scan_out_gate* [[$sink getInst] getName]]} {
    return $sink
  }
  set master [[ord::get_db] findMaster $::scan_out_gate_cell]
  set gate [odb::dbInst_create $block $master "scan_out_gate_$index"]
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  $sink disconnect
  $sink connect $gated
  [$gate findITerm Y] connect $gated
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  return [$gate findITerm A]
}

# One chain for each clock root, and the rest to the roots with the longest
# chains.
proc share_chains {counts chain_count} {
  if {[dict size $counts] > $chain_count} {
    error "scan: [dict size $counts] clock trees need more than $chain_count chains"
  }
  set shares [dict map {root count} $counts {expr 1}]
  for {set given [dict size $counts]} {$given < $chain_count} {incr given} {
    set best ""
    set best_load 0.0
    dict for {root count} $counts {
      set load [expr {double($count) / [dict get $shares $root]}]
      if {$load > $best_load} {
        set best $root
        set best_load $load
      }
    }
    dict incr shares $best
  }
  return $shares
}

# Flops in snake order over bands of the die, or by name before placement.
proc order_flops {flops by_location} {
  if {!$by_location} {
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
  }
  set band [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# A chain must not end on the first stage of a synchroniser.
proc move_sync_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set step $last} {$step > 0} {incr step -1} {
    if {![string match *stage1* [[lindex $chain $step] getName]]} {
      break
    }
  }
  if {$step != $last} {
    set keep [lindex $chain $step]
    set chain [lreplace $chain $step $step]
    lappend chain $keep
  }
  return $chain
}

proc stitch_scan_chains {chain_count by_location} {
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend flops [clock_root [$inst findITerm CLK]] $inst
    }
  }
  set ports [free_scan_ports $block]
  if {[llength $ports] < $chain_count} {
    error "scan: [llength $ports] free scan ports for $chain_count chains"
  }
  set counts [dict map {root list} $flops {llength $list}]
  set shares [share_chains $counts $chain_count]

  set chain_index 0
  dict for {root list} $flops {
    set ordered [order_flops $list $by_location]
    set share [dict get $shares $root]
    set length [expr {int(ceil(double([llength $ordered]) / $share))}]
    for {set part 0} {$part < $share} {incr part} {
      set chain [move_sync_end [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]]
      lassign [lindex $ports $chain_index] index in_bterm sink

      set previous [$in_bterm getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$index"]
        $in_bterm connect $previous
      }
      foreach inst $chain {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
      }
      set sink [scan_out_gate $block $index $sink]
      $sink disconnect
      $sink connect $previous

      puts [format "scan: chain %d on %s, %d flops" $index $root [llength $chain]]
      incr chain_index
    }
  }
}
