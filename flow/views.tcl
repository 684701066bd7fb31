# ==============================================================================
# views.tcl
# Routed partition's outline and timing view of one corner
# ==============================================================================

source flow/load_views.tcl

# The top's last database is its ECO stage's.
set database [expr {[info exists ::env(FLOW_DATABASE)] ? $::env(FLOW_DATABASE) : "routed"}]
read_db $results/$database.odb

# The view is written without the ports' driving cell, which it would count
# into every arc, and with the ports' budgets on the built tree.
set ::sdc_for_views 1
set ::clock_tree_built 1
read_constraints $level_sdc_func

# scan_en stays free in the view, so that the gated scan outputs keep their
# arcs and the top can time its scan ports in both modes. The top holds
# scan_en by case analysis in its own functional mode.
unset_case_analysis [get_ports scan_en]
source $rc_file
set views $results/views
file mkdir $views
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/${design_top}_$corner.spef
read_spef $views/${design_top}_$corner.spef

set role [dict get {SS slow TT typical FF fast} $corner]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/${design_top}.lef
}
write_timing_model -library_name ${design_top}_$role $views/${design_top}_$role.lib
