# ==============================================================================
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# ==============================================================================

source flow/load_views.tcl
source flow/scan_chains.tcl

read_db $results/placed.odb

set block    [ord::get_db_block]
set dbu      [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc check {ok text} {
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc box_um {box} {
  list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
       [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]
}

set die  [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die  die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# ------------------------------------------------------------------------------
# Utilisation
# ------------------------------------------------------------------------------

# Cells, taps and macros over the core, as the floorplan was sized. Repair and
# the tree may add a few points later, so the check allows two.
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilisation [expr {$used / $core_area}]
check [expr {abs($utilisation - $fp_utilisation) <= 0.02}] \
  [format "utilisation %.1f%% against %.0f%%" [expr {100 * $utilisation}] [expr {100 * $fp_utilisation}]]

set aspect [expr {$design_top eq "dce_channel" ? ($die_y1 - $die_y0) / ($die_x1 - $die_x0) : ($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
check [expr {abs($aspect - $fp_aspect) <= 0.03}] [format "outline %.2f:1 against %.1f:1" $aspect $fp_aspect]

# ------------------------------------------------------------------------------
# Macros and keep-outs
# ------------------------------------------------------------------------------

set boxes {}
foreach inst $macros {
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set name [$inst getName]
  check [expr {$x0 >= $core_x0 - 1e-6 && $y0 >= $core_y0 - 1e-6 && $x1 <= $core_x1 + 1e-6 && $y1 <= $core_y1 + 1e-6}] \
    "$name inside the core"
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed"
  foreach {other other_box} $boxes {
    lassign $other_box a0 b0 a1 b1
    check [expr {$x1 <= $a0 || $a1 <= $x0 || $y1 <= $b0 || $b1 <= $y0}] "$name clear of $other"
  }
  lappend boxes $name $box
}

# Which edge of a macro holds its pins: the LEF puts them on the west edge.
proc pin_edge {inst} {
  expr {[$inst getOrient] in {MY R180} ? "east" : "west"}
}

if {$design_top eq "dce_channel"} {
  set middle [expr {($core_x0 + $core_x1) / 2}]
  set history 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $macro_master} {
      continue
    }
    incr history
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set side [expr {($x0 + $x1) / 2 < $middle ? "west" : "east"}]
    set facing [expr {$side eq "west" ? "east" : "west"}]
    check [expr {[pin_edge $inst] eq $facing && [$inst getOrient] in {R0 MY}}] \
      "[$inst getName] on the $side edge, [$inst getOrient], pins face the copy engine"
    set edge_gap [expr {$side eq "west" ? $x0 - $core_x0 : $core_x1 - $x1}]
    check [expr {$edge_gap < $site_width + 0.001}] "[$inst getName] flush with the $side edge"
  }
  check [expr {$history == 4}] "$history history macros"
} else {
  set partitions {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $partition_master} {
      lappend partitions [list [lindex [box_um [$inst getBBox]] 0] $inst]
    }
  }
  set partitions [lmap item [lsort -real -index 0 $partitions] {lindex $item 1}]
  check [expr {[llength $partitions] == 4}] "[llength $partitions] partitions"
  set previous_x1 ""
  set band_bottom $core_y1
  foreach inst $partitions {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    check [expr {[$inst getOrient] eq "R0"}] "[$inst getName] R0"
    check [expr {$core_y1 - $y1 < 8.64 + 0.01}] "[$inst getName] on the north edge"
    if {$previous_x1 ne ""} {
      check [expr {$x0 - $previous_x1 <= 12.0 + 1e-6}] [format "%s %.2f um from its neighbour" [$inst getName] [expr {$x0 - $previous_x1}]]
    }
    set previous_x1 $x1
    set band_bottom [expr {min($band_bottom, $y0 - $bus_band_depth)}]
  }
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $macro_master} {
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    check [expr {$y1 <= $band_bottom + 1e-6}] "[$inst getName] below the bus band"
    check [expr {[$inst getOrient] eq "R0"}] "[$inst getName] R0, pins face ingress"
  }
  check [expr {$bus_band_depth >= 55.0}] "bus band $bus_band_depth um deep"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_place {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lassign [box_um $box] x0 y0 x1 y1
      set side [expr {$y0 <= $::die_y0 + 1e-6 ? "bottom" : $x0 <= $::die_x0 + 1e-6 ? "left" : $x1 >= $::die_x1 - 1e-6 ? "right" : $y1 >= $::die_y1 - 1e-6 ? "top" : "inside"}]
      return [list $side $layer [expr {($x0 + $x1) / 2}]]
    }
  }
  return {none none 0}
}

set pin_faults {}
set middle_x [expr {($die_x0 + $die_x1) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  lassign [pin_place $bterm] side layer x
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {$design_top eq "dce_channel"} {
    set ok [expr {$side eq "bottom" && $layer in $pin_layers}]
  } elseif {[string match s_axi_* $name]} {
    set ok [expr {$side eq "bottom" && $layer in $south_pin_layers && $x < $middle_x}]
  } elseif {[string match m_axi_* $name]} {
    set ok [expr {$side eq "bottom" && $layer in $south_pin_layers && $x > $middle_x}]
  } elseif {$name in {clk_pcie pcie_rst_n}} {
    set ok [expr {$side eq "bottom" && abs($x - $middle_x) < 10.0}]
  } elseif {$name eq "clk_core"} {
    set ok [expr {$side eq "left" && $layer eq $core_clock_layer}]
  } else {
    set ok [expr {$side eq "left" && $layer in $west_pin_layers}]
  }
  if {!$ok} {
    lappend pin_faults "$name ($side, $layer)"
  }
}
check [expr {![llength $pin_faults]}] "pin sides and layers[expr {[llength $pin_faults] ? ": [lrange $pin_faults 0 5]" : ""}]"

if {$design_top eq "dce_channel"} {
  set supply_layers {}
  foreach net_name {VDD VSS} {
    foreach pin [[$block findBTerm $net_name] getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
  check [expr {[llength $supply_layers] && [lsort -unique $supply_layers] eq $supply_pin_layer}] \
    "supply pins on [lsort -unique $supply_layers]"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set top_number [[[[ord::get_db] getTech] findLayer $top_routing_layer] getRoutingLevel]
check [string match "*-$top_routing_layer" $signal_layers] "signal routing $signal_layers"
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
        incr high_pins
      }
    }
  }
}
check [expr {$high_pins == 0}] "$high_pins signal pins above $top_routing_layer"

if {$design_top eq "dce_top"} {
  set m7 [[[ord::get_db] getTech] findLayer $reserved_layer]
  set blocked 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
      incr blocked
    }
  }
  set tracks [llength [[$block findTrackGrid $m7] getGridX]]
  check [expr {$blocked == ($tracks + $reserved_every - 1) / $reserved_every}] \
    "$blocked of $tracks $reserved_layer tracks reserved"
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set open_scan 0
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    incr open_scan
  }
  if {[string match SDFH* $master]} {
    incr flops
    if {[[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm SE] getNet] eq "NULL"} {
      incr open_scan
    }
  }
}
check [expr {$open_scan == 0}] "$flops scan flops, $open_scan plain or unstitched"

# Walk each chain from its port, through buffers, to the next scan input.
set chains 0
foreach port [free_scan_ports $block] {
  lassign $port index in_bterm sink
  set roots {}
  set net [$in_bterm getNet]
  set last ""
  set length 0
  while {1} {
    set next ""
    foreach iterm [sinks_through_buffers $net] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || $length > $flops} {
      break
    }
    lappend roots [clock_root [$next findITerm CLK]]
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set one_tree [expr {[llength [lsort -unique $roots]] == 1}]
  set sync_end [expr {$last ne "" && [string match *stage1* [$last getName]]}]
  check [expr {$length > 0 && $one_tree && !$sync_end}] \
    "chain $index: $length flops on [lsort -unique $roots]"
  incr chains
}
check [expr {$chains == $scan_chain_count}] "$chains chains against $scan_chain_count"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "CHECK FAIL: $failures"
  exit 1
}
puts "CHECK PASS"
