# ==============================================================================
# pdn_dce_top.tcl
# Top power grid, mesh and partition connections
# ==============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M9 strap places come from the macro script, which sets the reorder
# macros under them.

# ------------------------------------------------------------------------------
# Core grid and mesh
# ------------------------------------------------------------------------------

# Rails and M5/M6 straps stop at the partitions, whose own grid covers them.
# The M8/M9 mesh spans the die and is fed at the bumps on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -pitch $pdn_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -pitch $pdn_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
  -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid core -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing \
  -pitch $pdn_m6_pitch -offset $pdn_m6_offset
add_pdn_stripe -grid core -layer M8 -width $pdn_mesh_width -spacing $pdn_mesh_spacing \
  -pitch $pdn_mesh_pitch -offset [expr {$pdn_mesh_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width $pdn_mesh_width -spacing $m9_space \
  -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default via arrays break the spacing rules above M6.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $pdn_m6_m9_cut -max_columns 1 \
  -dont_use_vias widePWR
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_m8_m9_cut

# ------------------------------------------------------------------------------
# Partitions and reorder macros
# ------------------------------------------------------------------------------

# The partitions' M6 supply pins meet the M9 straps through stacked vias.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch $pdn_m6_m9_cut -max_columns 1 \
  -dont_use_vias widePWR

define_pdn_grid -name reorder -voltage_domains CORE -macro -cells $macro_master \
  -halo [list $macro_row_halo $macro_row_halo $macro_row_halo $macro_row_halo]
add_pdn_connect -grid reorder -layers {M4 M5}
