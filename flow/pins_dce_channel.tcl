# ==============================================================================
# pins_dce_channel.tcl
# Partition ports on the south edge
# ==============================================================================

# The clock ports stand at the middle of the south edge, where the top's
# regional gates meet them. Every other port follows on M3 and M5.
set middle [expr {$die_width / 2.0}]
place_pin -pin_name clk_core -layer $pin_clock_layer -location [list [expr {$middle - 1.0}] 0]
place_pin -pin_name clk_pcie -layer $pin_clock_layer -location [list [expr {$middle + 1.0}] 0]

# The egress bus stands west of the clock ports and the input ports east of
# them, the order of release 1.1's layout. Left to the pin placer, the order
# follows the netlist; in run 119 it put the egress bus east, which drew the
# top's egress into the bus band below channel 2.
set egress_ports {}
set input_ports  {}
set other_ports  {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {clk_core clk_pcie} || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match eg_* $name]} {
    lappend egress_ports $name
  } elseif {[string match in_* $name]} {
    lappend input_ports $name
  } else {
    lappend other_ports $name
  }
}
set_io_pin_constraint -region [format "bottom:0-%.3f" [expr {$middle - 2.0}]] -pin_names $egress_ports
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$middle + 2.0}] $die_width] \
  -pin_names $input_ports
set_io_pin_constraint -region bottom:* -pin_names $other_ports

place_pins -hor_layers M4 -ver_layers $pin_layers \
  -min_distance 1 -min_distance_in_tracks -corner_avoidance 2 \
  -exclude left:* -exclude right:* -exclude top:*
