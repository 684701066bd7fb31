# ==============================================================================
# Makefile
# Build, test and sign-off targets of the read engine
# ==============================================================================

SHELL := /bin/bash

include tools/tools.mk
include flow/Makefile.inc
-include tb/Makefile.inc
-include flow/backend.mk
-include flow/handoff_sdc.mk
-include scripts/sim.mk
-include scripts/sta.mk
-include scripts/power.mk
-include scripts/clock_slew.mk
-include scripts/gatesim.mk
-include scripts/ir.mk
-include tools/equiv_units.mk

PYTHON   ?= python3
SIGNOFF  ?= signoff
LEVELS   := dce_channel dce_top

.PHONY: ci model-test cases-check lock bench-signoff early early-top-synth model signoff handoff

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The test command of the project: every landing runs it. The top's bench
# checks take longest, so the partition's flow, its checks and the early runs
# of both levels go beside them, followed by the partition's bench checks.
# The top's run takes 9 cores and the other lane the flow's 6, then 5. At 9
# cores sign-off builds the top's three bench models at once, where at 8 the
# mutants wait for the others.
CI_TOP_CORES     := 9
CI_CHANNEL_CORES := 5

.PHONY: ci-top ci-channel

ci: model-test cases-check lock
	$(MAKE) -j 2 ci-top ci-channel

ci-top:
	$(MAKE) bench-signoff-top MUTANT_CORES=$(CI_TOP_CORES)

ci-channel:
	$(MAKE) bench-units
	$(MAKE) ci-flow
	$(MAKE) equiv-channel
	$(MAKE) equiv-units
	$(MAKE) early-channel
	$(MAKE) early-top-synth
	$(MAKE) bench-signoff-channel MUTANT_CORES=$(CI_CHANNEL_CORES)

# ------------------------------------------------------------------------------
# Reference model and cases
# ------------------------------------------------------------------------------

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

cases-check:
	$(PYTHON) tests/cases/gen_cases.py --check

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

lock:
	$(SIGNOFF) lock

# The testbench and its coverage on the RTL at both levels, and the mutants
# over the whole design at the top; each run gets its own folder. Coverage
# counts from the RTL freeze on.
MUTANT_CORES ?= 12

.PHONY: bench-signoff-channel bench-signoff-top

bench-signoff: bench-signoff-channel bench-signoff-top

bench-signoff-channel:
	$(SIGNOFF) run signoff/dce_channel.toml --only lock,design,bench,coverage -j $(MUTANT_CORES) \
	  --out build/signoff-bench/dce_channel

bench-signoff-top:
	$(SIGNOFF) run signoff/dce_top.toml --only lock,design,bench,coverage,mutants -j $(MUTANT_CORES) \
	  --out build/signoff-bench/dce_top

early: early-channel early-top

# CI places only the partition, so the top's early run reads its synthesized
# netlist, with the partition's views from its placed abstract.
early-top-synth: $(TOP_DIR)/synth.v $(CHANNEL_DIR)/dce_channel.lef
	$(SIGNOFF) run signoff/dce_top.toml --early $(TOP_DIR)/synth.v -D channel_views=$(CHANNEL_DIR) \
	  --out $(EARLY_DIR)/dce_top

# ------------------------------------------------------------------------------
# Protocol models (outside CI)
# ------------------------------------------------------------------------------

model:
	$(MAKE) -C model/murphi model BUILD=$(CURDIR)/build/model

# ------------------------------------------------------------------------------
# Sign-off of every level (outside CI)
# ------------------------------------------------------------------------------

# Every level from its RTL to GDS and views, the sign-off command at the
# partition and then at the top, and the project's own scripts. Each step runs
# even after another has failed, and the target fails unless the command says
# SIGNOFF PASS at both levels and every script passes. The release run is
# make signoff SIGNOFF_FLAGS=--release, which compares the figures with
# runs/signoff.csv.
SIGNOFF_JOBS    ?= 8
SIGNOFF_FLAGS   ?=
SIGNOFF_LAYOUTS := gds-channel views-channel gds-top views-top bumps-top
SIGNOFF_SCRIPTS := scan-shift four-state layout-figures power clock-slew gatesim-top ir-top

signoff:
	@failed=""; \
	$(MAKE) $(SIGNOFF_LAYOUTS) || failed="$$failed layout"; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) | tee build/signoff-$$level.log; \
	  tail -n 1 build/signoff-$$level.log | grep -q '^SIGNOFF PASS' || failed="$$failed $$level"; \
	done; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) $$script || failed="$$failed $$script"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: not signed off:$$failed"; exit 1; fi; \
	echo "signoff: every level and script passed"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# GDS, netlist, LEF, Liberty of each corner and mode, SPEF of each corner and
