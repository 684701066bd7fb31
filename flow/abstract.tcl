# ==============================================================================
# abstract.tcl
# Placed partition's outline and timing view of one corner
# ==============================================================================

source flow/load_views.tcl

read_db $results/placed.odb

# The view is written without the ports' driving cell, which it would count
# into every arc.
set ::sdc_for_views 1
read_constraints $level_sdc_func
source $rc_file
estimate_parasitics -placement

set role [dict get {SS slow TT typical FF fast} $corner]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/${design_top}.lef
}
write_timing_model -library_name ${design_top}_$role $results/${design_top}_$role.lib
