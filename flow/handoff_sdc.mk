# ==============================================================================
# handoff_sdc.mk
# Standalone constraints of the hand-off
# ==============================================================================

# Read after flow/Makefile.inc and flow/backend.mk, whose folders and runs it
# uses, and called by the hand-off once the views are copied.

HANDOFF_SDC_CHECK = $(HANDOFF_DIR)/readback/sdc

# The hand-off's constraints source the sign-off helper for the port budgets'
# reference pins. Each level and mode also gets a file with the helper's
# result written out, which a chip flow reads alone. A second session reads
# that file back without the helper and compares it with the original.
HANDOFF_SDC_SESSIONS := $(foreach level,dce_channel dce_top,$(foreach mode,$(MODES),handoff-sdc-$(level)-$(mode)))

# The level's database and, at the top, the partition's view of the mode:
# $(call standalone_env,LEVEL,MODE)
standalone_env = $(if $(filter dce_top,$(1)),FLOW_LEVEL=dce_top FLOW_RESULTS=$(TOP_DIR) FLOW_DATABASE=eco \
  FLOW_BLOCK_VIEWS="$(CHANNEL_LEF) $(CHANNEL_DIR)/views/dce_channel_$(if $(filter shift,$(2)),shift_)slow.lib",$(CHANNEL_ENV))

# One session: $(call standalone_sdc,LEVEL,MODE,ROLE)
standalone_sdc = $(call standalone_env,$(1),$(2)) FLOW_MODE=$(2) FLOW_STANDALONE_ROLE=$(3) \
  FLOW_STANDALONE_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(2)_standalone.sdc FLOW_STANDALONE_CHECK=$(HANDOFF_SDC_CHECK) \
  $(PNR_RUN) flow/standalone_sdc.tcl > $(HANDOFF_SDC_CHECK)/$(1)_$(2)_$(3).log 2>&1 \
  || { tail -20 $(HANDOFF_SDC_CHECK)/$(1)_$(2)_$(3).log; \
       echo "FAIL  standalone constraints of $(1) $(2), log $(HANDOFF_SDC_CHECK)/$(1)_$(2)_$(3).log"; exit 1; }

.PHONY: handoff-sdc $(HANDOFF_SDC_SESSIONS)

# The read-back's summary joins the hand-off's read-back report.
handoff-sdc: $(HANDOFF_SDC_SESSIONS)
	@grep -h '^standalone:' $(HANDOFF_SDC_CHECK)/*_check.log > $(HANDOFF_SDC_CHECK)/summary.txt
	@cat $(HANDOFF_SDC_CHECK)/summary.txt

$(HANDOFF_SDC_SESSIONS): handoff-sdc-%:
	@mkdir -p $(HANDOFF_SDC_CHECK) $(HANDOFF_DIR)/$(word 1,$(subst -, ,$*))
	$(call standalone_sdc,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),write)
	$(call standalone_sdc,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),check)
