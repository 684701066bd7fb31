# ==============================================================================
# platform.tcl
# ASAP7 views, cells and wire values of the flow
# ==============================================================================

set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

set tech_lef     $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs    [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs   [list $lef_dir/fakeram_256x64.lef $lef_dir/fakeregfile_128x64.lef]

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

# The slow corner judges placement. Every flavour is loaded so that repair can
# reach SLVT where a path needs it.
proc corner_libs {corner} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {SIMPLE INVBUF AO OA} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend files $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}
set macro_libs   [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set site_name    asap7sc7p5t
set row_height   0.270
set site_width   0.054
set tap_master   TAPCELL_ASAP7_75t_R

# DFFHQx4 has no scan twin, and scan flops come only from the swap.
set dont_use     {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFLQ*}

# Each chain's end reaches its scan_out port through this gate with scan_en.
set scan_out_gate_cell AND2x2_ASAP7_75t_R

# Lockup latch where a chain changes clock tree, open while its clock is low
set scan_lockup_cell   DLLx1_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

set track_file   $platform_dir/openRoad/make_tracks.tcl
set rc_file      $platform_dir/setRC.tcl
