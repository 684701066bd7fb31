# ==============================================================================
# clock_slew.mk
# Clock-path slew of both routed levels
# ==============================================================================

# Read after scripts/sta.mk, whose inputs, sessions and folders it uses.

CLOCK_SLEW_DIR    ?= $(STA_DIR)/clock_slew
CLOCK_SLEW_REPORT ?= $(STA_DIR)/clock_slew.txt
CLOCK_SLEW_LEVELS := dce_channel dce_top

# The limit is the one that the constraints set. CLOCK_SLEW_PS replaces it,
# to try the check.
CLOCK_SLEW_PS ?=

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# One session for each level, mode and corner. The partition stands alone on
# its final netlist, and the top is timed flat with the partitions in it.
CLOCK_SLEW_SESSIONS := $(foreach level,$(CLOCK_SLEW_LEVELS),$(foreach mode,func shift,\
                         $(foreach corner,$(STA_CORNERS),clock-slew-$(level)-$(mode)-$(corner))))

# Level, mode or corner of a session: $(call slew_field,N,STEM)
slew_field = $(word $(1),$(subst -, ,$(2)))

.PHONY: clock-slew $(CLOCK_SLEW_SESSIONS)

$(CLOCK_SLEW_SESSIONS): clock-slew-%: $(STA_TOP_ESTIMATE)
	@mkdir -p $(CLOCK_SLEW_DIR)
	STA_LEVEL=$(call slew_field,1,$*) STA_MODE=$(call slew_field,2,$*) STA_CORNER=$(call slew_field,3,$*) \
	  STA_OUT=$(CLOCK_SLEW_DIR)/$(subst -,_,$*) STA_CLOCK_SLEW_PS=$(CLOCK_SLEW_PS) \
	  STA_TOP_NETLIST=$(STA_TOP_NETLIST) STA_TOP_SPEF=$(STA_TOP_SPEF_$(call slew_field,3,$*)) \
	  STA_CHANNEL_NETLIST=$(STA_CHANNEL_NETLIST) STA_CHANNEL_SPEF=$(STA_CHANNEL_SPEF_$(call slew_field,3,$*)) \
	  $(STA_RUN) scripts/clock_slew.tcl > $(CLOCK_SLEW_DIR)/$(subst -,_,$*).log 2>&1 \
	  || $(call sta_failed,$(CLOCK_SLEW_DIR)/$(subst -,_,$*).log)

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# Every session runs even where another fails. A session that left no
# summary failed to run.
clock-slew:
	@rm -f $(CLOCK_SLEW_REPORT)
	@status=0; \
	$(MAKE) -k $(CLOCK_SLEW_SESSIONS) || status=$$?; \
	{ \
	  printf "%-11s %-5s %-6s %7s %5s  %s\n" level mode corner pins over "worst slew (ps) and pin"; \
	  for session in $(subst -,_,$(CLOCK_SLEW_SESSIONS:clock-slew-%=%)); do \
	    summary=$(CLOCK_SLEW_DIR)/$$session/summary.txt; \
	    if [ -f $$summary ]; then sed -n 's/^table //p' $$summary; else echo "$$session: no summary"; fi; \
	  done; \
	  for session in $(subst -,_,$(CLOCK_SLEW_SESSIONS:clock-slew-%=%)); do \
	    summary=$(CLOCK_SLEW_DIR)/$$session/summary.txt; \
	    echo; echo "== $$session"; \
	    if [ -f $$summary ]; then grep -v '^table ' $$summary; \
	    else echo "FAIL  $$session: the session did not finish, log $(CLOCK_SLEW_DIR)/$$session.log"; fi; \
	  done; \
	} > $(CLOCK_SLEW_REPORT); \
	sed -n '1,/^$$/p' $(CLOCK_SLEW_REPORT); \
	grep '^FAIL' $(CLOCK_SLEW_REPORT); \
	if [ $$status -ne 0 ] || grep -q '^FAIL' $(CLOCK_SLEW_REPORT); then \
	  echo "FAIL  clock-path slew, report $(CLOCK_SLEW_REPORT)"; exit 1; \
	fi; \
	echo "clock-slew: every clock pin within its limit, report $(CLOCK_SLEW_REPORT)"
