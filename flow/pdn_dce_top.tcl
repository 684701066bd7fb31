# ==============================================================================
# pdn_dce_top.tcl
# Top power grid, mesh and partition connections
# ==============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Strap places
# ------------------------------------------------------------------------------

# Every third M7 track is the chip's, so a stack from M6 to M9 fits only as a
# single column of cuts on a free M7 track between two reserved ones. The M9
# pitch and the gap between a VDD and a VSS strap are whole periods of the
# reserved tracks, and each strap is centred on a free track.
set tech      [[ord::get_db] getTech]
lassign [[$block findTrackGrid [$tech findLayer $reserved_layer]] getGridPatternX 0] \
  track_origin track_count track_step
set period    [expr {$reserved_every * $track_step}]
set core_x0   [[$block getCoreArea] xMin]
set width     [expr {round($pdn_mesh_width * $dbu)}]
set m9_pitch  [expr {round($pdn_mesh_pitch * $dbu / $period) * $period}]
set m9_pair   [expr {int(ceil(($pdn_mesh_width + $pdn_mesh_spacing) * $dbu / $period)) * $period}]

# A strap that crosses a partition's edge meets its pins only in part, and
# the stack there would sit off the free tracks. The pairs therefore go into
# the widest gap between the partitions' edges, taken modulo the pitch.
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    lappend edges [expr {[$box xMin] % $m9_pitch}] [expr {[$box xMax] % $m9_pitch}]
  }
}
set edges [lsort -integer $edges]
lappend edges [expr {[lindex $edges 0] + $m9_pitch}]
set gap_start 0
set gap_size  0
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  if {$right - $left > $gap_size} {
    set gap_start $left
    set gap_size  [expr {$right - $left}]
  }
}
if {$gap_size < $m9_pair + $width} {
  error "pdn: no gap of [expr {($m9_pair + $width) / double($dbu)}] um between partition edges"
}

# The offset places a strap's centre line, here the first VDD strap's.
set wanted    [expr {$gap_start + ($gap_size - $m9_pair) / 2}]
set track     [expr {round(double($wanted - $track_origin) / $track_step)}]
while {$track % $reserved_every == 0} {
  incr track
}
set m9_first  [expr {$track_origin + $track * $track_step}]
set m9_offset [expr {(($m9_first - $core_x0) % $m9_pitch) / double($dbu)}]
set m9_pitch  [expr {$m9_pitch / double($dbu)}]
set m9_space  [expr {$m9_pair / double($dbu) - $pdn_mesh_width}]
puts [format "pdn: M9 straps at %.3f + n x %.3f um, pair gap %.3f um" $m9_offset $m9_pitch $m9_space]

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
