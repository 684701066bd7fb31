# ==============================================================================
# sim.mk
# Scan shift and four-state simulations of the sign-off
# ==============================================================================

ifndef SIM_RUN
include tools/tools.mk
endif

OWNSIM_DIR           ?= build/ownsim
OWNSIM_SEED          ?= 1
OWNSIM_TIMEOUT       ?= 300

# The top's chains are listed once it is placed and its netlist is final once
# it is routed; make scan-shift-top SCAN_TOP_NETLIST=build/dce_top/placed.v
# runs on the placed top before that.
SCAN_CHANNEL_NETLIST ?= build/dce_channel/final.v
SCAN_CHANNEL_CHAINS  ?= build/dce_channel/place.log
SCAN_TOP_NETLIST     ?= build/dce_top/final.v
SCAN_TOP_CHAINS      ?= build/dce_top/place.log
FOUR_STATE_NETLIST   ?= build/dce_channel/final.v

.PHONY: scan-shift scan-shift-channel scan-shift-top scan-shift-cut
.PHONY: four-state four-state-rtl four-state-netlist four-state-skip-reset

# Netlists run on the kit's cell models without their timing.
define need_gate_options
	@if [ -z "$(SIM_GATE_OPTIONS)" ]; then \
	  echo "sim.mk: tools/tools.mk sets no SIM_GATE_OPTIONS for netlist simulations"; exit 1; fi
endef

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

scan-shift: scan-shift-channel scan-shift-top

scan-shift-channel:
	$(need_gate_options)
	tclsh scripts/scan_shift.tcl -level dce_channel -netlists "$(SCAN_CHANNEL_NETLIST)" \
	  -models macros/fakeram_256x64.v -chain-logs "$(SCAN_CHANNEL_CHAINS)" \
	  -work $(OWNSIM_DIR)/scan_dce_channel -report $(OWNSIM_DIR)/scan_shift_dce_channel.rpt \
	  -seed $(OWNSIM_SEED) -timeout $(OWNSIM_TIMEOUT) -- \
	  $(SIM_RUN) $(call SIM_OPTIONS,$(OWNSIM_DIR)/scan_dce_channel/files.f,scan_shift_tb,$(OWNSIM_SEED)) \
	  $(SIM_GATE_OPTIONS)

scan-shift-top:
	$(need_gate_options)
	tclsh scripts/scan_shift.tcl -level dce_top -netlists "$(SCAN_TOP_NETLIST) $(SCAN_CHANNEL_NETLIST)" \
	  -models "macros/fakeram_256x64.v macros/fakeregfile_128x64.v" \
	  -chain-logs "$(SCAN_TOP_CHAINS) $(SCAN_CHANNEL_CHAINS)" \
	  -work $(OWNSIM_DIR)/scan_dce_top -report $(OWNSIM_DIR)/scan_shift_dce_top.rpt \
	  -seed $(OWNSIM_SEED) -timeout $(OWNSIM_TIMEOUT) -- \
	  $(SIM_RUN) $(call SIM_OPTIONS,$(OWNSIM_DIR)/scan_dce_top/files.f,scan_shift_tb,$(OWNSIM_SEED)) \
	  $(SIM_GATE_OPTIONS)

# Bad input: one flop of the partition's chain 1 bypassed in a copy of its
# netlist. This run must fail.
scan-shift-cut:
	$(need_gate_options)
	tclsh scripts/scan_shift.tcl -level dce_channel -netlists "$(SCAN_CHANNEL_NETLIST)" \
	  -models macros/fakeram_256x64.v -chain-logs "$(SCAN_CHANNEL_CHAINS)" -cut 1 \
	  -work $(OWNSIM_DIR)/scan_cut -report $(OWNSIM_DIR)/scan_shift_cut.rpt \
	  -seed $(OWNSIM_SEED) -timeout $(OWNSIM_TIMEOUT) -- \
	  $(SIM_RUN) $(call SIM_OPTIONS,$(OWNSIM_DIR)/scan_cut/files.f,scan_shift_tb,$(OWNSIM_SEED)) \
	  $(SIM_GATE_OPTIONS)

# ------------------------------------------------------------------------------
# Four-state
# ------------------------------------------------------------------------------

four-state: four-state-rtl four-state-netlist

four-state-rtl:
	tclsh scripts/four_state.tcl -name "RTL top and partitions" \
	  -work $(OWNSIM_DIR)/four_state_rtl -report $(OWNSIM_DIR)/four_state_rtl.rpt \
	  -timeout $(OWNSIM_TIMEOUT) -- \
	  $(SIM_RUN) $(call SIM_OPTIONS,$(OWNSIM_DIR)/four_state_rtl/files.f,four_state_tb,$(OWNSIM_SEED))

four-state-netlist:
	$(need_gate_options)
	tclsh scripts/four_state.tcl -name "RTL top, partitions as netlists" -netlists "$(FOUR_STATE_NETLIST)" \
	  -work $(OWNSIM_DIR)/four_state_netlist -report $(OWNSIM_DIR)/four_state_netlist.rpt \
	  -timeout $(OWNSIM_TIMEOUT) -- \
	  $(SIM_RUN) $(call SIM_OPTIONS,$(OWNSIM_DIR)/four_state_netlist/files.f,four_state_tb,$(OWNSIM_SEED)) \
	  $(SIM_GATE_OPTIONS)

# Bad input: pcie_rst_n never asserted, which no other reset covers for the
# AXI link state. This run must fail.
four-state-skip-reset:
	tclsh scripts/four_state.tcl -name "RTL, pcie_rst_n skipped" -skip-reset pcie \
	  -work $(OWNSIM_DIR)/four_state_skip -report $(OWNSIM_DIR)/four_state_skip.rpt \
	  -timeout $(OWNSIM_TIMEOUT) -- \
	  $(SIM_RUN) $(call SIM_OPTIONS,$(OWNSIM_DIR)/four_state_skip/files.f,four_state_tb,$(OWNSIM_SEED))
