# ==============================================================================
# floorplan.tcl
# Outline, scan swap, macros, pins, taps and power grid
# ==============================================================================

source flow/load_views.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $design_top
read_constraints $level_sdc_func
source $rc_file
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Sized from the netlist with every flop already counted as its scan twin, so
# that the swap below does not move the utilisation.
proc scan_twin {master} {
  set name [$master getName]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(.*)$} $name -> size flavour]} {
    set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$twin ne "NULL"} {
      return $twin
    }
  }
  return $master
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [scan_twin [$inst getMaster]]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# An estimate stands in while the netlist is still smaller than the plan.
if {[info exists ::env(FLOW_CELL_AREA_UM2)] && $::env(FLOW_CELL_AREA_UM2) ne ""} {
  set cell_area [expr {max($cell_area, $::env(FLOW_CELL_AREA_UM2))}]
}

source flow/outline_$design_top.tcl

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $fp_core_margin $fp_core_margin \
               [expr {$fp_core_margin + $core_width}] [expr {$fp_core_margin + $core_height}]]
source $track_file

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

source flow/scan_chains.tcl
source flow/scan_swap.tcl

# ------------------------------------------------------------------------------
# Macros and pins
# ------------------------------------------------------------------------------

source flow/macros_$design_top.tcl
source flow/pins_$design_top.tcl

# ------------------------------------------------------------------------------
# Taps and power grid
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo
source flow/pdn_$design_top.tcl
pdngen

# Tracks that the chip above keeps for itself
if {[info exists reserved_layer]} {
  source flow/reserve_tracks.tcl
}

check_power_grid -net VDD
check_power_grid -net VSS

set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_design_area
write_db  $results/floorplan.odb
write_def $results/floorplan.def
write_verilog $results/floorplan.v
