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

.PHONY: ci model-test cases-check lock bench-signoff mutants-signoff early model

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The test command of the project: every landing runs it.
ci: model-test cases-check lock bench-signoff ci-flow equiv-channel check-floorplan-channel early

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

# The testbench on the RTL at both levels; each run gets its own folder.
bench-signoff:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench \
	    --out build/signoff-bench/$$level || exit 1; \
	done

mutants-signoff:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only mutants \
	    --out build/signoff-mutants/$$level || exit 1; \
	done

early: early-channel early-top

# ------------------------------------------------------------------------------
# Protocol models (outside CI)
# ------------------------------------------------------------------------------

model:
	$(MAKE) -C model/murphi model BUILD=$(CURDIR)/build/model
