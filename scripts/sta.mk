# ==============================================================================
# sta.mk
# Flat timing, clock and layout figures of the routed levels
# ==============================================================================

# Read after flow/Makefile.inc, whose folders and environments it uses.

STA_DIR     := build/ownsta
STA_FLAT    := $(STA_DIR)/flat
STA_CORNERS := SS FF

# The flow pins its thread count so that a stage repeats exactly. These
# sessions only read, and share the machine, so they take fewer. A session
# normally takes under a minute, and one that hangs is stopped.
STA_THREADS ?= 2
STA_TIMEOUT ?= 900
STA_RUN      = timeout $(STA_TIMEOUT) env $(subst -threads $(FLOW_THREADS),-threads $(STA_THREADS),$(PNR_RUN))

# A failed session shows its errors and exit status: $(call sta_failed,LOG,CLEANUP)
sta_failed = (status=$$?; $(if $(2),$(2);) grep -hE "ERROR|^Error" $(1); sed -n '/^FAIL/,$$p' $(1); \
  echo "FAIL  exit status $$status, log $(1)"; exit 1)

.PHONY: layout-figures flat-timing clock-insertion trunk-report cell-mix utilisation top-estimate

# Every figure is made even where another misses.
layout-figures:
	$(MAKE) -k flat-timing clock-insertion trunk-report cell-mix utilisation

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

STA_CHANNEL_NETLIST ?= $(CHANNEL_DIR)/final.v
STA_CHANNEL_DEF     ?= $(CHANNEL_DIR)/final.def
STA_CHANNEL_SPEF_SS ?= $(CHANNEL_DIR)/views/dce_channel_SS.spef
STA_CHANNEL_SPEF_FF ?= $(CHANNEL_DIR)/views/dce_channel_FF.spef
STA_CHANNEL_LEF     ?= $(firstword $(TOP_BLOCK_VIEWS))

# The final top and its views by default. Before that, STA_TOP_STAGE names
# the database of another stage (trunk, cts, groute or routed). Its wires are
# extracted where it is routed and estimated from the placement before, one
# file for both corners.
STA_TOP_STAGE ?= final

ifeq ($(STA_TOP_STAGE),final)
STA_TOP_NETLIST ?= $(TOP_DIR)/final.v
STA_TOP_SPEF_SS ?= $(TOP_DIR)/views/dce_top_SS.spef
STA_TOP_SPEF_FF ?= $(TOP_DIR)/views/dce_top_FF.spef
STA_TOP_DEF     ?= $(TOP_DIR)/final.def
STA_TOP_ESTIMATE :=
else
STA_TOP_DB      ?= $(TOP_DIR)/$(STA_TOP_STAGE).odb
STA_TOP_NETLIST ?= $(STA_DIR)/top_$(STA_TOP_STAGE)/dce_top.v
STA_TOP_SPEF_SS ?= $(STA_DIR)/top_$(STA_TOP_STAGE)/dce_top.spef
STA_TOP_SPEF_FF ?= $(STA_DIR)/top_$(STA_TOP_STAGE)/dce_top.spef
STA_TOP_DEF     ?= $(TOP_DIR)/$(STA_TOP_STAGE).def
STA_TOP_ESTIMATE := top-estimate
endif

top-estimate:
	@mkdir -p $(STA_DIR)
	$(TOP_ENV) STA_TOP_DB=$(STA_TOP_DB) STA_OUT=$(STA_DIR)/top_$(STA_TOP_STAGE) \
	  STA_TOP_EXTRACT=$(if $(filter routed,$(STA_TOP_STAGE)),1,0) \
	  $(STA_RUN) scripts/top_parasitics.tcl > $(STA_DIR)/top_$(STA_TOP_STAGE).log 2>&1 \
	  || $(call sta_failed,$(STA_DIR)/top_$(STA_TOP_STAGE).log)

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

# Times in ps. The spread between placements is the margin that the skew
# budget leaves (100 ps across the hierarchy against 70 inside a partition and
# 25 between the gates). The gate and port budgets are read at SS.
STA_INSERTION_PS        ?= 600
STA_SKEW_PS             ?= 100
STA_LEVEL_SKEW_PS       ?= 80
STA_INTERNAL_PS         ?= 280
STA_INTERNAL_SPREAD_PS  ?= 5
STA_GATE_SPREAD_PS      ?= 25
STA_GATE_BUDGET_PS      ?= 260
STA_PORT_BUDGET_PS      ?= 290
STA_SLVT_PERCENT        ?= 28
STA_UTILISATION_CHANNEL ?= 53
STA_UTILISATION_TOP     ?= 52
STA_CHANNEL_GAP_UM      ?= 12

# ------------------------------------------------------------------------------
# Flat sessions
# ------------------------------------------------------------------------------

# One session for each mode and corner, each with only its corner's views.
STA_SESSIONS := $(foreach mode,func shift,$(foreach corner,$(STA_CORNERS),flat-$(mode)-$(corner)))

.PHONY: $(STA_SESSIONS)

