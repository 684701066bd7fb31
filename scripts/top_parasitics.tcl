# ==============================================================================
# top_parasitics.tcl
# Netlist and wires of the top from a stage database
# ==============================================================================

source flow/load_views.tcl
source flow/settings/backend.tcl

set database $::env(STA_TOP_DB)
set out      $::env(STA_OUT)

if {![file readable $database]} {
  puts "FAIL  top database $database not readable"
  exit 1
}
read_db $database
file mkdir $out

# The constraints name the clock nets, which take the wire value of the layer
# that the trees run on.
read_constraints $level_sdc_func
source $rc_file
set_wire_rc -clock -layer $cts_wire_layer
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# Nets held constant by case analysis get no estimate, and shift mode times
# the scan enable tree, so the test inputs are freed first.
unset_case_analysis [get_ports {scan_mode scan_en scan_clk}]

# Ideal clock nets get no estimate either.
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# A routed database is extracted, an earlier one estimated from the placement.
# Both corners read the same file, as the kit has one set of layer values.
if {$::env(STA_TOP_EXTRACT)} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/dce_top.spef
} else {
  estimate_parasitics -placement -spef_file $out/dce_top.spef
}
write_verilog $out/dce_top.v

set channel [open $out/source.txt w]
puts $channel "database $database"
close $channel
puts "top parasitics: $out/dce_top.spef from $database"
