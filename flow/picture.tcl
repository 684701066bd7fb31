# ==============================================================================
# picture.tcl
# Picture of a placed level from its DEF
# ==============================================================================

source flow/settings/platform.tcl
source flow/settings/$::env(FLOW_LEVEL).tcl

set results $::env(FLOW_RESULTS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[info exists ::env(FLOW_BLOCK_VIEWS)]} {
  foreach {lef lib} $::env(FLOW_BLOCK_VIEWS) {
    read_lef $lef
  }
}
read_def $results/placed.def

# Cells and macros only: the layers would cover the whole core at this size.
save_image -width $picture_width -display_option {Layers/* false} $::env(FLOW_PICTURE)
