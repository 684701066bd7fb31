# ==============================================================================
# eco_dce_top.tcl
# Routed top's scan_en and scan_mode trees rebuffered
# ==============================================================================

source flow/load_corners.tcl
source flow/report_clocks.tcl
source flow/report_corners.tcl
source flow/report_timing.tcl

read_db $results/routed.odb
set ::clock_tree_built 1
read_modes
set_mode func
source $rc_file
set_dont_use $dont_use
set_wire_rc -clock -layer $cts_wire_layer
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $results/routed.spef
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Test input trees
# ------------------------------------------------------------------------------

proc is_repeater {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    return [list $x $y]
  }
  error "eco: net [$net getName] has no driver"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_slew {iterm} {
  set slew [get_property [get_pins [pin_name $iterm]] slew_max]
  if {![string is double -strict $slew]} {
    error "eco: no slew on [pin_name $iterm]"
  }
  return $slew
}

# Every net of a tree from its port through buffers and inverters, each as
# {net driver_x driver_y {iterm x y distance slew ...}}.
proc tree_nets {port} {
  set todo [list [[$::block findBTerm $port] getNet]]
  set nets {}
  while {[llength $todo]} {
    set net  [lindex $todo 0]
    set todo [lrange $todo 1 end]
    lassign [driver_point $net] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($::dbu)}]
      lappend loads [list $iterm $x $y $distance [pin_slew $iterm]]
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet]
          }
        }
      }
    }
    lappend nets [list $net $driver_x $driver_y $loads]
  }
  return $nets
}

proc report_trees {file} {
  set channel [open $file w]
  set worst_distance 0.0
  set worst_slew 0.0
  set over 0
  foreach port $::eco_ports {
    set nets [tree_nets $port]
    set pins 0
    foreach entry $nets {
      foreach load [lindex $entry 3] {
        lassign $load iterm x y distance slew
        incr pins
        set worst_distance [expr {max($worst_distance, $distance)}]
        set worst_slew [expr {max($worst_slew, $slew)}]
        if {$distance > $::eco_max_distance || $slew > $::eco_max_slew} {
          incr over
          puts $channel [format "over  %-60s %7.1f um %7.1f ps" [pin_name $iterm] $distance $slew]
        }
      }
    }
    puts $channel [format "tree  %-10s %4d nets %5d pins" $port [llength $nets] $pins]
  }
  puts $channel [format "worst %.1f um %.1f ps, %d pins over" $worst_distance $worst_slew $over]
  close $channel
  return $over
}

set over_before [report_trees $results/eco_trees_before.txt]
puts "eco: $over_before test input pins over $eco_max_distance um or $eco_max_slew ps"

# ------------------------------------------------------------------------------
# Load groups
# ------------------------------------------------------------------------------

# Far or slow loads of one net are gathered around the first of them within
# the radius, and each group gets a buffer at its middle.
set groups {}
foreach port $eco_ports {
  foreach entry [tree_nets $port] {
    lassign $entry net driver_x driver_y loads
    set net_groups {}
    foreach load $loads {
      lassign $load iterm x y distance slew
      if {$distance <= $eco_max_distance && $slew <= $eco_max_slew} {
        continue
      }
      set placed 0
      for {set i 0} {$i < [llength $net_groups]} {incr i} {
        lassign [lindex $net_groups $i] first_x first_y members
        if {abs($x - $first_x) + abs($y - $first_y) <= $eco_group_radius * $dbu} {
          lappend members [list $iterm $x $y]
          lset net_groups $i [list $first_x $first_y $members]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend net_groups [list $x $y [list [list $iterm $x $y]]]
      }
    }
    foreach group $net_groups {
      lappend groups [list $net $driver_x $driver_y [lindex $group 2]]
    }
  }
}
puts "eco: [llength $groups] load groups"

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------

# The trunk stage marks the gates, their enable registers and the clock muxes
# dont_touch. The mark is lifted for each insertion and set again, as a buffer
# ahead of a pin leaves its cell as it is. Instances and nets share the
# netlist's name space, so the new ones take different words, to which the
# router appends a number.
proc add_buffer {iterms x y} {
  set held {}
  set pins {}
  foreach iterm $iterms {
    foreach object [list [$iterm getInst] [$iterm getNet]] {
      if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
      }
    }
    lappend pins [get_pins [pin_name $iterm]]
  }
  set inst [insert_buffer -buffer_cell $::eco_buffer -load_pins $pins \
              -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
              -buffer_name eco_scan_buffer_ -net_name eco_scan_net_]
  foreach object $held {
    $object setDoNotTouch 1
  }
  if {[catch {$inst getName} name]} {
    set name [get_full_name $inst]
  }
  set added [$::block findInst $name]
  if {$added eq "NULL"} {
    error "eco: buffer $name not found after insertion"
  }
  lappend ::added_insts $added
  lappend ::intended [list $added $x $y]
  return $added
}

