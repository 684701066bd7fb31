# ==============================================================================
# load_corners.tcl
# Views of one level at the slow and fast corners
# ==============================================================================

source flow/settings/platform.tcl
source flow/settings/$::env(FLOW_LEVEL).tcl
source flow/settings/backend.tcl

set results $::env(FLOW_RESULTS)

# The router's own commands, behind procedures of the tools' hook file
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Hardened partitions at the top, with a timing view for each corner
proc block_libs {corner} {
  if {![info exists ::env(FLOW_BLOCK_LIBS)]} {
    return {}
  }
  return [list [dict get $::env(FLOW_BLOCK_LIBS) $corner]]
}
if {[info exists ::env(FLOW_BLOCK_VIEWS)]} {
  foreach {lef lib} $::env(FLOW_BLOCK_VIEWS) {
    read_lef $lef
  }
}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Repair after the tree judges setup and hold at both corners in one session.
# The macros have one typical view, which both corners read.
define_corners slow fast
foreach role {slow fast} corner {SS FF} {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $role $lib
  }
  foreach lib [concat $macro_libs [block_libs $corner]] {
    read_liberty -corner $role $lib
  }
}

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# Functional mode takes the corners above, and shift mode gets a scene at each
# corner of its own, so that every repair sees both modes. Once the tree is
# built the clocks are propagated, and reading the files again moves the port
# budgets onto the registers' mean arrival.
proc read_modes {} {
  read_sdc -mode func $::level_sdc_func

  # The scenes come before the file, whose port budgets need them.
  set scenes [lmap scene [sta::scenes] {$scene name}]
  foreach role {slow fast} corner {SS FF} {
    if {"shift_$role" ni $scenes} {
      set_mode shift
      define_scene shift_$role -mode shift \
        -liberty [concat [corner_libs $corner] $::macro_libs [block_libs $corner]]
    }
  }
  read_sdc -mode shift $::level_sdc_shift

  # The clock-pin slew is judged on every pin of the tree, buffers and gates
  # as well as registers, so the whole clock path is limited.
  foreach mode {shift func} {
    set_mode $mode
    set_max_transition $::cts_max_slew -clock_path [all_clocks]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
}
