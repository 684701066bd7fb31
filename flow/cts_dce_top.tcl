# ==============================================================================
# cts_dce_top.tcl
# Leaf trees below the trunks, macro clock pins and repair
# ==============================================================================

source flow/load_corners.tcl
source flow/report_clocks.tcl
source flow/report_corners.tcl
source flow/report_timing.tcl

read_db $results/trunk.odb
read_modes
source $rc_file
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc clock_mux_output {port} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[string match AO22* [[[$iterm getInst] getMaster] getName]]} {
      return [output_net [$iterm getInst]]
    }
  }
  error "cts: no clock mux behind $port"
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

buffer_ports -inputs -outputs
set_wire_rc -clock -layer $cts_wire_layer

# The trunk stage moved the gates, their enable registers and the clk_pcie
# mux far from where placement buffered their test inputs, so scan_en and
# scan_mode get their trees again.
estimate_parasitics -placement
repair_held_ports

# The trunks' layers hold for one session, and the estimates price the trunk
# nets by them.
route_nets_on_layers $trunk_layers [get_nets [trunk_nets]]

# ------------------------------------------------------------------------------
# Tree roots
# ------------------------------------------------------------------------------

# The trunk stage leaves one leaf root for each fast clock. clk_fab has no
# trunk and its tree starts at its mux. The reorder read side's gate drives
# the macros' read clocks.
set leaf_roots {}
foreach net [$block getNets] {
  if {[regexp {^(clk_core|clk_pcie)_leaf_\d+$} [$net getName] -> clock]} {
    lappend leaf_roots $clock [$net getName]
  }
}
lappend leaf_roots clk_fab [[clock_mux_output clk_fab] getName]
set tree_nets [lmap {clock name} $leaf_roots {set name}]

foreach gate [regional_gates] {
  set net [[$gate findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [$master getName] ne $partition_master} {
      lappend tree_nets [$net getName]
      break
    }
  }
}
puts "cts: trees on [join $tree_nets {, }]"

# The units' own gates sit on the leaf roots. Their trees are built with the
# rest of each leaf tree, so that the gated registers are balanced with the
# free ones.
set leaf_gates {}
set regional [regional_gates]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $regional} {
    lappend leaf_gates $inst
  }
}
puts "cts: [llength $leaf_gates] leaf gates"

# ------------------------------------------------------------------------------
# Macro write clocks off the tree
# ------------------------------------------------------------------------------

# The reorder macros' write clocks sit on a clk_pcie leaf root. The tree
# builder would clock them level with the ingress registers that write them,
# and hold repair would then pay for their 50 ps of input hold in buffers on
# every macro input. They come off now and are hung on a leaf root below.
set root_names {}
foreach {clock name} $leaf_roots {
  if {$clock eq "clk_pcie"} {
    lappend root_names $name
  }
}
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $partition_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] in $root_names} {
      lappend macro_clocks $iterm $net
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $macro_clocks] / 2}] macro clock pins off the leaf roots"

# ------------------------------------------------------------------------------
# Leaf trees
# ------------------------------------------------------------------------------

# The tree builder balances the branches behind gates only below a clock's
# source, and a list of nets would leave each gate's tree on its own. The
# trunk must stay as it is, so for this step each root's driver becomes the
# source of a clock of its own, and the modes are read again afterwards.
foreach mode {shift func} {
  set_mode $mode
  delete_clock -all
}
foreach name $tree_nets {
  set driver [driver_iterm [$block findNet $name]]
  create_clock -name root_$name -period 1000 [get_pins [$driver getName]]
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -max_skew $cts_max_skew -max_slew $cts_max_slew
delete_clock -all
read_modes
set_mode func
route_nets_on_layers $trunk_layers [get_nets [trunk_nets]]

# ------------------------------------------------------------------------------
# Macro write clocks on the leaf roots
# ------------------------------------------------------------------------------

# The write clocks of the macros nearest each clk_pcie leaf root share a
# buffer west of the middle of their pins, and each write clock then gets a
# buffer of its own a micron off its pin. The macros are clocked a tree's depth ahead of
# the ingress registers that write them, which their 50 ps of input hold
# needs, and the write has the rest of the 2 ns cycle. With only the buffer
# at the pin, up to 117 um of wire to each macro had hung on the root net,
# with 145 ps of slew at the buffers' inputs (run 102). They are hung before
# the roots are delayed, so that the delay takes in their load.
set macro_groups [dict create]
foreach {pin old_root} $macro_clocks {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach {clock name} $leaf_roots {
    if {$clock ne "clk_pcie"} {
      continue
    }
    set net [$block findNet $name]
    lassign [[[driver_iterm $net] getInst] getLocation] root_x root_y
    set distance [expr {abs($root_x - $x) + abs($root_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  dict lappend macro_groups $best $pin
  puts [format "cts: %s clocked from %s, %.1f um off" [[$pin getInst] getName] $best \
    [expr {double($best_distance) / $dbu}]]
}

dict for {name pins} $macro_groups {
  set net [$block findNet $name]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    $pin connect $net
    set box [$pin getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $pins]
  insert_buffer -buffer_cell $macro_group_buffer -load_pins [lmap pin $pins {get_pins [$pin getName]}] \
    -location [list [expr {$sum_x / $count / $dbu - $macro_group_offset}] [expr {$sum_y / $count / $dbu}]] \
    -buffer_name macro_group -net_name macro_group

  # The macros' pins face west
  foreach pin $pins {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    insert_buffer -buffer_cell $macro_clock_buffer \
      -load_pins [get_pins [$pin getName]] -location [list [expr {double($x) / $dbu - 1.0}] [expr {double($y) / $dbu}]] \
      -buffer_name macro_clock -net_name macro_clock
  }
}
detailed_placement

# ------------------------------------------------------------------------------
# Leaf trees level with the partitions
# ------------------------------------------------------------------------------

# Late arrival at the sinks of a tree below a root net. One sink in eight is
# read by default, which gives the mean within a picosecond at a fraction of
# the time.
proc tree_arrivals {scene clock root {every 8}} {
  set arrivals {}
  set count 0
  foreach net [clock_nets $root 1] {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] || [regexp {^(BUF|INV|ICG)} [$master getName]]} {
        continue
      }
      if {[incr count] % $every} {
        continue
      }
      set times [rise_arrival $scene $clock [get_pins [$iterm getName]]]
      if {[llength $times]} {
        lappend arrivals [lindex $times 1]
      }
    }
  }
  return $arrivals
}

# Midpoint of the partition's own tree at a clock pin, from the first entry
# of the clock tree path tables of its slow view, with the late derate
proc block_tree_midpoint {pin} {
  set channel [open [dict get $::env(FLOW_BLOCK_LIBS) SS]]
  set text [read $channel]
  close $channel
  set at [string first "pin(\"$pin\")" $text]
  set total 0.0
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $text $at]
    set at [string first "values(\"" $text $at]
    scan [string range $text [expr {$at + 8}] [expr {$at + 30}]] %f value
    set total [expr {$total + $value}]
  }
  expr {1.05 * $total / 2.0}
}