remove_fillers
global_route -start_incremental

# A group farther than one hop from its driver is reached by a chain of
# buffers spaced evenly between them.
set added_insts {}
set intended {}
set touched_nets {}
foreach group $groups {
  lassign $group net driver_x driver_y members
  set sum_x 0
  set sum_y 0
  set iterms {}
  foreach member $members {
    lassign $member iterm x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend iterms $iterm
  }
  set group_x [expr {round($sum_x / double([llength $members]))}]
  set group_y [expr {round($sum_y / double([llength $members]))}]
  dict set touched_nets [$net getName] 1

  set buffer [add_buffer $iterms $group_x $group_y]
  set span  [expr {(abs($group_x - $driver_x) + abs($group_y - $driver_y)) / double($dbu)}]
  set hops  [expr {max(1, int(ceil($span / $eco_hop_length)))}]
  for {set hop [expr {$hops - 1}]} {$hop >= 1} {incr hop -1} {
    set x [expr {round($driver_x + ($group_x - $driver_x) * $hop / double($hops))}]
    set y [expr {round($driver_y + ($group_y - $driver_y) * $hop / double($hops))}]
    set buffer [add_buffer [list [$buffer findITerm A]] $x $y]
  }
}
puts "eco: [llength $added_insts] buffers on [dict size $touched_nets] nets"

# ------------------------------------------------------------------------------
# Legalisation
# ------------------------------------------------------------------------------

# Every other cell is locked, so that only the new buffers move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added_insts} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set worst_move 0.0
foreach entry $intended {
  lassign $entry inst x y
  lassign [$inst getLocation] placed_x placed_y
  set move [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
  set worst_move [expr {max($worst_move, $move)}]
}
puts [format "eco: new buffers moved at most %.1f um in legalisation" $worst_move]

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The old wires of every net that lost or gained pins go, and the new nets
# start without any.
foreach inst $added_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched_nets [$net getName] 1
    }
  }
}
foreach name [dict keys $touched_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched_nets] nets rerouted"

set trunk_nets [trunk_nets]
route_nets_on_layers $trunk_layers [get_nets $trunk_nets]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getName] ni $trunk_nets} {
    lappend clock_nets [$net getName]
  }
}
route_nets_on_layers $clock_layers [get_nets $clock_nets]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $top_route_adjustment
global_route -end_incremental

detailed_route -output_drc $results/eco_drc.rpt -verbose 1

set antennas [check_antennas -report_file $results/eco_antennas.rpt]
if {$antennas} {
  error "eco: $antennas antenna violations"
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db $results/eco.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/eco.spef
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $results/eco.spef
}
report_clock_tree eco
report_trunk eco
report_stage eco
report_corners eco

set over_after [report_trees $results/eco_trees_after.txt]
puts "eco: $over_after test input pins over $eco_max_distance um or $eco_max_slew ps after the repair"
if {$over_after} {
  error "eco: $over_after test input pins still over, see eco_trees_after.txt"
}
