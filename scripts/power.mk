# ==============================================================================
# power.mk
# Idle against full-load power of both levels
# ==============================================================================

ifndef PNR_RUN
include tools/tools.mk
endif

POWER_DIR             ?= build/power
POWER_SEED            ?= 1
POWER_LIMIT           ?= 0.15
POWER_LEVEL_LIMIT     ?= none
# Release 1.1's target for the top's own cells, reported beside their ratio
POWER_TOP_TARGET      ?= 0.15
POWER_MIN_WINDOW_NS   ?= 1000
POWER_MIN_ANNOTATED   ?= 0.99
POWER_SIM_TIMEOUT     ?= 900
POWER_PNR_TIMEOUT     ?= 900
POWER_MODELS          ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# The partition's power is read on its own routed netlist in place of
# u_channel0, the top's on its routed netlist around the partitions' RTL.
POWER_CHANNEL_NETLIST ?= build/dce_channel/final.v
POWER_CHANNEL_DEF     ?= build/dce_channel/final.def
POWER_CHANNEL_SPEF    ?= build/dce_channel/views/dce_channel_TT.spef
POWER_CHANNEL_DUMP    ?= bench.dut.u_channel0
POWER_CHANNEL_SCOPE   ?= dce_power_tb/bench/dut/u_channel0

POWER_TOP_NETLIST     ?= build/dce_top/final.v
POWER_TOP_DEF         ?= build/dce_top/final.def
POWER_TOP_SPEF        ?= build/dce_top/views/dce_top_TT.spef
POWER_TOP_DUMP        ?= bench.dut
POWER_TOP_SCOPE       ?= dce_power_tb/bench/dut
POWER_BLOCK_VIEWS     ?= build/dce_channel/views/dce_channel.lef build/dce_channel/views/dce_channel_typical.lib

