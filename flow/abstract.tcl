# ==============================================================================
# abstract.tcl
# Placed partition's outline and slow-corner timing view
# ==============================================================================

source flow/load_views.tcl

read_db $results/placed.odb

# The view is written without the ports' driving cell, which it would count
# into every arc.
set ::sdc_for_views 1
read_sdc $level_sdc_func
source $rc_file
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $results/${design_top}.lef
write_timing_model -library_name ${design_top}_slow $results/${design_top}_slow.lib
