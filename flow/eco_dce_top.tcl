# ==============================================================================
# eco_dce_top.tcl
# Routed top's scan_en and scan_mode trees rebuffered, and other slow nets mended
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

# Repair and hold repair also put clock inverters and hold cells on these
# trees. A walk that stopped at them missed 16 scan enables at 1.12 ns
# (run 075).
proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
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

# Case analysis holds these ports in both modes, and the timer gives a held
# net no transition of its own, so an INVx1 driving 33 fF read 0 ps at its
# output where sign-off reads 490 (run 076). The ports are freed while the
# trees are read and held again afterwards.
proc free_test_inputs {} {
  foreach port $::eco_ports {
    unset_case_analysis [get_ports $port]
  }
}

proc hold_test_inputs {} {
  foreach port $::eco_ports {
    set_case_analysis 0 [get_ports $port]
  }
}

proc pin_slew {iterm} {
  set slew [get_property [get_pins [pin_name $iterm]] slew_max]
  if {![string is double -strict $slew]} {
    error "eco: no slew on [pin_name $iterm]"
  }
  return $slew
}

# Every net of a tree from its port through repeaters, each as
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

free_test_inputs
set over_before [report_trees $results/eco_trees_before.txt]
puts "eco: $over_before test input pins over $eco_max_distance um or $eco_max_slew ps"

# ------------------------------------------------------------------------------
# Load groups
# ------------------------------------------------------------------------------

# Far or slow loads of one net are gathered around the first of them within
# the radius, and each group gets a buffer at its middle.
proc load_groups {entry max_distance max_slew} {
  lassign $entry net driver_x driver_y loads
  set net_groups {}
  foreach load $loads {
    lassign $load iterm x y distance slew
    if {$distance <= $max_distance && $slew <= $max_slew} {
      continue
    }
    set placed 0
    for {set i 0} {$i < [llength $net_groups]} {incr i} {
      lassign [lindex $net_groups $i] first_x first_y members
      if {abs($x - $first_x) + abs($y - $first_y) <= $::eco_group_radius * $::dbu} {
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
  set groups {}
  foreach group $net_groups {
    lappend groups [list $net $driver_x $driver_y [lindex $group 2]]
  }
  return $groups
}

set groups {}
set tree_net_names {}
foreach port $eco_ports {
  foreach entry [tree_nets $port] {
    lappend tree_net_names [[lindex $entry 0] getName]
    lappend groups {*}[load_groups $entry $eco_max_distance $eco_max_slew]
  }
}
hold_test_inputs
puts "eco: [llength $groups] load groups on the test input trees"

# Other signal nets whose routed wire takes a load over the limit, less the
# margin, are buffered the same way, by the slew alone. Repair on the
# extracted wires gave new nets no wire and put a buffer beside a driver 46
# fF of wire away from its load (run 076).
proc net_entry {net} {
  lassign [driver_point $net] driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($::dbu)}]
    lappend loads [list $iterm $x $y $distance [pin_slew $iterm]]
  }
  return [list $net $driver_x $driver_y $loads]
}

# Sign-off limits the driver's own pin as well as the loads (rebuffer13447/Y
# at 336 ps, run 076). A pin whose slew cannot be read is counted, and the
# stage stops on it after the repair.
proc slow_nets {max_slew skip} {
  set found {}
  set ::unread {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getName] in $skip} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[catch {pin_slew $iterm} slew]} {
        lappend ::unread [pin_name $iterm]
        continue
      }
      if {$slew > $max_slew} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

remove_fillers
global_route -start_incremental

# A slow net's driver is first sized up within its family (the same name
# but for the drive, and the same threshold voltage), to the smallest size
# that brings every load under the slew, read on the routed wires. A driver
# that no size mends keeps its cell, and its loads get buffers.
proc stronger_masters {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)(_ASAP7_75t_[A-Z]+)$} $name -> family drive flat suffix]} {
    return {}
  }
  set found {}
  for {set size [expr {$drive + 1}]} {$size <= 20} {incr size} {
    foreach variant [list "" f] {
      set candidate ${family}x${size}${variant}${suffix}
      if {[[ord::get_db] findMaster $candidate] eq "NULL"} {
        continue
      }
      set barred 0
      foreach pattern $::dont_use {
        if {[string match $pattern $candidate]} {
          set barred 1
        }
      }
      if {!$barred} {
        lappend found $candidate
      }
    }
  }
  return $found
}

proc net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set worst [expr {max($worst, [pin_slew $iterm])}]
  }
  return $worst
}