POWER_BENCH_SOURCES   := tb/dce_tb.sv scripts/dce_power_tb.sv rtl/dce_pkg.sv $(wildcard rtl/*.sv) \
                         macros/fakeram_256x64.v macros/fakeregfile_128x64.v
POWER_CELLS           := $(foreach vt,R L SL,$(POWER_DIR)/cells/asap7_$(vt).v)

.PHONY: power power-total power-channel power-top power-measure-channel power-measure-top

# The specification's target is judged on the engine as a whole. Each level's
# own ratio is reported beside it without a limit.
power: power-total power-channel power-top

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit models only its regular-Vt cells, so each other flavour gets a
# renamed copy of them. The models' own guards keep their primitives single.
POWER_MODEL_FILES     := $(foreach group,SIMPLE INVBUF AO OA,$(POWER_MODELS)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
                         $(POWER_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(POWER_MODELS)/empty.v

$(POWER_CELLS): $(POWER_DIR)/cells/asap7_%.v: $(POWER_MODEL_FILES)
	@mkdir -p $(@D)
	cat $(POWER_MODEL_FILES) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# Run one test: $(call power_sim,LEVEL,TEST,DUMP)
define power_sim
	timeout $(POWER_SIM_TIMEOUT) env $(SIM_RUN) $(call SIM_OPTIONS,$(POWER_DIR)/$(1)/sim.f,dce_power_tb,$(POWER_SEED)) \
	  $(SIM_GATE_OPTIONS) +define+POWER_SCOPE=$(3) +test=$(2) +seed=$(POWER_SEED) \
	  +power_dump=$(POWER_DIR)/$(1)/$(2).vcd > $(POWER_DIR)/$(1)/$(2).log 2>&1 \
	  || (tail -20 $(POWER_DIR)/$(1)/$(2).log; echo "POWER FAIL: the $(2) run of $(1) stops early"; exit 1)
endef

# Only u_channel0 takes the netlist: a copy of the top's RTL names it by the
# module name that a copy of the netlist gets. Filler, decap and tap cells,
# which have no function, are left out of that copy. The copies are made on
# every run, so that they always follow the netlist that the make call names.
define power_channel_files
	@mkdir -p $(POWER_DIR)/channel
	sed -e '/^ \w* \w* ();$$/d' -e 's/^module dce_channel (/module dce_channel_netlist (/' \
	  $(POWER_CHANNEL_NETLIST) > $(POWER_DIR)/channel/dce_channel_netlist.v
	sed 's/^\( *\)dce_channel u_channel0 (/\1dce_channel_netlist u_channel0 (/' rtl/dce_top.sv \
	  > $(POWER_DIR)/channel/dce_top.sv
	grep -q 'dce_channel_netlist u_channel0' $(POWER_DIR)/channel/dce_top.sv \
	  || (echo "POWER FAIL: rtl/dce_top.sv has no instance u_channel0 of dce_channel"; exit 1)
	printf '%s\n' -y rtl +libext+.sv rtl/dce_pkg.sv $(POWER_DIR)/channel/dce_top.sv \
	  $(POWER_DIR)/channel/dce_channel_netlist.v macros/fakeram_256x64.v macros/fakeregfile_128x64.v \
	  $(POWER_CELLS) tb/dce_tb.sv scripts/dce_power_tb.sv > $(POWER_DIR)/channel/sim.f
endef

# The partitions run as RTL under the top's netlist.
define power_top_files
	@mkdir -p $(POWER_DIR)/top
	sed '/^ \w* \w* ();$$/d' $(POWER_TOP_NETLIST) > $(POWER_DIR)/top/dce_top_netlist.v
	printf '%s\n' -y rtl +libext+.sv rtl/dce_pkg.sv $(POWER_DIR)/top/dce_top_netlist.v \
	  macros/fakeram_256x64.v macros/fakeregfile_128x64.v $(POWER_CELLS) \
	  tb/dce_tb.sv scripts/dce_power_tb.sv > $(POWER_DIR)/top/sim.f
endef

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Measure one level: $(call power_measure,LEVEL,FLOW_LEVEL,DEF,SPEF,DUMP,SCOPE,BLOCK_VIEWS)
define power_measure
	rm -f $(POWER_DIR)/$(1)/*.vcd $(POWER_DIR)/$(1)/*.log $(POWER_DIR)/$(1)/*.power
	$(call power_sim,$(1),workload,$(5))
	$(call power_sim,$(1),idle,$(5))
	for run in workload idle; do \
	  FLOW_LEVEL=$(2) FLOW_RESULTS=$(POWER_DIR)/$(1) FLOW_BLOCK_VIEWS="$(7)" \
	  POWER_RUN=$$run POWER_DEF=$(3) POWER_SPEF=$(4) POWER_SCOPE=$(6) \
	  POWER_WORKLOAD_LOG=$(POWER_DIR)/$(1)/workload.log POWER_IDLE_LOG=$(POWER_DIR)/$(1)/idle.log \
	  POWER_VCD=$(POWER_DIR)/$(1)/$$run.vcd POWER_MIN_WINDOW_NS=$(POWER_MIN_WINDOW_NS) \
	  POWER_RESULT=$(POWER_DIR)/$(1)/$$run.power \
	  timeout $(POWER_PNR_TIMEOUT) env $(PNR_RUN) scripts/power.tcl > $(POWER_DIR)/$(1)/$$run.power.log 2>&1 \
	  || { grep '^POWER FAIL' $(POWER_DIR)/$(1)/$$run.power.log || tail -20 $(POWER_DIR)/$(1)/$$run.power.log; \
	       echo "POWER FAIL: the $$run power of $(1) was not measured"; exit 1; }; \
	done
endef

# Ratio of the levels' sum: $(call power_ratio,NAME COUNT FOLDER ...,REPORT,LIMIT[,TARGET])
define power_ratio
	rm -f $(2)
	tclsh scripts/power_ratio.tcl -levels "$(1)" -limit $(3) -annotated $(POWER_MIN_ANNOTATED) \
	  $(if $(4),-target $(4)) -report $(2)
endef

# The router's session for power runs on two threads.
power-measure-channel power-measure-top: private FLOW_THREADS = 2

# The layouts are inputs, never rebuilt from here; the router's session stops
# where one is missing.
power-measure-channel: $(POWER_CHANNEL_NETLIST) $(POWER_CELLS) $(POWER_BENCH_SOURCES)
	$(power_channel_files)
	$(call power_measure,channel,dce_channel,$(POWER_CHANNEL_DEF),$(POWER_CHANNEL_SPEF),$(POWER_CHANNEL_DUMP),$(POWER_CHANNEL_SCOPE),)

power-measure-top: $(POWER_TOP_NETLIST) $(POWER_CELLS) $(POWER_BENCH_SOURCES)
	$(power_top_files)
	$(call power_measure,top,dce_top,$(POWER_TOP_DEF),$(POWER_TOP_SPEF),$(POWER_TOP_DUMP),$(POWER_TOP_SCOPE),$(POWER_BLOCK_VIEWS))

power-channel: power-measure-channel
	$(call power_ratio,dce_channel 1 $(POWER_DIR)/channel,$(POWER_DIR)/power_dce_channel.rpt,$(POWER_LEVEL_LIMIT))

power-top: power-measure-top
	$(call power_ratio,dce_top 1 $(POWER_DIR)/top,$(POWER_DIR)/power_dce_top.rpt,$(POWER_LEVEL_LIMIT),$(POWER_TOP_TARGET))

# The whole design: the top's own cells and four placements of the partition.
power-total: power-measure-channel power-measure-top
	$(call power_ratio,dce_top 1 $(POWER_DIR)/top dce_channel 4 $(POWER_DIR)/channel,$(POWER_DIR)/power_total.rpt,$(POWER_LIMIT))
