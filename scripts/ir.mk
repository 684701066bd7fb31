# ==============================================================================
# ir.mk
# Static drop of the top at full load
# ==============================================================================

# Read after scripts/power.mk, whose workload run gives the activity. The
# sign-off command's drop analysis of the top takes its power from a bench run
# that fails in Verilator (signoff/pending); this one stands in. It takes the
# typical corner, the top's own cells and reorder macros at the workload's
# activity, and the configuration's bump points, and does not count the
# partitions' current, which enters at their own pins.

IR_DIR       ?= build/ir
IR_LIMIT_PCT ?= 2.0

.PHONY: ir-top ir-top-bad

# One analysis: $(call ir_run,FOLDER,EXTRA)
define ir_run
	@mkdir -p $(1)
	$(2) IR_DEF=$(TOP_DIR)/final.def IR_SPEF=$(TOP_DIR)/views/dce_top_TT.spef \
	  IR_VCD=$(POWER_DIR)/top/workload.vcd IR_SCOPE=$(POWER_TOP_SCOPE) \
	  IR_BEGIN_NS=$$(awk '$$1 == "start_ns" {print $$2}' $(POWER_DIR)/top/workload.power) \
	  IR_END_NS=$$(awk '$$1 == "start_ns" {s = $$2} $$1 == "length_ns" {l = $$2} END {print s + l}' $(POWER_DIR)/top/workload.power) \
	  IR_SOURCES=signoff/dce_top.bumps.toml IR_LIMIT_PCT=$(IR_LIMIT_PCT) IR_OUT=$(1) \
	  FLOW_LEVEL=dce_top FLOW_RESULTS=$(1) FLOW_BLOCK_VIEWS="$(POWER_BLOCK_VIEWS)" \
	  $(STA_RUN) scripts/ir_top.tcl > $(1)/ir.log 2>&1 \
	  || { grep '^IR FAIL' $(1)/ir.log || tail -20 $(1)/ir.log; exit 1; }
	@cat $(1)/ir.txt
endef

# The power script's workload run must be there first.
ir-top:
	$(call ir_run,$(IR_DIR)/top,)

# Bad input: each rail fed at its first 4 points alone. This run must fail.
ir-top-bad:
	$(call ir_run,$(IR_DIR)/bad,IR_KEEP_SOURCES=4)
