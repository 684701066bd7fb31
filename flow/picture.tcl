# ==============================================================================
# picture.tcl
# Picture of a placed or routed level from its DEF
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
set def [expr {[info exists ::env(FLOW_PICTURE_DEF)] ? $::env(FLOW_PICTURE_DEF) : "$results/placed.def"}]
read_def $def

# Cells and macros only: the layers would cover the whole core at this size.
# A routed level shows its clock nets on the clock layers instead of cells.
if {[info exists ::env(FLOW_PICTURE_CLOCKS)]} {
  set options [list {Layers/* false} {Instances/Physical/* false} {Nets/Signal false} \
    {Nets/Power false} {Nets/Ground false}]
  foreach layer $::env(FLOW_PICTURE_CLOCKS) {
    lappend options [list Layers/$layer true]
  }
} else {
  set options [list {Layers/* false}]
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -width $picture_width {*}$arguments $::env(FLOW_PICTURE)