# the constraints of both modes, for each level, with the trunk report at the
# top. The report is handed off whether or not its budgets are met; make
# signoff judges them. Every view is then read back from the hand-off folder.
HANDOFF_DIR      ?= build/handoff
HANDOFF_READBACK := $(HANDOFF_DIR)/readback
HANDOFF_LEVELS   := $(addprefix $(HANDOFF_DIR)/,$(LEVELS))

handoff: gds-channel views-channel gds-top views-top
	$(MAKE) trunk-report || echo "handoff: the trunk report misses its budgets"
	rm -rf $(HANDOFF_LEVELS) $(HANDOFF_READBACK)
	for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF_DIR)/$$level; \
	  cp build/$$level/final.gds $(HANDOFF_DIR)/$$level/$$level.gds; \
	  cp build/$$level/final.v $(HANDOFF_DIR)/$$level/$$level.v; \
	  cp build/$$level/views/* $(HANDOFF_DIR)/$$level/; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(SDC_COMMON) $(HANDOFF_DIR)/$$level/; \
	done
	cp $(STA_DIR)/trunk_report.txt $(HANDOFF_DIR)/dce_top/
	$(MAKE) handoff-sdc
	$(MAKE) handoff-readback
	cd $(HANDOFF_DIR) && find $(LEVELS) -type f | sort | xargs sha1sum > SHA1SUMS

# Read-back: the GDS for its partition and fill, the partition's outline and
# views in the routed top, whose paths through the partition's ports are timed
# again flat on the handed-off netlists and SPEF, and the top's outline and
# views alone in a wrapper.
HANDOFF_SESSIONS     := func-SS func-FF shift-SS
HANDOFF_TOP_SESSIONS := func-SS func-TT func-FF shift-SS shift-TT shift-FF

# A failed session shows the end of its log: $(call readback_failed,LOG)
readback_failed = { tail -20 $(1); echo "FAIL  read-back, log $(1)"; exit 1; }

.PHONY: handoff-readback

handoff-readback:
	@mkdir -p $(HANDOFF_READBACK)
	$(KLAYOUT) -zz -r scripts/readback_gds.py \
	  -rd gds_files="$(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(level)/$(level).gds)" -rd partition=dce_channel \
	  -rd report=$(HANDOFF_READBACK)/gds.txt > $(HANDOFF_READBACK)/gds.log 2>&1 \
	  || $(call readback_failed,$(HANDOFF_READBACK)/gds.log)
	for session in $(HANDOFF_SESSIONS); do \
	  mode=$${session%-*}; corner=$${session#*-}; \
	  folder=$(HANDOFF_READBACK)/partition_$${mode}_$$corner; \
	  HANDOFF_DIR=$(HANDOFF_DIR) READBACK_DEF=$(TOP_DIR)/final.def READBACK_MODE=$$mode \
	    READBACK_CORNER=$$corner READBACK_OUT=$$folder \
	    $(STA_RUN) scripts/readback_partition.tcl > $$folder.log 2>&1 || $(call readback_failed,$$folder.log); \
	  HANDOFF_DIR=$(HANDOFF_DIR) READBACK_PATHS=$$folder/boundary.tsv READBACK_MODE=$$mode \
	    READBACK_CORNER=$$corner READBACK_OUT=$(HANDOFF_READBACK)/flat_$${mode}_$$corner \
	    $(STA_RUN) scripts/readback_flat.tcl > $(HANDOFF_READBACK)/flat_$${mode}_$$corner.log 2>&1 \
	    || $(call readback_failed,$(HANDOFF_READBACK)/flat_$${mode}_$$corner.log); \
	done
	for session in $(HANDOFF_TOP_SESSIONS); do \
	  mode=$${session%-*}; corner=$${session#*-}; \
	  folder=$(HANDOFF_READBACK)/top_$${mode}_$$corner; \
	  HANDOFF_DIR=$(HANDOFF_DIR) READBACK_MODE=$$mode READBACK_CORNER=$$corner READBACK_OUT=$$folder \
	    $(STA_RUN) scripts/readback_top.tcl > $$folder.log 2>&1 || $(call readback_failed,$$folder.log); \
	done
	for summary in $(HANDOFF_READBACK)/gds.txt $(HANDOFF_READBACK)/*/summary.txt; do \
	  echo "== $$summary"; cat $$summary; echo; \
	done > $(HANDOFF_READBACK)/readback.txt
	@echo "handoff: read-back in $(HANDOFF_READBACK)/readback.txt"
