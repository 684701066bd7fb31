# ==============================================================================
# place.tcl
# Global placement, scan stitching and legal placement
# ==============================================================================

source flow/load_views.tcl

read_db $results/floorplan.odb
read_constraints $level_sdc_func
source $rc_file
set_dont_use $dont_use

# No sign-off limit times crosstalk, so the top's repair leaves it alone.
if {!$crosstalk_repair} {
  skip_crosstalk_repair
}

# The kit's clock wire value is for a thin layer, and the trunk and legs run
# on M5 and M6.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -virtual_cts -density $place_density

# Chains go in by location once the flops have their places.
source flow/scan_chains.tcl
stitch_scan_chains $scan_chain_count 1

# The lockup latches join the supplies.
global_connect

# ------------------------------------------------------------------------------
# Repair and legal placement
# ------------------------------------------------------------------------------

# Case analysis holds scan_en in functional mode, and plain repair would leave
# its ten thousand scan and gate pins on one net, so the held ports get trees
# too.
estimate_parasitics -placement
repair_held_ports
detailed_placement
check_placement -verbose

# Repair during global placement can buffer the scan inputs that the stitch
# then takes away, which leaves chains of inverters or buffers with no load,
# and some with no driver either. They go once the cells are legal, so that
# the others keep their places (170 at the top in run 075, 13 in the
# partition in run 028).
set removed 1
while {$removed} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(INV|BUF|HB|CKINV)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  if {$removed} {
    puts "place: $removed unconnected inverters and buffers removed"
  }
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

estimate_parasitics -placement
source flow/report_timing.tcl
report_stage place

write_db  $results/placed.odb
write_def $results/placed.def
write_verilog $results/placed.v
