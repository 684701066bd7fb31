# ==============================================================================
# trunk_dce_top.tcl
# Clock trunks, regional gates and their enable registers
# ==============================================================================

source flow/load_corners.tcl
source flow/report_clocks.tcl

read_db $results/placed.odb
read_modes
set_mode func
source $rc_file
set_dont_use $dont_use
set_wire_rc -clock -layer $cts_wire_layer

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc box_centre {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {name} {
  box_centre [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
}

# The clock mux that a clock port feeds
proc clock_mux {port} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[string match AO22* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "trunk: no clock mux behind $port"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The regional gate whose output reaches a partition's clock pin
proc regional_gate {partition pin} {
  set inst [[driver_of [[$partition findITerm $pin] getNet]] getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    error "trunk: [$partition getName]/$pin is driven by [$inst getName], not a clock gate"
  }
  return $inst
}

# The enable register of a gate, with the inverter that the kit's scan flop
# needs since it has only QN. Any other cell in between is an error.
proc enable_cells {gate} {
  set cells {}
  set net [[$gate findITerm ENA] getNet]
  while {1} {
    set inst [[driver_of $net] getInst]
    set master [[$inst getMaster] getName]
    lappend cells $inst
    if {[string match SDFH* $master]} {
      return $cells
    }
    if {![string match INV* $master] && ![string match BUF* $master]} {
      error "trunk: the enable of [$gate getName] passes [$inst getName] ($master)"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# ------------------------------------------------------------------------------
# Trunk cells and nets
# ------------------------------------------------------------------------------

# Places are rounded to the site and row grid and legalised at the end.
proc place_at {inst x y} {
  set site [expr {round($::site_width * $::dbu)}]
  set row  [expr {round($::row_height * $::dbu)}]
  set x0 [$::core xMin]
  set y0 [$::core yMin]
  $inst setLocation [expr {$x0 + round(($x * $::dbu - $x0) / $site) * $site}] \
                    [expr {$y0 + round(($y * $::dbu - $y0) / $row) * $row}]
  $inst setPlacementStatus PLACED
}

# Trunk nets take M5 and M6 only, but for the ways into pins, at the
# narrowest wide widths of those layers' width tables (0.12 and 0.16 um) and
# the spacing that the layers ask of wide wires. The router keeps no width
# outside the tables: at twice the least width it had routed every trunk at
# the least width, about 20 ohm/um (run 076). They get the rule as they are
# made, since the estimates that balance the trunks price a net by its
# layers.
create_ndr -name clock_trunk -width {M5 0.12 M6 0.16} -spacing {M5 0.072 M6 0.072}

proc trunk_rules {net} {
  assign_ndr -ndr clock_trunk -net [$net getName]
  route_nets_on_layers $::trunk_layers [get_nets [$net getName]]
}

set trunk_cells {}
set trunk_nets  {}

# A leaf root's net is left free, as the tree below it is built later. The
# net takes the name and the cell the name with _buffer, since a Verilog
# module holds one name space for both.
proc new_buffer {name master x y input {leaf 0}} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] ${name}_buffer]
  place_at $inst $x $y
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::trunk_cells $inst
  if {!$leaf} {
    trunk_rules $output
    lappend ::trunk_nets $output
  }
  return $output
}

# Point at a distance along a path of corners {x y x y ...}
proc along {points distance} {
  lassign $points x0 y0
  foreach {x1 y1} [lrange $points 2 end] {
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $step} {
      set share [expr {$step > 0 ? $distance / $step : 0.0}]
      return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    set distance [expr {$distance - $step}]
    set x0 $x1
    set y0 $y1
  }
  return [list $x0 $y0]
}

proc path_length {points} {
  set length 0.0
  lassign $points x0 y0
  foreach {x1 y1} [lrange $points 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    set x0 $x1
    set y0 $y1
  }
  return $length
}

proc stages_for {points} {
  expr {max(1, round([path_length $points] / $::trunk_step))}
}

# Buffers spread evenly along a path, the last at its end. Returns the net
# that the last one drives.
# The places and nets of the line are kept as taps for the leaf roots.
set taps {}

proc buffer_line {name points count input} {
  set length [path_length $points]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    lassign [along $points [expr {$length * $i / $count}]] x y
    set net [new_buffer ${name}_$i $::trunk_buffer $x $y $net]
    lappend ::taps [list $name $x $y $net]
  }
  return $net
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# New cells are legalised before each measurement, since a chain placed on
# one spot spreads out later and changes its delay.
proc estimate_legal {} {
  detailed_placement
  estimate_parasitics -placement
}

# Middle of a group of pins, in microns
proc sinks_middle {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [microns [expr {$sum_x / [llength $iterms]}]] [microns [expr {$sum_y / [llength $iterms]}]]
}

# Pins split into groups around their means (k-means), seeded by slices from
# west to east
proc group_sinks {iterms count} {
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
  }}} $iterms]
  set size [expr {int(ceil([llength $sorted] / double($count)))}]
  set middles {}
  for {set k 0} {$k < $count} {incr k} {
    lappend middles [sinks_middle [lrange $sorted [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]]
  }
  for {set pass 0} {$pass < 10} {incr pass} {
    set groups [dict create]
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $middles $k] middle_x middle_y
        set distance [expr {abs([microns $x] - $middle_x) + abs([microns $y] - $middle_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      dict lappend groups $best $iterm
    }
    set middles [lmap k [lsort -integer [dict keys $groups]] {sinks_middle [dict get $groups $k]}]
  }
  lmap k [lsort -integer [dict keys $groups]] {dict get $groups $k}
}

# ------------------------------------------------------------------------------
# Regional gates and enable registers
# ------------------------------------------------------------------------------

# Each partition's two gates stand in the rows just below its clock pins, the
# clk_core gate to the west and the clk_pcie gate to the east, each with its
# enable inverter and register on its far side.
set partitions  [lmap name $partition_names {$block findInst $name}]
set partition_y [microns [[[lindex $partitions 0] getBBox] yMin]]
set gate_y      [expr {$partition_y - $gate_depth}]

set gates [dict create clk_core {} clk_pcie {}]
set fixed_cells {}
foreach partition $partitions {
  foreach pin {clk_core clk_pcie} side {-1 1} {
    set gate [regional_gate $partition $pin]
    set pin_x [lindex [box_centre [[$partition findITerm $pin] getBBox]] 0]
    set width [microns [[$gate getMaster] getWidth]]
    set x [expr {$side < 0 ? $pin_x - 0.3 - $width : $pin_x + 0.3}]
    place_at $gate $x $gate_y
    lappend fixed_cells $gate
    set edge [expr {$side < 0 ? $x : $x + $width}]
    foreach cell [enable_cells $gate] {
      set width [microns [[$cell getMaster] getWidth]]
      set x [expr {$side < 0 ? $edge - 0.2 - $width : $edge + 0.2}]
      place_at $cell $x $gate_y
      lappend fixed_cells $cell
      set edge [expr {$side < 0 ? $x : $x + $width}]
    }
    dict lappend gates $pin [list $gate [expr {$side < 0 ? $pin_x - 1.0 : $pin_x + 1.0}] $gate_y]
  }
}

# The reorder read side's gate stands above the middle of the macros whose
# read clocks it drives, just clear of their north edge.
set mux_core [clock_mux clk_core]
set rob_gate ""
foreach iterm [[output_net $mux_core] getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]] || [$iterm isOutputSignal]} {
    continue
  }
  set macros {}
  foreach load [[output_net $inst] getITerms] {
    set master [[$load getInst] getMaster]
    if {[$master isBlock] && [$master getName] ne $partition_master} {
      lappend macros [$load getInst]
    }
  }
  if {[llength $macros]} {
    set rob_gate $inst
    set rob_macros $macros
  }
}
if {$rob_gate eq ""} {
  error "trunk: no gate of clk_core drives the reorder macros"
}
set sum_x 0.0
set top_y 0.0
foreach macro $rob_macros {
  set box [$macro getBBox]
  set sum_x [expr {$sum_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  set top_y [expr {max($top_y, [microns [$box yMax]])}]
}
set rob_x [expr {$sum_x / [llength $rob_macros]}]
set rob_y [expr {$top_y + 2.0 * $macro_row_halo}]
place_at $rob_gate $rob_x $rob_y
lappend fixed_cells $rob_gate
set edge $rob_x
foreach cell [enable_cells $rob_gate] {
  set width [microns [[$cell getMaster] getWidth]]
  set edge [expr {$edge - 0.2 - $width}]
  place_at $cell $edge $rob_y
  lappend fixed_cells $cell
}
puts [format "trunk: reorder gate %s at %.1f %.1f for %d macros" [$rob_gate getName] $rob_x $rob_y [llength $rob_macros]]

# ------------------------------------------------------------------------------
# Pins on the track grid
# ------------------------------------------------------------------------------

# The floorplan centres these pins on the die's edge, half outside it and off
# their layer's tracks, where the detailed router can reach them only with
# metal outside the die. Each keeps its layer and size and moves to the
# nearest track of its layer, its outer edge on the die's edge.
foreach name {clk_core clk_pcie pcie_rst_n} {
  set box    [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set layer  [$box getTechLayer]
  set width  [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set grid   [$block findTrackGrid $layer]
  if {[$box xMin] < 0} {
    lassign [$grid getGridPatternY 0] start count pitch
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set track  [expr {$start + round(double($middle - $start) / $pitch) * $pitch}]
    set place  [list [microns [expr {$width / 2}]] [microns $track]]
  } else {
    lassign [$grid getGridPatternX 0] start count pitch
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set track  [expr {$start + round(double($middle - $start) / $pitch) * $pitch}]
    set place  [list [microns $track] [microns [expr {$height / 2}]]]
  }
  place_pin -pin_name $name -layer [$layer getName] -location $place \
    -pin_size [list [microns $width] [microns $height]]
}

# ------------------------------------------------------------------------------
# Clock muxes at their pins
# ------------------------------------------------------------------------------

# Each mux stands beside its pin, so the trunk starts there in both modes.
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
lassign [port_centre clk_core] pin_x pin_y
set mux_core_xy [list [expr {$core_x0 + 0.5}] $pin_y]
lassign [port_centre clk_pcie] pin_x pin_y
set mux_pcie [clock_mux clk_pcie]
set mux_pcie_xy [list $pin_x [expr {$core_y0 + 0.5}]]

# Placed by the placer, the clk_fab mux stood 80 um from its pin, and the
# port's own wire reached it at 116 ps of slew (run 120).
lassign [port_centre clk_fab] pin_x pin_y
set mux_fab [clock_mux clk_fab]
set mux_fab_xy [list [expr {$core_x0 + 0.5}] $pin_y]

foreach mux [list $mux_core $mux_pcie $mux_fab] xy [list $mux_core_xy $mux_pcie_xy $mux_fab_xy] {
  place_at $mux {*}$xy
  lappend fixed_cells $mux
  set select [[driver_of [[$mux findITerm B2] getNet]] getInst]
  place_at $select [expr {[lindex $xy 0] + 1.0}] [lindex $xy 1]
}

# ------------------------------------------------------------------------------
# Trunks
# ------------------------------------------------------------------------------

# A trunk runs from its mux to the centre of its gates, then to two nodes,
# one between each pair of partitions, and a leg up to each gate. Every gate
# of a clock sits behind the same number of buffers. The top's own registers
# and the reorder macros' write clocks move to a leaf root at the centre,
# whose tree the clock tree stage builds.
set leaf_roots {}
foreach port {clk_core clk_pcie} {
  set net [[$block findBTerm $port] getNet]
  trunk_rules $net
  lappend trunk_nets $net
}
foreach clock {clk_core clk_pcie} mux [list $mux_core $mux_pcie] xy [list $mux_core_xy $mux_pcie_xy] \
    depth [list $trunk_core_depth $trunk_pcie_depth] {
  set root [output_net $mux]
  set trunk_y [expr {$partition_y - $depth}]
  set clock_gates [lsort -real -index 1 [dict get $gates $clock]]
  set centre_x [expr {([lindex $clock_gates 0 1] + [lindex $clock_gates end 1]) / 2.0}]

  # Loads off the mux before the trunk is built
  set gate_insts [lmap item $clock_gates {lindex $item 0}]
  if {$clock eq "clk_core"} {
    lappend gate_insts $rob_gate
  }
  set leaves {}
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ni $gate_insts} {
      lappend leaves $iterm
    }
  }

  # Mux to centre. The first buffer stands at the mux, whose AO22 is too weak
  # for a trunk segment.
  lassign $xy mux_x mux_y
  set start [new_buffer ${clock}_trunk_0 $trunk_buffer [expr {$mux_x + 1.0}] $mux_y $root]
  lappend taps [list ${clock}_trunk [expr {$mux_x + 1.0}] $mux_y $start]
  set path [list $mux_x $mux_y $mux_x $trunk_y $centre_x $trunk_y]
  set centre [buffer_line ${clock}_trunk $path [stages_for $path] $start]

  # Nodes and legs, west pair and east pair
  set node_stages 0
  set leg_stages  0
  foreach pair [list [lrange $clock_gates 0 1] [lrange $clock_gates 2 3]] side {west east} {
    set node_x [expr {([lindex $pair 0 1] + [lindex $pair 1 1]) / 2.0}]
    set path [list $centre_x $trunk_y $node_x $trunk_y]
    set node_stages [stages_for $path]
    set node [buffer_line ${clock}_${side} $path $node_stages $centre]
    foreach item $pair {
      lassign $item gate gate_x gate_y
      set path [list $node_x $trunk_y $gate_x $trunk_y $gate_x [expr {$gate_y - 2 * $row_height}]]
      set leg_stages [stages_for $path]
      set leg [buffer_line ${clock}_leg[lsearch $clock_gates $item] $path $leg_stages $node]
      move_pin [$gate findITerm CLK] $leg
    }
  }

  # The reorder read side's gate, behind as many buffers as the others
  if {$clock eq "clk_core"} {
    set path [list $centre_x $trunk_y $rob_x $trunk_y $rob_x [expr {$rob_y + 2 * $row_height}]]
    set leg [buffer_line ${clock}_reorder $path [expr {$node_stages + $leg_stages}] $centre]
    move_pin [$rob_gate findITerm CLK] $leg
  }

  # Leaf roots at the middle of each group of the top's own registers, each
  # reached by a line of its own from the nearest buffer between the mux and
  # the centre. A group far from the centre is then not later than the
  # partitions' registers before its tree is built.
  puts [format "trunk: %s from %.1f %.1f, centre %.1f %.1f" $clock $mux_x $mux_y $centre_x $trunk_y]
  set index 0
  foreach group [group_sinks $leaves [dict get $leaf_groups $clock]] {
    lassign [sinks_middle $group] middle_x middle_y
    set best ""
    foreach tap $taps {
      lassign $tap line tap_x tap_y tap_net
      if {$line ne "${clock}_trunk"} {
        continue
      }
      set distance [expr {abs($tap_x - $middle_x) + abs($tap_y - $middle_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $tap
        set best_distance $distance
      }
    }
    lassign $best line tap_x tap_y tap_net

    # The line starts with a buffer at the tap, so that the trunk sees the
    # same small load wherever a group is tapped.
    set path [list $tap_x $tap_y $middle_x $tap_y $middle_x $middle_y]
    set line [new_buffer ${clock}_tap${index}_0 $trunk_buffer $tap_x [expr {$tap_y + 2 * $row_height}] $tap_net]
    set stages [expr {[stages_for $path] - 1}]
    if {$stages > 0} {
      set line [buffer_line ${clock}_tap$index $path $stages $line]
    }
    set leaf [new_buffer ${clock}_leaf_$index $cts_root_buffer $middle_x $middle_y $line 1]
    foreach iterm $group {
      move_pin $iterm $leaf
    }
    lappend leaf_roots $clock [$leaf getName]
    puts [format "trunk: %s leaf root %d at %.1f %.1f, %d registers, tapped at %.1f %.1f" \
      $clock $index $middle_x $middle_y [llength $group] $tap_x $tap_y]
    incr index
  }
}

# ------------------------------------------------------------------------------
# Balance of the gates
# ------------------------------------------------------------------------------

set_propagated_clock [all_clocks]

proc late_arrival {scene clock iterm} {
  lindex [rise_arrival $scene $clock [get_pins [$iterm getName]]] 1
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# A buffer goes ahead of the earliest of the pins until all lie within one
# step of one another. Returns the spread that is left.
proc balance_pins {scene clock iterms name steps_max} {
  for {set step 0} {1} {incr step} {
    estimate_legal
    set arrivals [lmap iterm $iterms {late_arrival $scene $clock $iterm}]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    if {$spread < $::gate_balance_ps || $step >= $steps_max} {
      return $spread
    }
    set earliest [lindex $iterms [lsearch -real $arrivals [tcl::mathfunc::min {*}$arrivals]]]
    lassign [box_centre [$earliest getBBox]] x y
    set net [new_buffer ${name}_$step $::gate_balance_buffer $x [expr {$y - 2 * $::row_height}] [$earliest getNet]]
    move_pin $earliest $net
  }
}

set gate_pins [dict create]
foreach clock {clk_core clk_pcie} {
  dict set gate_pins $clock [lmap item [dict get $gates $clock] {[lindex $item 0] findITerm CLK}]
}
dict lappend gate_pins clk_core [$rob_gate findITerm CLK]

foreach clock {clk_core clk_pcie} {
  set spread [balance_pins slow $clock [dict get $gate_pins $clock] ${clock}_balance $gate_balance_max]
  puts [format "trunk: %s gates within %.1f ps at the slow corner" $clock $spread]
}

# The earlier clock is delayed at its mux, so that in shift mode, where both
# trunks carry the scan clock, each partition's two ports are reached
# together, as its own trees are balanced for.
for {set step 0} {$step < $gate_balance_max} {incr step} {
  estimate_legal
  set core_mean [mean [lmap iterm [dict get $gate_pins clk_core] {late_arrival slow clk_core $iterm}]]
  set pcie_mean [mean [lmap iterm [dict get $gate_pins clk_pcie] {late_arrival slow clk_pcie $iterm}]]
  set gap [expr {$core_mean - $pcie_mean}]
  if {abs($gap) < $gate_balance_ps / 2.0} {
    break
  }
  set mux [expr {$gap > 0 ? $mux_pcie : $mux_core}]
  set root [output_net $mux]
  set loads {}
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [box_centre [$mux getBBox]] x y
  set net [new_buffer [expr {$gap > 0 ? "clk_pcie" : "clk_core"}]_delay_$step $gate_balance_buffer \
    [expr {$x + 2.0}] $y $root]
  foreach iterm $loads {
    move_pin $iterm $net
  }
}
puts [format "trunk: clk_pcie gates %.1f ps from the clk_core gates" [expr {-$gap}]]

# ------------------------------------------------------------------------------
# Scan clock
# ------------------------------------------------------------------------------

# scan_clk enters on the west edge, beside the clk_core and clk_fab muxes,
# and runs along the west and south edges to the clk_pcie mux. The two near
# muxes are first levelled with each other, then wait behind a common chain
# until the clk_core gates are reached with the clk_pcie gates in shift mode.
set scan_net [[$block findBTerm scan_clk] getNet]
lassign [port_centre scan_clk] pin_x pin_y

# A buffer at the pin keeps the port's long wire off the line: the line's
# first buffers had 160 ps of slew at the slow corner behind the port's
# driver (run 102).
set scan_net [new_buffer scan_clk_port $trunk_buffer [expr {$core_x0 + 0.5}] $pin_y $scan_net]
lassign $mux_pcie_xy mux_x mux_y
set path [list [expr {$core_x0 + 0.5}] $pin_y [expr {$core_x0 + 0.5}] [expr {$mux_y + 1.0}] [expr {$mux_x - 2.0}] [expr {$mux_y + 1.0}]]
set line [buffer_line scan_clk_trunk $path [stages_for $path] $scan_net]
move_pin [$mux_pcie findITerm A1] $line

# The near muxes take a folded line of the same buffers down the west edge
# and back, about as long as the line to the clk_pcie mux, so that the two
# scale alike between corners. Small steps then take up the rest.
set near_pins [list [$mux_core findITerm A1] [$mux_fab findITerm A1]]
set fold [new_buffer scan_clk_fold_1 $trunk_buffer [expr {$core_x0 + 1.5}] [expr {$mux_y + 1.0}] $scan_net]
lassign [box_centre [[lindex $near_pins 0] getBBox]] x y
set fold [new_buffer scan_clk_fold_2 $trunk_buffer [expr {$x + 1.0}] [expr {$y - 1.0}] $fold]
foreach iterm $near_pins {
  move_pin $iterm $fold
}

set_mode shift
set_propagated_clock [all_clocks]
balance_pins shift_slow scan_clk $near_pins scan_clk_near $gate_balance_max

# The gap is the mean of both corners', since the chain and the trunks scale
# apart between them and hold binds at the fast corner.
proc shift_gap {} {
  estimate_legal
  set gaps {}
  foreach scene {shift_slow shift_fast} {
    set core [lmap iterm [dict get $::gate_pins clk_core] {late_arrival $scene scan_clk $iterm}]
    set pcie [lmap iterm [dict get $::gate_pins clk_pcie] {late_arrival $scene scan_clk $iterm}]
    lappend gaps [expr {[mean $pcie] - [mean $core]}]
  }
  mean $gaps
}

# Delays go on one side only, and stop once a step would pass the other.
set gap [shift_gap]
set pins [expr {$gap > 0 ? $near_pins : [list [$mux_pcie findITerm A1]]}]
lassign [box_centre [[lindex $pins 0] getBBox]] x y
for {set step 0} {$step < $scan_balance_max && abs($gap) > $gate_balance_ps / 2.0} {incr step} {
  set net [new_buffer scan_clk_delay_$step $gate_balance_buffer [expr {$x + 2.0 + 0.5 * $step}] [expr {$y + 1.0}] \
    [[lindex $pins 0] getNet]]
  foreach iterm $pins {
    move_pin $iterm $net
  }
  set last $gap
  set gap [shift_gap]
  if {$gap * $last < 0} {
    break
  }
}

# A last step that passed further than it started is taken back.
if {[info exists last] && $gap * $last < 0 && abs($gap) > abs($last)} {
  set buffer [lindex $trunk_cells end]
  set input [[$buffer findITerm A] getNet]
  foreach iterm $pins {
    move_pin $iterm $input
  }
  odb::dbNet_destroy [lindex $trunk_nets end]
  odb::dbInst_destroy $buffer
  set trunk_cells [lrange $trunk_cells 0 end-1]
  set trunk_nets  [lrange $trunk_nets 0 end-1]
  set gap [shift_gap]
}
puts [format "trunk: in shift mode the clk_pcie gates are %.1f ps from the clk_core gates" $gap]
set_mode func

# ------------------------------------------------------------------------------
# Routing rules and legal places
# ------------------------------------------------------------------------------

foreach net $trunk_nets {
  $net setDoNotTouch 1
}

global_connect
detailed_placement
check_placement -verbose
foreach inst [concat $trunk_cells $fixed_cells] {
  $inst setPlacementStatus LOCKED
  $inst setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_trunk trunk
puts "trunk: [llength $trunk_cells] trunk cells, [llength $trunk_nets] trunk nets, leaf roots $leaf_roots"

write_db  $results/trunk.odb
write_def $results/trunk.def
