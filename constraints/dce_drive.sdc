# ==============================================================================
# dce_drive.sdc
# Drivers and loads at the ports of every level
# ==============================================================================

# The timing views of a hardened block are written without the driver, because
# the view would count its delay into every arc.
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

set_load $port_load_ff [all_outputs]
