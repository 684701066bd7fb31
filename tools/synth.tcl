# ==============================================================================
# synth.tcl
# Synthesis of one level at the slow corner
# ==============================================================================

# The make fragment sets SYNTH_TOP, SYNTH_FILES, SYNTH_SDC and SYNTH_OUT, and
# may set SYNTH_DEFINES, SYNTH_BLACKBOXES and SYNTH_VIEWS (Liberty of hardened
# blocks).
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top      [setting SYNTH_TOP]
set out      [setting SYNTH_OUT]
set lib_dir  [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]/lib/NLDM
set_thread_count [setting FLOW_THREADS 1]
file mkdir $out

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# SS corner, RVT first so that it sets the units. SLVT is left to the router's
# repair, which keeps it under the specification's share of cells.
foreach vt {RVT LVT} tag {R L} {
  foreach group {SIMPLE INVBUF AO OA} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Macros and hardened blocks last
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
foreach view [setting SYNTH_VIEWS] {
  read_liberty $view
}

# DFFHQx4 has no scan twin. Scan flops come in at the floorplan, and the
# fractional and x1p sizes are barred as in the kit's own flow.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

set rtl_options [list -top $top]
foreach define [setting SYNTH_DEFINES] {
  lappend rtl_options -define $define
}
foreach box [setting SYNTH_BLACKBOXES] {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}[setting SYNTH_FILES]

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------

# Registers stay as written, so that sign-off pairs every one with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

# ------------------------------------------------------------------------------
# Constraints and synthesis
# ------------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

synthesize -stages $out/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_netlist $out/synth.v
write_register_record $out/registers.tsv
write_hints $out/hints
report_results           > $out/synth_results.rpt
report_cell_usage -flat  > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
report_check_types       > $out/synth_electrical.rpt