$(STA_SESSIONS): flat-%: $(STA_TOP_ESTIMATE)
	@mkdir -p $(STA_FLAT)
	STA_MODE=$(word 1,$(subst -, ,$*)) STA_CORNER=$(word 2,$(subst -, ,$*)) \
	  STA_OUT=$(STA_FLAT)/$(subst -,_,$*) \
	  STA_TOP_NETLIST=$(STA_TOP_NETLIST) STA_TOP_SPEF=$(STA_TOP_SPEF_$(word 2,$(subst -, ,$*))) \
	  STA_CHANNEL_NETLIST=$(STA_CHANNEL_NETLIST) STA_CHANNEL_SPEF=$(STA_CHANNEL_SPEF_$(word 2,$(subst -, ,$*))) \
	  $(STA_RUN) scripts/flat_timing.tcl > $(STA_FLAT)/$(subst -,_,$*).log 2>&1 \
	  || $(call sta_failed,$(STA_FLAT)/$(subst -,_,$*).log,rm -f $(STA_FLAT)/$(subst -,_,$*)/summary.txt)

flat-timing: $(STA_SESSIONS)
	STA_FLAT_DIR=$(STA_FLAT) STA_REPORT=$(STA_DIR)/flat_timing.txt tclsh scripts/flat_summary.tcl

clock-insertion: flat-func-SS flat-func-FF
	STA_FLAT_DIR=$(STA_FLAT) STA_REPORT=$(STA_DIR)/clock_insertion.txt \
	  STA_INSERTION_PS=$(STA_INSERTION_PS) STA_SKEW_PS=$(STA_SKEW_PS) STA_LEVEL_SKEW_PS=$(STA_LEVEL_SKEW_PS) \
	  STA_INTERNAL_PS=$(STA_INTERNAL_PS) STA_INTERNAL_SPREAD_PS=$(STA_INTERNAL_SPREAD_PS) \
	  STA_GATE_SPREAD_PS=$(STA_GATE_SPREAD_PS) tclsh scripts/clock_insertion.tcl

# The trunk report is the hand-off item of the top: the gates and ports of
# both clocks, the partitions' own insertion and the margin to each budget.
trunk-report: flat-func-SS flat-func-FF
	STA_FLAT_DIR=$(STA_FLAT) STA_REPORT=$(STA_DIR)/trunk_report.txt \
	  STA_GATE_BUDGET_PS=$(STA_GATE_BUDGET_PS) STA_PORT_BUDGET_PS=$(STA_PORT_BUDGET_PS) \
	  STA_INTERNAL_PS=$(STA_INTERNAL_PS) STA_INTERNAL_SPREAD_PS=$(STA_INTERNAL_SPREAD_PS) \
	  STA_GATE_SPREAD_PS=$(STA_GATE_SPREAD_PS) STA_INSERTION_PS=$(STA_INSERTION_PS) \
	  tclsh scripts/trunk_report.tcl

# ------------------------------------------------------------------------------
# Cells and utilisation
# ------------------------------------------------------------------------------

cell-mix: $(STA_TOP_ESTIMATE)
	@mkdir -p $(STA_DIR)
	STA_TOP_NETLIST=$(STA_TOP_NETLIST) STA_CHANNEL_NETLIST=$(STA_CHANNEL_NETLIST) \
	  STA_SLVT_PERCENT=$(STA_SLVT_PERCENT) STA_REPORT=$(STA_DIR)/cell_mix.txt \
	  $(STA_RUN) scripts/cell_mix.tcl > $(STA_DIR)/cell_mix.log 2>&1 \
	  || $(call sta_failed,$(STA_DIR)/cell_mix.log)

# The floorplan check measures each placed level, and only its utilisation
# line is read here, so its own verdict on the other items is ignored.
utilisation:
	@mkdir -p $(STA_DIR)
	@rm -f $(STA_DIR)/utilisation.txt
	-$(CHANNEL_ENV) $(STA_RUN) scripts/check_floorplan.tcl > $(STA_DIR)/check_floorplan_dce_channel.log 2>&1
	-$(TOP_ENV) $(STA_RUN) scripts/check_floorplan.tcl > $(STA_DIR)/check_floorplan_dce_top.log 2>&1
	status=0; \
	STA_LEVEL=dce_channel STA_DEF=$(STA_CHANNEL_DEF) STA_UTILISATION_PERCENT=$(STA_UTILISATION_CHANNEL) \
	  STA_CHANNEL_GAP_UM=$(STA_CHANNEL_GAP_UM) STA_PLACED_LOG=$(STA_DIR)/check_floorplan_dce_channel.log \
	  STA_REPORT=$(STA_DIR)/utilisation.txt \
	  $(STA_RUN) scripts/utilisation.tcl > $(STA_DIR)/utilisation_dce_channel.log 2>&1 || status=$$?; \
	STA_LEVEL=dce_top STA_DEF=$(STA_TOP_DEF) STA_CHANNEL_LEF=$(STA_CHANNEL_LEF) \
	  STA_UTILISATION_PERCENT=$(STA_UTILISATION_TOP) STA_CHANNEL_GAP_UM=$(STA_CHANNEL_GAP_UM) \
	  STA_PLACED_LOG=$(STA_DIR)/check_floorplan_dce_top.log STA_REPORT=$(STA_DIR)/utilisation.txt \
	  $(STA_RUN) scripts/utilisation.tcl > $(STA_DIR)/utilisation_dce_top.log 2>&1 || status=$$?; \
	cat $(STA_DIR)/utilisation.txt 2>/dev/null; \
	if [ $$status -ne 0 ]; then \
	  grep -hE "ERROR|^Error" $(STA_DIR)/utilisation_dce_*.log; \
	  echo "FAIL  exit status $$status, logs $(STA_DIR)/utilisation_dce_*.log"; \
	fi; \
	exit $$status
