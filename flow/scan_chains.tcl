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

# Timing-driven placement also rebuffers with clock inverters (run 119).
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match INV* $master]
        || [string match CKINV* $master] || [string match HB* $master]}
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

# Clock trees of a level: the clock root, and at the top the regional gate
# on the way to it, since each gate drives a branch of its own.
proc clock_tree {iterm} {
  set root [clock_root $iterm]
  if {!$::scan_split_at_gates} {
    return $root
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return "$root/[$inst getName]"
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $root
}

# A lockup latch, open while the launching flop's clock is low, holds the
# data for half a cycle where a chain passes to another clock tree.
proc lockup_latch {block index count flop} {
  set master [[ord::get_db] findMaster $::scan_lockup_cell]
  set name "scan_lockup_${index}_$count"
  set latch [odb::dbInst_create $block $master $name]
  if {[$flop isPlaced]} {
    lassign [$flop getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
  }
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  set net [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $net
  return [list $latch $net]
}

# Latches of an earlier stitch go first.
proc remove_lockup_latches {block} {
  foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
      set net [[$inst findITerm Q] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# The level's flops are split into chains of equal length, tree after tree,
# each tree in snake order, so a chain changes tree at most a few times.
proc stitch_scan_chains {chain_count by_location} {
  set block [ord::get_db_block]
  remove_lockup_latches $block

  set trees {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend trees [clock_tree [$inst findITerm CLK]] $inst
    }
  }
  set ports [free_scan_ports $block]
  if {[llength $ports] < $chain_count} {
    error "scan: [llength $ports] free scan ports for $chain_count chains"
  }

  set ordered {}
  set tree_of {}
  foreach tree [lsort [dict keys $trees]] {
    foreach inst [order_flops [dict get $trees $tree] $by_location] {
      lappend ordered $inst
      dict set tree_of $inst $tree
    }
  }
  set total [llength $ordered]
  set base  [expr {$total / $chain_count}]
  set extra [expr {$total % $chain_count}]

  set first 0
  for {set chain_index 0} {$chain_index < $chain_count} {incr chain_index} {
    set length [expr {$base + ($chain_index < $extra)}]
    set chain [lrange $ordered $first [expr {$first + $length - 1}]]
    incr first $length
    lassign [lindex $ports $chain_index] index in_bterm sink

    # Neither the chain's end nor a lockup latch may follow a synchroniser's
    # first stage, so each tree's part of the chain ends on another flop of
    # that tree.
    set parts {}
    set part {}
    foreach inst $chain {
      if {[llength $part] && [dict get $tree_of $inst] ne [dict get $tree_of [lindex $part end]]} {
        lappend parts {*}[move_sync_end $part]
        set part {}
      }
      lappend part $inst
    }
    set chain [concat $parts [move_sync_end $part]]

    set previous [$in_bterm getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$index"]
      $in_bterm connect $previous
    }
    set roots {}
    set latches 0
    set last_tree ""
    set last_flop ""
    foreach inst $chain {
      set tree [dict get $tree_of $inst]
      if {$last_tree ne "" && $tree ne $last_tree} {
        lassign [lockup_latch $block $index $latches $last_flop] latch latch_net
        [$latch findITerm D] connect $previous
        set previous $latch_net
        puts "scan: lockup latch [$latch getName] from $last_tree to $tree"
        incr latches
      }
      if {$tree ne $last_tree} {
        lappend roots $tree
      }
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      set last_tree $tree
      set last_flop $inst
    }
    set sink [scan_out_gate $block $index $sink]
    $sink disconnect
    $sink connect $previous

    puts [format "scan: chain %d on %s, %d flops, %d lockup latches" $index [join $roots +] [llength $chain] $latches]
  }
}
