# ==============================================================================
# reserve_tracks.tcl
# The chip's reserved M7 tracks, blocked after the power grid
# ==============================================================================

# Every third M7 track over the whole outline carries the chip's buses, so it
# is blocked for the top's own routes. The grid is built first because the
# grid builder refuses every stack whose strap crossing holds a blockage, and
# its single-column stacks on free tracks are then checked against the tracks.
set tech       [[ord::get_db] getTech]
set m7         [$tech findLayer $reserved_layer]
set half_width [expr {[$m7 getWidth] / 2}]
set spacing    [$m7 getSpacing]
set grid       [$block findTrackGrid $m7]
set die_top    [[$block getDieArea] yMax]

set reserved {}
set index 0
foreach x [$grid getGridX] {
  if {$index % $reserved_every == 0} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] 0 [expr {$x + $half_width}] $die_top
    lappend reserved $x
  }
  incr index
}
puts "floorplan: [llength $reserved] of $index $reserved_layer tracks reserved"

# ------------------------------------------------------------------------------
# Supply shapes clear of the reserved tracks
# ------------------------------------------------------------------------------

# A supply shape on M7 must keep the layer's spacing from the nearest
# reserved track on either side.
set period [expr {[lindex $reserved 1] - [lindex $reserved 0]}]
set first  [lindex $reserved 0]

proc clears_tracks {x0 x1} {
  set track [expr {$::first + floor(double($x0 - $::first) / $::period) * $::period}]
  foreach edge [list $track [expr {$track + $::period}]] {
    set low  [expr {$edge - $::half_width - $::spacing}]
    set high [expr {$edge + $::half_width + $::spacing}]
    if {$x1 > $low && $x0 < $high} {
      return 0
    }
  }
  return 1
}

# Places of the supply stacks and wires whose M7 shapes reach a reserved track
proc blocked_supply_shapes {block m7} {
  set shapes 0
  set places {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          set pieces [expr {$via eq "NULL" ? [[$box getTechVia] getBoxes] : [$via getBoxes]}]
          lassign [$box getViaXY] via_x via_y
          foreach piece $pieces {
            if {[$piece getTechLayer] ne $m7} {
              continue
            }
            incr shapes
            if {![clears_tracks [expr {$via_x + [$piece xMin]}] [expr {$via_x + [$piece xMax]}]]} {
              dict set places "$via_x $via_y" $net_name
            }
          }
        } elseif {[$box getTechLayer] eq $m7} {
          incr shapes
          if {![clears_tracks [$box xMin] [$box xMax]]} {
            dict set places "[$box xMin] [$box yMin]" $net_name
          }
        }
      }
    }
  }
  return [list $shapes $places]
}

# A strap that only partly crosses a partition's pin at the partition's edge
# gets a stack centred on the part, off the free tracks. Those stacks are
# removed whole, since every pin keeps its full crossings.
lassign [blocked_supply_shapes $block $m7] shapes places
set removed 0
dict for {place net_name} $places {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getViaXY] eq $place} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}

# The short straps that the grid builder adds in the channels between the
# partitions hang on such stacks alone. A strap above M7 that no via reaches
# any more is removed with them.
set orphans 0
set removed_boxes {}
foreach net_name {VDD VSS} {
  set vias {}
  set wires {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set pieces [expr {$via eq "NULL" ? [[$box getTechVia] getBoxes] : [$via getBoxes]}]
        foreach piece $pieces {
          if {[$piece getTechLayer] ne "NULL"} {
            lappend vias [concat [$box getViaXY] [[$piece getTechLayer] getName]]
          }
        }
      } elseif {[[$box getTechLayer] getRoutingLevel] > [$m7 getRoutingLevel]} {
        lappend wires $box
      }
    }
  }
  foreach box $wires {
    set reached 0
    set layer [[$box getTechLayer] getName]
    foreach place $vias {
      lassign $place x y via_layer
      if {$via_layer eq $layer && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend removed_boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbSBox_destroy $box
      incr orphans
    }
  }

  # The grid's top straps are also pins of the net, and those pins go too.
  foreach pin [[$block findBTerm $net_name] getBPins] {
    foreach box [$pin getBoxes] {
      if {[list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $removed_boxes} {
        odb::dbBox_destroy $box
      }
    }
  }
}

lassign [blocked_supply_shapes $block $m7] shapes places
if {[dict size $places]} {
  error "floorplan: [dict size $places] supply shapes on $reserved_layer reach a reserved track, first at [lindex [dict keys $places] 0]"
}
puts "floorplan: $removed vias of partial crossings and $orphans straps removed, $shapes supply shapes on $reserved_layer clear of the reserved tracks"
