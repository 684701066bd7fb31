# ==============================================================================
# load_views.tcl
# Technology, cell and macro views of one level
# ==============================================================================

source flow/settings/platform.tcl
source flow/settings/$::env(FLOW_LEVEL).tcl

set results $::env(FLOW_RESULTS)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

foreach lib [corner_libs SS] {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}

# Hardened partitions at the top
if {[info exists ::env(FLOW_BLOCK_VIEWS)]} {
  foreach {lef lib} $::env(FLOW_BLOCK_VIEWS) {
    read_lef $lef
    read_liberty $lib
  }
}
