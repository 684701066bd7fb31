# ==============================================================================
# dce_top_shift.sdc
# Engine top constraints, scan shift mode
# ==============================================================================

set constraints_dir [file dirname [info script]]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# Clock-path slew, as in functional mode, since scan_clk runs through the
# functional trees
set_max_transition 100 -clock_path [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode puts scan_clk through the clock mux at the root of every clock,
# selects the scan path of every flop and holds every clock gate open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks stand still while the chains shift.
set_case_analysis 0 [get_ports {clk_core clk_pcie clk_fab}]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set port_load_ff 4
source [file join $constraints_dir dce_drive.sdc]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set shift_inputs  [get_ports {s_axi_* m_axi_* credit_* ahb_* scan_in*} -filter "direction == input"]
set shift_outputs [all_outputs]

set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 4000 $shift_inputs
set_input_delay  {*}$outside -min 0    $shift_inputs
set_output_delay {*}$outside -max 6000 $shift_outputs
set_output_delay {*}$outside -min 0    $shift_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The reset pins stay unrelated to scan_clk in shift mode, with one scan period
# as bound and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n pcie_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n pcie_rst_n fab_rst_n}]
set_input_delay 0 -clock scan_clk [get_ports {core_rst_n pcie_rst_n fab_rst_n}]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

source [file join $constraints_dir dce_ocv.sdc]

# The reorder macros have only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
