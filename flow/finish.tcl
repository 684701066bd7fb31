# ==============================================================================
# finish.tcl
# Final DEF and netlist of the routed level
# ==============================================================================

source flow/load_views.tcl

# The top's last database is its ECO stage's.
set database [expr {[info exists ::env(FLOW_DATABASE)] ? $::env(FLOW_DATABASE) : "routed"}]
read_db $results/$database.odb

# Sign-off and the GDS merge read the layout as DEF, which the open tools can
# also read.
write_def     $results/final.def
write_verilog $results/final.v