proc size_driver {net max_slew} {
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [$driver isDoNotTouch] || [[$driver getMaster] getType] ne "CORE"} {
    return ""
  }
  set original [[$driver getMaster] getName]
  foreach candidate [stronger_masters $driver] {
    replace_cell [$driver getName] $candidate
    if {[net_worst_slew $net] <= $max_slew} {
      return $driver
    }
  }
  replace_cell [$driver getName] $original
  return ""
}

set other_max_slew [expr {$eco_max_slew * (1.0 - $eco_slew_margin / 100.0)}]
set other_nets [slow_nets $other_max_slew $tree_net_names]
puts [format "eco: %d other nets over %.0f ps, %d loads unread" [llength $other_nets] $other_max_slew [llength $::unread]]
set resized {}
set other_groups 0
foreach net $other_nets {
  set inst [size_driver $net $other_max_slew]
  if {$inst ne ""} {
    lappend resized $inst
    continue
  }
  set net_groups [load_groups [net_entry $net] 1e9 $other_max_slew]
  incr other_groups [llength $net_groups]
  lappend groups {*}$net_groups
}
puts "eco: [llength $resized] drivers sized up, [llength $groups] load groups in all"

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------

# The trunk stage marks the gates, their enable registers and the clock muxes
# dont_touch. The mark is lifted for each insertion and set again, as a buffer
# ahead of a pin leaves its cell as it is. Instances and nets share the
# netlist's name space, so the new ones take different words, to which the
# router appends a number.
proc add_buffer {iterms x y {master ""}} {
  if {$master eq ""} {
    set master $::eco_buffer
  }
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
  set inst [insert_buffer -buffer_cell $master -load_pins $pins \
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

# A group farther than one hop from its driver is reached by a chain of
# buffers spaced evenly between them.
proc buffer_groups {groups} {
  global dbu eco_hop_length touched_nets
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
}

set added_insts {}
set intended {}
set touched_nets {}
buffer_groups $groups
puts "eco: [llength $added_insts] buffers on [dict size $touched_nets] nets"
set buffers $added_insts
foreach inst $resized {
  if {$inst ni $added_insts} {
    lappend added_insts $inst
  }
}


# ------------------------------------------------------------------------------
# Legalisation and routing
# ------------------------------------------------------------------------------

# Every other cell is locked, so that only the new and resized cells move.
proc legalise {moved} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The old wires of every net that lost or gained pins, or whose cells moved,
# go, and the new nets start without any.
proc reroute {moved touched drc_file} {
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets rerouted"

  set trunk_nets [trunk_nets]
  hold_trunk_routes $trunk_nets
  set clock_nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getName] ni $trunk_nets} {
      lappend clock_nets [$net getName]
    }
  }
  route_nets_on_layers $::clock_layers [get_nets $clock_nets]
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment $::signal_layers $::top_route_adjustment
  global_route -end_incremental
  detailed_route -output_drc $drc_file -verbose 1
}

proc extract {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::results/eco.spef
  foreach scene {slow fast shift_slow shift_fast} {
    read_spef -corner $scene $::results/eco.spef
  }
}

legalise $added_insts

