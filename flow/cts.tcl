# ==============================================================================
# cts.tcl
# Clock trees, macro clock pins and repair at both corners
# ==============================================================================

source flow/load_corners.tcl
source flow/report_clocks.tcl
source flow/report_corners.tcl
source flow/report_timing.tcl

read_db $results/placed.odb
read_modes
source $rc_file
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock ports on the track grid
# ------------------------------------------------------------------------------

# The floorplan leaves each clock port centred on the die's edge, off the M5
# track grid, where the detailed router can only reach it with metal outside
# the die. The port keeps its size and moves to the nearest track, its lower
# edge on the die's edge.
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_clock_layer]]
set track_start [lindex [$grid getGridPatternX 0] 0]
set track_pitch [lindex [$grid getGridPatternX 0] 2]
set dbu [$block getDbUnitsPerMicron]
foreach name {clk_core clk_pcie} {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set width  [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set track  [expr {$track_start + round(double($middle - $track_start) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $name -layer $pin_clock_layer \
    -location [list [expr {double($track) / $dbu}] [expr {$height / 2.0 / $dbu}]] \
    -pin_size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every port that switches gets a buffer of its own beside it, so that the
# top sees one known cell at each pin. The clock ports get their tree's root
# buffer, and the test inputs held by case analysis keep their own trees.
buffer_ports -inputs -outputs

# The kit's clock wire value is for a thin layer, and the trees run on M5.
set_wire_rc -clock -layer $cts_wire_layer

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder would put the history macros on a tree of their own, clocked
# well before the registers that feed them, and hold repair would then pay in
# buffers on every macro input. Their pins come off now and join the register
# tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend macro_clocks $pin [$pin getNet]
  $pin disconnect
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -max_skew $cts_max_skew -max_slew $cts_max_slew

# ------------------------------------------------------------------------------
# Macro clock pins on the register tree
# ------------------------------------------------------------------------------

# Each macro gets a buffer of its own beside its clock pin, fed from the leaf
# net of the nearest register or clock gate above the gates. The buffer stands
# level with the clock gates, so the macro is clocked with the registers behind
# them and never lands behind a gate itself.
foreach {pin root} $macro_clocks {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  set leaf ""
  set leaf_distance ""
  foreach net [clock_nets $root 0] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal] || ![regexp {^(DFF|SDF|ICG)} $master]} {
        continue
      }
      lassign [$inst getLocation] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$leaf eq "" || $distance < $leaf_distance} {
        set leaf $net
        set leaf_distance $distance
      }
    }
  }

  # A micron off the macro's edge, on the side of its pins
  set macro [$pin getInst]
  set macro_box [$macro getBBox]
  set side [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  set buffer_x [expr {double($x) / $dbu + $side * 1.0}]
  set buffer_y [expr {double($y) / $dbu}]

  $pin connect $leaf
  insert_buffer -buffer_cell $macro_clock_buffer \
    -load_pins [get_pins [$pin getName]] -location [list $buffer_x $buffer_y] \
    -buffer_name macro_clock -net_name macro_clock
  puts [format "cts: %s clocked from %s, %.1f um from its nearest sink" [$macro getName] [$leaf getName] \
    [expr {double($leaf_distance) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Balance of the two trees
# ------------------------------------------------------------------------------

# In shift mode scan_clk drives both clock ports, so the few clk_pcie
# registers, clocked some 190 ps before the clk_core tree, would miss hold
# towards it and at every egress port. Buffers at the clk_pcie root delay that
# tree to the mean arrival of clk_core at the slow corner.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_mean [mean_late_arrival slow clk_core]
for {set step 0} {$step < $balance_steps_max} {incr step} {
  set gap [expr {$core_mean - [mean_late_arrival slow clk_pcie]}]
  if {$gap < $balance_step_ps / 2.0} {
    break
  }
  insert_buffer -buffer_cell $balance_buffer -net [get_nets clk_pcie] \
    -buffer_name clk_pcie_delay -net_name clk_pcie_delay
  estimate_parasitics -placement
}
puts [format "cts: clk_pcie delayed by %d buffers, %.1f ps from clk_core's mean" $step $gap]

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_modes
set_mode func
estimate_parasitics -placement

report_clock_tree cts_built

# ------------------------------------------------------------------------------
# Repair and legal placement
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_tree cts
report_stage cts
report_corners cts

write_db  $results/cts.odb
write_def $results/cts.def
