# ==============================================================================
# mesh_dce_top.tcl
# Places of the top's M9 supply straps
# ==============================================================================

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

