# ==============================================================================
# dce_channel_shift.sdc
# Channel partition constraints, scan shift mode
# ==============================================================================

set constraints_dir [file dirname [info script]]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The top's clock muxes put scan_clk on both clock ports of the partition.
create_clock -name scan_clk -period 10000 [get_ports {clk_core clk_pcie}]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# Clock-path slew, as in functional mode, since scan_clk runs through the
# functional trees
set_max_transition 100 -clock_path [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode selects the scan path of every flop and holds every clock gate
# open. The scan clock itself is selected at the top's clock roots.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set port_load_ff 2
source [file join $constraints_dir dce_drive.sdc]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set shift_inputs  [get_ports {rst_core_n rst_core_hs_n rst_pcie_n in_* hs_req hs_write hs_stream hs_index* hs_wdata* eg_ready scan_in*} -filter "direction == input"]
set shift_outputs [all_outputs]

set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 4000 $shift_inputs
set_input_delay  {*}$outside -min 0    $shift_inputs
set_output_delay {*}$outside -max 6000 $shift_outputs
set_output_delay {*}$outside -min 0    $shift_outputs

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

source [file join $constraints_dir dce_ocv.sdc]

# The history macros have only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
