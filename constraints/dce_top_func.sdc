# ==============================================================================
# dce_top_func.sdc
# Engine top constraints, functional mode
# ==============================================================================

set constraints_dir [file dirname [info script]]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_pcie -period 2000 [get_ports clk_pcie]
create_clock -name clk_fab  -period 4000 [get_ports clk_fab]

set_clock_uncertainty -setup 30  [get_clocks clk_core]
set_clock_uncertainty -setup 60  [get_clocks clk_pcie]
set_clock_uncertainty -setup 120 [get_clocks clk_fab]
set_clock_uncertainty -hold  10  [get_clocks {clk_core clk_pcie clk_fab}]

# Clock-path slew
set_max_transition 100 -clock_path [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds both test inputs low, so the clock muxes pass the pins'
# clocks, every flop takes its data pin and every gate follows its enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan clock stands still in functional mode.
set_case_analysis 0 [get_ports scan_clk]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set port_load_ff 4
source [file join $constraints_dir dce_drive.sdc]

# ------------------------------------------------------------------------------
# AXI4 ingress and egress (clk_pcie, south)
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk_pcie]

set ingress_inputs  [get_ports s_axi_* -filter "direction == input"]
set ingress_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay  {*}$outside -max 900 $ingress_inputs
set_input_delay  {*}$outside -min 0   $ingress_inputs
set_output_delay {*}$outside -max 900 $ingress_outputs
set_output_delay {*}$outside -min 0   $ingress_outputs

set egress_inputs  [get_ports m_axi_* -filter "direction == input"]
set egress_outputs [get_ports m_axi_* -filter "direction == output"]
set_input_delay  {*}$outside -max 1000 $egress_inputs
set_input_delay  {*}$outside -min 0    $egress_inputs
set_output_delay {*}$outside -max 1000 $egress_outputs
set_output_delay {*}$outside -min 0    $egress_outputs

# ------------------------------------------------------------------------------
# Window credit (clk_core, west)
# ------------------------------------------------------------------------------

set outside [at_mean_arrival clk_core]

set credit_inputs  [get_ports credit_* -filter "direction == input"]
set credit_outputs [get_ports credit_* -filter "direction == output"]
set_input_delay  {*}$outside -max 400 $credit_inputs
set_input_delay  {*}$outside -min 0   $credit_inputs
set_output_delay {*}$outside -max 400 $credit_outputs
set_output_delay {*}$outside -min 0   $credit_outputs

# ------------------------------------------------------------------------------
# AHB-Lite registers (clk_fab, west)
# ------------------------------------------------------------------------------

set outside [at_mean_arrival clk_fab]

set register_inputs  [get_ports ahb_* -filter "direction == input"]
set register_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay  {*}$outside -max 2200 $register_inputs
set_input_delay  {*}$outside -min 0    $register_inputs
set_output_delay {*}$outside -max 2200 $register_outputs
set_output_delay {*}$outside -min 0    $register_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Each reset pin is asserted without regard to any clock and feeds only the
# first stages of synchronisers, so it is bounded to one period of its own
# clock and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports pcie_rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports {core_rst_n pcie_rst_n fab_rst_n}]

# The input delays only make the pins timed, and the bounds above replace
# their clocks' cycles.
set_input_delay 0 -clock clk_core [get_ports core_rst_n]
set_input_delay 0 -clock clk_pcie [get_ports pcie_rst_n]
set_input_delay 0 -clock clk_fab  [get_ports fab_rst_n]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# The chains shift only in shift mode, so here the scan ports hold still. They
# are bounded to one core cycle and have no hold check. The partitions' views
# keep the arcs of their gated scan outputs, which reach scan_out[15:0]. The
# outputs keep 100 ps of the bound, since the path from the east partition
# to the west edge takes about 860 ps.
set_max_delay 1000 -ignore_clock_latency -from $scan_inputs
set_max_delay 1000 -ignore_clock_latency -to   $scan_outputs
set_false_path -hold -from $scan_inputs
set_false_path -hold -to   $scan_outputs
set_input_delay  0 -clock clk_core $scan_inputs
set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 100 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Every crossing goes through a synchroniser, a Gray pointer or a held
# handshake. Each direction is bounded to the period of its source clock.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_pcie clk_fab}]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk_pcie] -to [get_clocks {clk_core clk_fab}]
set_max_delay 4000 -ignore_clock_latency -from [get_clocks clk_fab]  -to [get_clocks {clk_core clk_pcie}]

# The handshake fields into the partitions are synchronised inside them, and
# their views hold no check there. The top takes half of the clk_fab period.
set handshake_pins [get_pins {u_channel*/hs_req u_channel*/hs_write u_channel*/hs_stream u_channel*/hs_index* u_channel*/hs_wdata*}]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk_fab] -to $handshake_pins

# Hold between the asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_pcie clk_fab}]
set_false_path -hold -from [get_clocks clk_pcie] -to [get_clocks {clk_core clk_fab}]
set_false_path -hold -from [get_clocks clk_fab]  -to [get_clocks {clk_core clk_pcie}]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

source [file join $constraints_dir dce_ocv.sdc]

# The reorder macros have only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
