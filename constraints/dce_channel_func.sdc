# ==============================================================================
# dce_channel_func.sdc
# Channel partition constraints, functional mode
# ==============================================================================

set constraints_dir [file dirname [info script]]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_pcie -period 2000 [get_ports clk_pcie]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_pcie]
set_clock_uncertainty -hold  10 [get_clocks {clk_core clk_pcie}]

# Clock-path slew
set_max_transition 100 -clock_path [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds scan enable low, so every flop takes its data pin and
# every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set port_load_ff 2
source [file join $constraints_dir dce_drive.sdc]

# ------------------------------------------------------------------------------
# Dispatch and register side (clk_core)
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_inputs  [get_ports {rst_core_n rst_core_hs_n in_valid in_stream in_quarter* in_data*}]
set core_outputs [get_ports {in_taken* ch_idle hs_ack hs_rdata*}]

set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max 400 $core_inputs
set_input_delay  {*}$outside -min 0   $core_inputs
set_output_delay {*}$outside -max 600 $core_outputs
set_output_delay {*}$outside -min 0   $core_outputs

# ------------------------------------------------------------------------------
# Egress side (clk_pcie)
# ------------------------------------------------------------------------------

set pcie_inputs  [get_ports {rst_pcie_n eg_ready}]
set pcie_outputs [get_ports {eg_valid eg_stream eg_addr* eg_data* eg_strb* eg_user*}]

set outside [at_mean_arrival clk_pcie]
set_input_delay  {*}$outside -max 800  $pcie_inputs
set_input_delay  {*}$outside -min 0    $pcie_inputs
set_output_delay {*}$outside -max 1200 $pcie_outputs
set_output_delay {*}$outside -min 0    $pcie_outputs

# ------------------------------------------------------------------------------
# Register handshake (clk_fab at the top)
# ------------------------------------------------------------------------------

set handshake_inputs [get_ports {hs_req hs_write hs_stream hs_index* hs_wdata*}]

# The request toggle is synchronised, and the other fields are held while it
# toggles. The partition takes half of the clk_fab period and the top the rest.
set_max_delay 2000 -ignore_clock_latency -from $handshake_inputs
set_false_path -hold -from $handshake_inputs

# The input delay only makes the fields timed, and the bound above replaces
# the clk_core cycle.
set_input_delay 0 -clock clk_core $handshake_inputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# The chains shift only in shift mode, so here the scan inputs hold still.
# They are bounded to one core cycle and have no hold check. Each scan_out is
# gated by scan_en and stays low.
set_max_delay 1000 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set_input_delay  0 -clock clk_core $scan_inputs
set_output_delay 0 -clock clk_core $scan_outputs

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The egress FIFO crosses by Gray pointers through synchronisers, and its line
# storage is read only after the pointer has crossed. Each direction is bounded
# to the period of its source clock.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pcie]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk_pcie] -to [get_clocks clk_core]

# The FIFO's line storage reaches the egress ports through the read-side
# multiplexer. A line is stable for two clk_pcie cycles before its pointer
# selects it, so the path to the egress register at the top is bounded to one
# clk_pcie period, against which the ports' output delay counts.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk_core] -to $pcie_outputs

# Hold between the asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pcie]
set_false_path -hold -from [get_clocks clk_pcie] -to [get_clocks clk_core]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

source [file join $constraints_dir dce_ocv.sdc]

# The history macros have only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
