# ==============================================================================
# views.tcl
# Routed level's outline and timing view of one corner and mode
# ==============================================================================

source flow/load_views.tcl

# The top's last database is its ECO stage's.
set database [expr {[info exists ::env(FLOW_DATABASE)] ? $::env(FLOW_DATABASE) : "routed"}]
read_db $results/$database.odb
set block [ord::get_db_block]

set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]

# The view is written without the ports' driving cell, which it would count
# into every arc, and with the ports' budgets on the built tree.
set ::sdc_for_views 1
set ::clock_tree_built 1
read_constraints [set level_sdc_$mode]

# scan_en stays free in the functional view, so that the gated scan outputs
# keep their arcs and the top can time its scan ports in both modes. The top
# holds scan_en by case analysis in its own functional mode. The shift view
# keeps scan_en at 1, as the shift constraints set it.
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}

# The partition's shift constraints put one scan clock on both clock ports.
# A view relates every arc of a clock to one pin, so the clk_pcie side would
# take clk_core's pin and lose its clock pin. The clock is kept on its first
# port, and each other port gets a clock of the same period. The scan clock
# has the default waveform.
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] < 2} {
    continue
  }
  set name   [get_name $clock]
  set period [get_property $clock period]
  create_clock -name $name -period $period [lindex $sources 0]
  foreach source [lrange $sources 1 end] {
    create_clock -name ${name}_[get_name $source] -period $period $source
  }
}

source $rc_file
set views $results/views
file mkdir $views
set_propagated_clock [all_clocks]

# The functional session of each corner extracts the wires, and the shift
# session of the same corner reads them back.
set spef $views/${design_top}_$corner.spef
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

set role [dict get {SS slow TT typical FF fast} $corner]
set name [expr {$mode eq "func" ? "${design_top}_$role" : "${design_top}_${mode}_$role"}]
write_timing_model -library_name $name $views/$name.lib

# The view's arcs count from the clock pins, insertion included. The port
# budgets count from the mean arrival at the level's own registers, which the
# outside must match to keep them, so it is stated beside the view.
set lines [list "# $name: mean clock arrival at the registers of $design_top, in ps"]
foreach clock [all_clocks] {
  lappend lines [format "%-16s %8.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
set channel [open $views/${name}_clocks.txt w]
puts $channel [join $lines \n]
close $channel

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The functional session of the slow corner writes it.
set lef $views/${design_top}.lef
set reserved [expr {[info exists reserved_layer] && $mode eq "func" && $corner eq "SS"}]
if {$mode eq "func" && $corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $lef
}

# ------------------------------------------------------------------------------
# Reserved tracks in the outline
# ------------------------------------------------------------------------------

# The writer covers each layer that the level uses with one obstruction, which
# would also close the chip's reserved M7 tracks. The M7 obstruction is cut
# into strips that leave each reserved track open by the layer's width and
# spacing on either side, as the floorplan blocked it for the level's wires.
proc microns {value} {
  set text [format %.4f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
  return [string trimright [string trimright $text 0] .]
}

proc reserved_tracks {layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tracks {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
      lappend tracks [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return [lsort -integer -unique $tracks]
}

if {$reserved} {
  set layer  [[ord::get_db_tech] findLayer $reserved_layer]
  set die    [$block getDieArea]
  set tracks [reserved_tracks $layer]
  if {[llength $tracks] < 2} {
    error "views: [llength $tracks] reserved $reserved_layer tracks found in the database"
  }
  set period [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  foreach left [lrange $tracks 0 end-1] right [lrange $tracks 1 end] {
    if {$right - $left != $period} {
      error "views: reserved $reserved_layer tracks at $left and $right break the period of $period"
    }
  }

  set half_window [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set bottom [microns [$die yMin]]
  set top    [microns [$die yMax]]
  set strips {}
  set x [$die xMin]
  foreach track $tracks {
    set open [expr {$track - $half_window}]
    if {$open > $x} {
      lappend strips "     RECT  [microns $x] $bottom [microns $open] $top ;"
    }
    set x [expr {$track + $half_window}]
  }
  if {$x < [$die xMax]} {
    lappend strips "     RECT  [microns $x] $bottom [microns [$die xMax]] $top ;"
  }

  set channel [open $lef]
  set text [read $channel]
  close $channel
  set pattern "\n    LAYER $reserved_layer ;\n\\s+RECT\[^;\]*;\n"
  set obstructions [string first "\n  OBS\n" $text]
  if {$obstructions < 0 || ![regexp -indices -start $obstructions $pattern $text whole]} {
    error "views: no $reserved_layer obstruction in $lef"
  }
  lassign $whole first last
  set text "[string range $text 0 $first]    LAYER $reserved_layer ;\n[join $strips \n]\n[string range $text [expr {$last + 1}] end]"

  # The tracks are also stated ahead of the macro.
  set note [list \
    "# Reserved $reserved_layer tracks: [llength $tracks], every $reserved_every of the layer, at" \
    "# x = [microns [lindex $tracks 0]] + k * [microns $period] um for k = 0 to [expr {[llength $tracks] - 1}]," \
    "# over the full height. They carry no wire of $design_top, and the" \
    "# obstruction leaves each open [microns [expr {2 * $half_window}]] um wide about its centre."]
  set at [string first "MACRO $design_top" $text]
  set text "[string range $text 0 [expr {$at - 1}]][join $note \n]\n\n[string range $text $at end]"

  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
  puts "views: $reserved_layer obstruction cut into [llength $strips] strips around [llength $tracks] reserved tracks"
}
