# ==============================================================================
# Makefile
# Build, test and sign-off targets of the read engine
# ==============================================================================

SHELL := /bin/bash

include tools/tools.mk
include flow/Makefile.inc
-include tb/Makefile.inc
-include flow/backend.mk
-include scripts/sim.mk
-include scripts/sta.mk
-include scripts/power.mk

PYTHON   ?= python3
SIGNOFF  ?= signoff
LEVELS   := dce_channel dce_top

.PHONY: ci model-test cases-check lock bench-signoff early early-top-synth model signoff handoff

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The test command of the project: every landing runs it.
ci: model-test cases-check lock bench-signoff ci-flow equiv-channel early-channel early-top-synth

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

bench-signoff:
	$(SIGNOFF) run signoff/dce_channel.toml --only lock,design,bench,coverage -j $(MUTANT_CORES) \
	  --out build/signoff-bench/dce_channel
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
# SIGNOFF PASS at both levels and every script passes.
SIGNOFF_JOBS    ?= 4
SIGNOFF_LAYOUTS := gds-channel views-channel gds-top views-top
SIGNOFF_SCRIPTS := scan-shift four-state layout-figures power

signoff:
	@failed=""; \
	$(MAKE) $(SIGNOFF_LAYOUTS) || failed="$$failed layout"; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) | tee build/signoff-$$level.log; \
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

# GDS, netlist, LEF, Liberty and SPEF of each corner, and the constraints of
# both modes, for each level, with the trunk report at the top. The report is
# handed off whether or not its budgets are met; make signoff judges them.
HANDOFF_DIR ?= build/handoff

handoff: gds-channel views-channel gds-top views-top
	$(MAKE) trunk-report || echo "handoff: the trunk report misses its budgets"
	for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF_DIR)/$$level; \
	  cp build/$$level/final.gds $(HANDOFF_DIR)/$$level/$$level.gds; \
	  cp build/$$level/final.v $(HANDOFF_DIR)/$$level/$$level.v; \
	  cp build/$$level/views/* $(HANDOFF_DIR)/$$level/; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(SDC_COMMON) $(HANDOFF_DIR)/$$level/; \
	done
	cp $(STA_DIR)/trunk_report.txt $(HANDOFF_DIR)/dce_top/
