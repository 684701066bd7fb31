# ==============================================================================
# Makefile
# Murphi models of the window protocol
# ==============================================================================

RUMUR       ?= rumur
CC          ?= gcc
CFLAGS      ?= -O2 -mcx16
THREADS     ?= 2
BUILD       ?= ../../build/model

MODEL_FLAGS := --threads $(THREADS) --deadlock-detection stuck

# Rules of the design that each model can turn off to show its counterexample
MESSAGE_RULES  := FRONTIER_BOUND CREDIT_FREED ABORT_BEAT POINTER_JUMP
PIPELINE_RULES := LAND_BYPASS FRONTIER_BOUND ABORT_BURST

MESSAGE_CHECKS  := $(patsubst %,$(BUILD)/window_messages-%.cex,$(MESSAGE_RULES))
PIPELINE_CHECKS := $(patsubst %,$(BUILD)/window_pipeline-%.cex,$(PIPELINE_RULES))

.PHONY: model model-wide clean
.SECONDARY:

model: $(BUILD)/window_messages.pass $(BUILD)/window_pipeline.pass \
       $(MESSAGE_CHECKS) $(PIPELINE_CHECKS)

# The message model at four slots and 4-bit pointers (about three minutes)
model-wide: $(BUILD)/window_messages_wide.pass

$(BUILD):
	mkdir -p $@

# ------------------------------------------------------------------------------
# Models as written must pass
# ------------------------------------------------------------------------------

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(MODEL_FLAGS) --output $@ $<

$(BUILD)/window_messages_wide.m: window_messages.m | $(BUILD)
	sed -E -e 's/^(  SLOTS +: )2;/\14;/' -e 's/^(  BITS +: )3;/\14;/' \
	       -e 's/^(  LINES +: )8;/\116;/' $< > $@

$(BUILD)/window_messages_wide.c: $(BUILD)/window_messages_wide.m
	$(RUMUR) $(MODEL_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.verifier
	$< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	echo "$*:" `sed -n '/^Status/,$$p' $(BUILD)/$*.log | grep -v "^Status" | tr -s '\n\t' ' '`
	touch $@

# ------------------------------------------------------------------------------
# Each rule turned off must give a counterexample
# ------------------------------------------------------------------------------

define flip_rule
$(BUILD)/$(1)-$(2).m: $(1).m | $(BUILD)
	sed -E -e 's/^(  $(2) +: )true;/\1TURN;/' -e 's/^(  $(2) +: )false;/\1true;/' \
	       -e 's/^(  $(2) +: )TURN;/\1false;/' $$< > $$@

$(BUILD)/$(1)-$(2).c: $(BUILD)/$(1)-$(2).m
	$(RUMUR) --threads 1 --deadlock-detection stuck --output $$@ $$<

$(BUILD)/$(1)-$(2).cex: $(BUILD)/$(1)-$(2).verifier
	! $$< > $(BUILD)/$(1)-$(2).log 2>&1
	echo "$(1) with $(2) flipped:" `grep -A2 "error trace for" $(BUILD)/$(1)-$(2).log | tail -1`
	touch $$@
endef

$(foreach rule,$(MESSAGE_RULES),$(eval $(call flip_rule,window_messages,$(rule))))
$(foreach rule,$(PIPELINE_RULES),$(eval $(call flip_rule,window_pipeline,$(rule))))

clean:
	rm -rf $(BUILD)
