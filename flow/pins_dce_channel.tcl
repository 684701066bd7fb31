# ==============================================================================
# pins_dce_channel.tcl
# Partition ports on the south edge
# ==============================================================================

# The clock ports stand at the middle of the south edge, where the top's
# regional gates meet them. Every other port follows on M3 and M5.
set middle [expr {$die_width / 2.0}]
place_pin -pin_name clk_core -layer $pin_clock_layer -location [list [expr {$middle - 1.0}] 0]
place_pin -pin_name clk_pcie -layer $pin_clock_layer -location [list [expr {$middle + 1.0}] 0]

set other_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name ni {clk_core clk_pcie} && [$bterm getSigType] ni {POWER GROUND}} {
    lappend other_ports $name
  }
}
set_io_pin_constraint -region bottom:* -pin_names $other_ports

place_pins -hor_layers M4 -ver_layers $pin_layers \
  -min_distance 1 -min_distance_in_tracks -corner_avoidance 2 \
  -exclude left:* -exclude right:* -exclude top:*