# A delay buffer beside the root's driver takes over all of the root's
# loads. The trunk's cells are held as they are, so the buffer is made here
# rather than by the repair commands.
proc insert_delay {net name step} {
  if {$net eq "NULL" || $net eq ""} {
    error "cts: no root net for $name"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  lassign [$driver getLocation] x y
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $::leaf_delay_buffer] ${name}_delay_${step}_buffer]
  $inst setLocation [expr {$x + round(0.54 * $step * $::dbu)}] [expr {$y + round($::row_height * $::dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${name}_delay_$step]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  global_connect
  detailed_placement
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clk_core and clk_pcie leaves move to the mean arrival of the partitions'
# registers: the mean arrival at the partitions' pins plus the midpoint of
# the partition's own tree.
set targets {}
foreach clock {clk_core clk_pcie} {
  set pins [lmap partition $partition_names {get_pins $partition/$clock}]
  set port_mean [mean [lmap pin $pins {lindex [rise_arrival slow $clock $pin] 1}]]
  dict set targets $clock [expr {$port_mean + [block_tree_midpoint $clock]}]
}
foreach {clock name} $leaf_roots {
  if {$clock eq "clk_fab"} {
    continue
  }
  set target [dict get $targets $clock]
  set root [$block findNet $name]
  for {set step 0} {$step < $leaf_steps_max} {incr step} {
    set gap [expr {$target - [mean [tree_arrivals slow $clock $root]]}]
    if {$gap < $leaf_step_ps / 2.0} {
      break
    }
    insert_delay $root $name $step
    estimate_parasitics -placement
  }
  puts [format "cts: %s leaves %.1f ps from the partitions' mean of %.1f ps, %d delay buffers" \
    $name [expr {-$gap}] $target $step]
}

# In shift mode scan_clk reaches every tree, so clk_fab's few registers are
# delayed to the clk_core leaves, or hold repair would pay at each crossing
# into them.
set target [dict get $targets clk_core]
set root [$block findNet [lindex $leaf_roots end]]
for {set step 0} {$step < $leaf_steps_max} {incr step} {
  set gap [expr {$target - [mean [tree_arrivals slow clk_fab $root]]}]
  if {$gap < $leaf_step_ps / 2.0} {
    break
  }
  insert_delay $root clk_fab $step
  estimate_parasitics -placement
}
puts [format "cts: clk_fab leaves %.1f ps from the clk_core target, %d delay buffers" [expr {-$gap}] $step]

# ------------------------------------------------------------------------------
# Macro read clocks ahead of dispatch
# ------------------------------------------------------------------------------

# The reorder read side's gate stands on the trunk, far ahead of dispatch, so
# its tree is delayed at the gate's output to the same lead.
set target [expr {[dict get $targets clk_core] - $macro_clock_lead}]
foreach name $tree_nets {
  set net [$block findNet $name]
  set driver [[driver_iterm $net] getInst]
  if {![string match ICG* [[$driver getMaster] getName]] || $driver in $leaf_gates} {
    continue
  }
  set pins [gate_block_pins $driver]
  for {set step 0} {$step < $leaf_steps_max} {incr step} {
    set arrivals {}
    foreach iterm $pins {
      lappend arrivals [lindex [rise_arrival slow clk_core [get_pins [$iterm getName]]] 1]
    }
    if {![llength [join $arrivals]]} {
      error "cts: no clk_core arrival at the pins behind [$driver getName]"
    }
    set gap [expr {$target - [mean [join $arrivals]]}]
    if {$gap < $leaf_step_ps / 2.0} {
      break
    }
    insert_delay $net reorder $step
    estimate_parasitics -placement
  }
  puts [format "cts: reorder read clocks %.1f ps from %.1f ps, %d delay buffers" [expr {-$gap}] $target $step]
}

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_modes
set_mode func
estimate_parasitics -placement

report_clock_tree cts_built
report_trunk cts_built

# ------------------------------------------------------------------------------
# Repair and legal placement
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $top_hold_margin
set_dont_use $hold_buffers
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_tree cts
report_trunk cts
report_stage cts
report_corners cts

write_db  $results/cts.odb
write_def $results/cts.def
