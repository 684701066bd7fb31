# ==============================================================================
# finish.tcl
# Final DEF and netlist of the routed level
# ==============================================================================

source flow/load_views.tcl

read_db $results/routed.odb

# Sign-off and the GDS merge read the layout as DEF, which the open tools can
# also read.
write_def     $results/final.def
write_verilog $results/final.v
