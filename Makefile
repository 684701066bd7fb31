# ==============================================================================
# Makefile
# Build, test and sign-off targets of the read engine
# ==============================================================================

SHELL := /bin/bash

include tools/tools.mk
include flow/Makefile.inc
-include tb/Makefile.inc
-include flow/backend.mk

PYTHON   ?= python3
SIGNOFF  ?= signoff
LEVELS   := dce_channel dce_top

.PHONY: ci model-test cases-check lock bench-signoff early early-top-synth model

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

# The testbench on the RTL at both levels, and the mutants over the whole
# design at the top; each run gets its own folder.
MUTANT_CORES ?= 12

bench-signoff:
	$(SIGNOFF) run signoff/dce_channel.toml --only lock,design,bench \
	  --out build/signoff-bench/dce_channel
	$(SIGNOFF) run signoff/dce_top.toml --only lock,design,bench,mutants -j $(MUTANT_CORES) \
	  --out build/signoff-bench/dce_top

early: early-channel early-top

# CI places only the partition, so the top's early run reads its synthesized
# netlist, with the partition's views from its placed abstract.
early-top-synth: $(TOP_DIR)/synth.v $(CHANNEL_DIR)/dce_channel.lef
	$(SIGNOFF) run signoff/dce_top.toml --early $(TOP_DIR)/synth.v --out $(EARLY_DIR)/dce_top

# ------------------------------------------------------------------------------
# Protocol models (outside CI)
# ------------------------------------------------------------------------------

model:
	$(MAKE) -C model/murphi model BUILD=$(CURDIR)/build/model
