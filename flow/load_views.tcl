# ==============================================================================
# load_views.tcl
# Technology, cell and macro views of one level
# ==============================================================================

source flow/settings/platform.tcl
source flow/settings/$::env(FLOW_LEVEL).tcl

set results $::env(FLOW_RESULTS)

# The router's own commands, behind procedures of the tools' hook file
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# The slow corner unless a stage names another, as the views of the other
# corners are written one session each.
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
foreach lib [corner_libs $corner] {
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

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The timer only warns of a query that matches nothing and drops the line, so
# the flow reads constraints through read_constraints, which makes it an
# error. Each pattern is tried alone, so one wrong name in a list fails too.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_query {command args} {
  set options  {}
  set patterns {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-quiet -of_objects}} {
      return [loose_$command {*}$args]
    }
    if {$word in {-filter -hsc}} {
      lappend options $word [lindex $args [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  foreach pattern $patterns {
    if {![llength [loose_$command -quiet {*}$options $pattern]]} {
      error "constraints: $command $pattern matches nothing"
    }
  }
  return [loose_$command {*}$args]
}

proc read_constraints {file} {
  foreach command $::strict_queries {
    rename ::$command ::loose_$command
    interp alias {} ::$command {} ::strict_query $command
  }
  set failed [catch {read_sdc $file} message]
  foreach command $::strict_queries {
    interp alias {} ::$command {}
    rename ::loose_$command ::$command
  }
  if {$failed} {
    error $message
  }
}
