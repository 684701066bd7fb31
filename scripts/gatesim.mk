# ==============================================================================
# gatesim.mk
# Bench runs on the top's netlists in the simulator
# ==============================================================================

# Read after scripts/power.mk, whose cell models it uses. The sign-off
# command runs the bench on the top's synthesized and final netlists in
# Verilator; these runs repeat each bench test on both netlists in the
# simulator, with the partitions as RTL (signoff/pending).

ifndef SIM_RUN
include tools/tools.mk
endif

GATESIM_DIR      ?= build/gatesim
GATESIM_SEED     ?= 1
GATESIM_TIMEOUT  ?= 900
GATESIM_JOBS     ?= 4
GATESIM_TESTS    ?= $(BENCH_TESTS)
GATESIM_NETLISTS ?= synth final

.PHONY: gatesim-top gatesim-top-bad

# Files of one netlist: $(call gatesim_files,NETLIST,FOLDER)
define gatesim_files
	@mkdir -p $(2)
	sed '/^ \w* \w* ();$$/d' $(1) > $(2)/dce_top_netlist.v
	printf '%s\n' -y rtl +libext+.sv rtl/dce_pkg.sv $(2)/dce_top_netlist.v \
	  macros/fakeram_256x64.v macros/fakeregfile_128x64.v $(POWER_CELLS) tb/dce_tb.sv > $(2)/sim.f
endef

# Every test of one folder, GATESIM_JOBS at a time; a run without BENCH PASS
# fails: $(call gatesim_runs,FOLDER)
define gatesim_runs
	@printf '%s\n' $(GATESIM_TESTS) | xargs -P $(GATESIM_JOBS) -I{} sh -c \
	  'timeout $(GATESIM_TIMEOUT) env $(SIM_RUN) $(call SIM_OPTIONS,$(1)/sim.f,dce_tb,$(GATESIM_SEED)) \
	   $(SIM_GATE_OPTIONS) +test={} +seed=$(GATESIM_SEED) > $(1)/{}.log 2>&1; true'
	@failed=0; \
	for test in $(GATESIM_TESTS); do \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(1)/$$test.log | tail -n 1); \
	  printf '%-10s %-12s %s\n' $(notdir $(1)) $$test "$${verdict:-BENCH CRASH}" | tee -a $(1)/summary.txt; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed
endef

gatesim-top: $(POWER_CELLS)
	@rm -rf $(GATESIM_DIR)/synth $(GATESIM_DIR)/final
	$(call gatesim_files,$(TOP_DIR)/synth.v,$(GATESIM_DIR)/synth)
	$(call gatesim_files,$(TOP_DIR)/final.v,$(GATESIM_DIR)/final)
	@failed=0; \
	for netlist in $(GATESIM_NETLISTS); do \
	  $(MAKE) --no-print-directory gatesim-one GATESIM_FOLDER=$(GATESIM_DIR)/$$netlist || failed=1; \
	done; \
	if [ $$failed = 1 ]; then echo "GATESIM FAIL: a bench run on a netlist of the top did not pass"; exit 1; fi; \
	echo "GATESIM PASS: every bench test on the top's synthesized and final netlists"

.PHONY: gatesim-one
gatesim-one:
	$(call gatesim_runs,$(GATESIM_FOLDER))

# Bad input: egress's head gate never opens in a copy of the synthesized
# netlist. The workload run must fail.
gatesim-top-bad: $(POWER_CELLS)
	@rm -rf $(GATESIM_DIR)/bad
	$(call gatesim_files,$(TOP_DIR)/synth.v,$(GATESIM_DIR)/bad)
	sed -i '/u_egress.u_head_gate.u_gate/,/);/ s/\.ENA([^)]*)/.ENA(1'"'"'b0)/' $(GATESIM_DIR)/bad/dce_top_netlist.v
	@grep -q "ENA(1'b0)" $(GATESIM_DIR)/bad/dce_top_netlist.v || { echo "gatesim: the bad copy was not made"; exit 1; }
	$(MAKE) --no-print-directory gatesim-one GATESIM_FOLDER=$(GATESIM_DIR)/bad GATESIM_TESTS=workload
