# ==============================================================================
# pins_dce_top.tcl
# Top pins by side, and the chip's reserved M7 tracks
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock pins
# ------------------------------------------------------------------------------

# clk_core enters on M6 at the middle of the west edge, where the trunk starts.
# clk_pcie and its reset stand at the middle of the south edge.
set middle_x [expr {$die_width / 2.0}]
set middle_y [expr {$die_height / 2.0}]
place_pin -pin_name clk_core   -layer $core_clock_layer -location [list 0 $middle_y]
place_pin -pin_name clk_pcie   -layer M5 -location [list [expr {$middle_x - 1.0}] 0]
place_pin -pin_name pcie_rst_n -layer M5 -location [list [expr {$middle_x + 1.0}] 0]

# ------------------------------------------------------------------------------
# Sides
# ------------------------------------------------------------------------------

set gap 10.0
set west_half [format "bottom:0-%.3f" [expr {$middle_x - $gap}]]
set east_half [format "bottom:%.3f-%.3f" [expr {$middle_x + $gap}] $die_width]

set ingress_ports {}
set egress_ports  {}
set west_ports    {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {clk_core clk_pcie pcie_rst_n}} {
    continue
  }
  if {[string match s_axi_* $name]} {
    lappend ingress_ports $name
  } elseif {[string match m_axi_* $name]} {
    lappend egress_ports $name
  } else {
    lappend west_ports $name
  }
}
set_io_pin_constraint -region $west_half -pin_names $ingress_ports
set_io_pin_constraint -region $east_half -pin_names $egress_ports
set_io_pin_constraint -region left:*     -pin_names $west_ports

place_pins -hor_layers $west_pin_layers -ver_layers $south_pin_layers \
  -min_distance 1 -min_distance_in_tracks -corner_avoidance 2 \
  -exclude top:* -exclude right:*