set worst_move 0.0
foreach entry $intended {
  lassign $entry inst x y
  lassign [$inst getLocation] placed_x placed_y
  set move [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
  set worst_move [expr {max($worst_move, $move)}]
}
puts [format "eco: new buffers moved at most %.1f um in legalisation" $worst_move]

reroute $added_insts $touched_nets $results/eco_drc.rpt
extract

# ------------------------------------------------------------------------------
# Second round
# ------------------------------------------------------------------------------

# The new wires can leave a few other nets, new ones among them, over the
# limit itself. Their drivers are sized up once more, where a size mends
# them, and routed again.
proc tree_net_names {} {
  set names {}
  foreach port $::eco_ports {
    foreach entry [tree_nets $port] {
      lappend names [[lindex $entry 0] getName]
    }
  }
  return $names
}

hold_test_inputs
set still [slow_nets $eco_max_slew [tree_net_names]]
puts "eco: [llength $still] other nets over $eco_max_slew ps after the first round"
if {[llength $still]} {
  global_route -start_incremental
  set resized {}
  foreach net $still {
    set inst [size_driver $net $other_max_slew]
    if {$inst ne ""} {
      lappend resized $inst
    }
  }
  puts "eco: [llength $resized] drivers sized up in the second round"

  # A net that no size mends, such as the first hop from a partition's port
  # to the first round's buffers, gets a buffer right at its driver.
  set added_insts {}
  set intended {}
  set touched_nets {}
  foreach net $still {
    if {[net_worst_slew $net] <= $eco_max_slew} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    lassign [driver_point $net] driver_x driver_y
    add_buffer $loads $driver_x $driver_y
    dict set touched_nets [$net getName] 1
  }
  puts "eco: [llength $added_insts] buffers at drivers in the second round"
  legalise [concat $resized $added_insts]
  reroute [concat $resized $added_insts] $touched_nets $results/eco_drc.rpt
  extract
}

# ------------------------------------------------------------------------------
# Hold cells on late crossings
# ------------------------------------------------------------------------------

# Hold repair before detailed routing can leave a chain of hold cells at a D
# pin that a bounded crossing also reaches, and on the routed wires that
# crossing can miss its bound (eg_addr[23] of u_channel0 into
# u_egress.spare[633] by 11.7 ps, run 122). Each endpoint under the ECO's
# setup target loses the hold cell next to its D pin while its hold slack,
# in both modes at both corners, keeps the top's hold margin after the
# cell's delay.
proc endpoint_slack {pin path_delay mode scene} {
  set_mode $mode
  set paths [find_timing_paths -path_delay $path_delay -to [get_pins $pin] -corner $scene]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc late_endpoints {} {
  set_mode func
  set pins {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $::eco_setup_target] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  return $pins
}

proc hold_cell_at {pin} {
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match HB* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc remove_hold_cell {inst} {
  set in_net  [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return [$in_net getName]
}

for {set round 1} {$round <= $eco_hold_cell_rounds} {incr round} {
  set late [late_endpoints]
  set doomed {}
  foreach pin $late {
    set inst [hold_cell_at $pin]
    if {$inst eq ""} {
      continue
    }
    set hold 1e9
    foreach {mode scene} {func fast func slow shift shift_fast shift_slow} {
      set hold [expr {min($hold, [endpoint_slack $pin min $mode $scene])}]
    }
    if {$hold >= $top_hold_margin + $eco_hold_cell_delay} {
      lappend doomed $inst
    }
  }
  set_mode func
  puts "eco: round $round, [llength $late] late endpoints, [llength $doomed] hold cells taken out"
  if {![llength $doomed]} {
    break
  }
  global_route -start_incremental
  set touched_nets {}
  foreach inst $doomed {
    dict set touched_nets [remove_hold_cell $inst] 1
  }
  reroute {} $touched_nets $results/eco_drc.rpt
  extract
}

# ------------------------------------------------------------------------------
# Hold on the scan inputs
# ------------------------------------------------------------------------------

# The scan inputs' budgets count from a reference register that sign-off
# picks on its own timing. It timed scan_in[17] into u_dispatch.frontier_bin[79]
# from 25.9 ps later than this stage does and missed hold in shift mode at FF
# by 2.1 ps (run 122). A scan input's first flop whose hold slack here is
# under the target gets a hold cell at its scan input pin.
set_mode shift
set added_insts {}
set intended {}
set touched_nets {}
foreach path [find_timing_paths -from [get_ports scan_in*] -path_delay min -group_path_count 100 \
                -endpoint_path_count 1 -corner shift_fast -slack_max $eco_port_hold_target] {
  puts [format "eco: %s to %s, hold %.1f ps" [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
  lassign [$iterm getAvgXY] found x y
  dict set touched_nets [[$iterm getNet] getName] 1
  add_buffer [list $iterm] $x $y $eco_port_hold_cell
}
set_mode func
puts "eco: [llength $added_insts] hold cells on scan inputs"
if {[llength $added_insts]} {
  global_route -start_incremental
  legalise $added_insts
  reroute $added_insts $touched_nets $results/eco_drc.rpt
  extract
}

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

extract
report_clock_tree eco
report_trunk eco
report_stage eco
report_corners eco

free_test_inputs
set over_after [report_trees $results/eco_trees_after.txt]
hold_test_inputs
set other_after [slow_nets $eco_max_slew [tree_net_names]]
puts "eco: [llength $other_after] other nets over $eco_max_slew ps after the repair"
if {[llength $::unread]} {
  error "eco: no slew on [llength $::unread] loads, among them [lrange $::unread 0 9]"
}
if {[llength $other_after]} {
  error "eco: other nets still over $eco_max_slew ps: [lmap net $other_after {$net getName}]"
}
puts "eco: $over_after test input pins over $eco_max_distance um or $eco_max_slew ps after the repair"
if {$over_after} {
  error "eco: $over_after test input pins still over, see eco_trees_after.txt"
}
