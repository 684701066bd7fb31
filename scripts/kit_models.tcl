# ==============================================================================
# kit_models.tcl
# Kit cell models for netlist simulations
# ==============================================================================

# The kit's models are read where they lie. They cover only the regular-Vt
# cells, so every other Vt flavour that a netlist uses gets a wrapper around
# the regular cell of the same function.
set kit_model_folder [file join $::env(FLOW_HOME) platforms asap7 verilog stdcell]

proc kit_model_files {} {
  set files [lsort [glob -nocomplain -directory $::kit_model_folder asap7sc7p5t_*.v]]
  if {![llength $files]} {
    error "no cell models in $::kit_model_folder"
  }
  lappend files [file join $::kit_model_folder empty.v]
  return $files
}

# Ports of every modelled cell: a list of {direction name} in header order.
proc kit_cell_ports {} {
  set ports [dict create]
  foreach path [kit_model_files] {
    set channel [open $path]
    set module ""
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^module\s+(\w+)\s*(?:\(([^)]*)\))?} $line -> module names]} {
        dict set ports $module order [lmap name [split $names ,] {string trim $name}]
        continue
      }
      if {$module ne "" && [regexp {^\s*(input|output)\s+([^;]+);} $line -> direction names]} {
        foreach name [split $names ,] {
          dict set ports $module direction [string trim $name] $direction
        }
      }
    }
    close $channel
  }
  return $ports
}

# Writes the wrappers that the netlists need and returns every model file.
proc write_kit_models {netlists wrapper_file} {
  set ports [kit_cell_ports]
  set used [dict create]
  foreach path $netlists {
    set channel [open $path]
    foreach {- cell} [regexp -all -line -inline {^\s*(\w+_ASAP7_75t_\w+)\s} [read $channel]] {
      dict set used $cell 1
    }
    close $channel
  }

  set channel [open $wrapper_file w]
  puts $channel "// Vt flavours wrapped around the regular-Vt models"
  foreach cell [lsort [dict keys $used]] {
    if {[dict exists $ports $cell]} {
      continue
    }
    if {![regexp {^(\w+_ASAP7_75t_)(L|SL)$} $cell -> stem]} {
      close $channel
      error "no model of cell $cell"
    }
    set regular ${stem}R
    if {![dict exists $ports $regular]} {
      close $channel
      error "no model of cell $cell or of $regular"
    }
    set order [dict get $ports $regular order]
    if {![llength $order]} {
      puts $channel "module $cell;\nendmodule\n"
      continue
    }
    puts $channel "module $cell ([join $order {, }]);"
    foreach name $order {
      puts $channel "  [dict get $ports $regular direction $name] $name;"
    }
    set connections [lmap name $order {string cat ".$name" "($name)"}]
    puts $channel "  $regular u_cell ([join $connections {, }]);"
    puts $channel "endmodule\n"
  }
  close $channel
  return [concat [kit_model_files] [list $wrapper_file]]
}
