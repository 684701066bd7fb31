# ==============================================================================
# backend.mk
# Stages of both levels from the clock tree to GDS, views and sign-off
# ==============================================================================

# Read after flow/Makefile.inc, whose directories, stamps and runs it uses.

KLAYOUT        ?= klayout
ASAP7_DIR      ?= $(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/asap7)
BACKEND_COMMON := flow/load_corners.tcl flow/settings/backend.tcl flow/report_clocks.tcl \
                  flow/report_corners.tcl flow/report_timing.tcl $(FLOW_COMMON)
CHANNEL_SDC    := constraints/dce_channel_func.sdc $(SDC_COMMON)

.PHONY: cts-channel route-channel gds-channel views-channel signoff-channel
.PHONY: trunk-top cts-top groute-top route-top eco-top gds-top views-top signoff-top

cts-channel:   $(CHANNEL_DIR)/cts.odb
route-channel: $(CHANNEL_DIR)/routed.odb
gds-channel:   $(CHANNEL_DIR)/final.def $(CHANNEL_DIR)/final.gds
views-channel: $(CHANNEL_DIR)/views/dce_channel.lef

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------

$(CHANNEL_DIR)/cts.sha1: $(CHANNEL_DIR)/placed.odb flow/cts.tcl flow/settings/dce_channel.tcl \
    $(CHANNEL_SDC) $(BACKEND_COMMON) FORCE
	$(call write_stamp,$(PNR_RUN))

$(CHANNEL_DIR)/cts.odb: $(CHANNEL_DIR)/cts.sha1
	$(call run_logged,$(CHANNEL_ENV) $(PNR_RUN) flow/cts.tcl,$(CHANNEL_DIR)/cts.log)

$(CHANNEL_DIR)/route.sha1: $(CHANNEL_DIR)/cts.odb flow/route.tcl flow/settings/dce_channel.tcl \
    $(CHANNEL_SDC) $(BACKEND_COMMON) FORCE
	$(call write_stamp,$(PNR_RUN))

$(CHANNEL_DIR)/routed.odb: $(CHANNEL_DIR)/route.sha1
	$(call run_logged,$(CHANNEL_ENV) $(PNR_RUN) flow/route.tcl,$(CHANNEL_DIR)/route.log)

# ------------------------------------------------------------------------------
# Final layout
# ------------------------------------------------------------------------------

$(CHANNEL_DIR)/final.def: $(CHANNEL_DIR)/routed.odb flow/finish.tcl $(FLOW_COMMON)
	$(call run_logged,$(CHANNEL_ENV) $(PNR_RUN) flow/finish.tcl,$(CHANNEL_DIR)/finish.log)

# The fakeram has no drawn layout and stays an empty cell.
GDS_LEFS  := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(ASAP7_DIR)/lef/fakeram_256x64.lef
GDS_CELLS := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(CHANNEL_DIR)/final.gds: $(CHANNEL_DIR)/final.def flow/stream_gds.py
	$(call run_logged,$(KLAYOUT) -zz -r flow/stream_gds.py \
	  -rd tech_file=$(ASAP7_DIR)/KLayout/asap7.lyt -rd def_file=$< -rd gds_file=$@ \
	  -rd lef_files="$(GDS_LEFS)" -rd cell_files="$(GDS_CELLS)",$(CHANNEL_DIR)/gds.log)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# One session a corner and mode, since a view written with several corners
# loaded takes the slow corner's clock-to-output. The functional session of a
# corner extracts its SPEF, which the shift session of that corner reads.
CHANNEL_SHIFT_LIBS := $(CHANNEL_DIR)/views/dce_channel_shift_slow.lib \
                      $(CHANNEL_DIR)/views/dce_channel_shift_typical.lib \
                      $(CHANNEL_DIR)/views/dce_channel_shift_fast.lib
ROUTED_VIEWS := $(CHANNEL_DIR)/views/dce_channel.lef $(CHANNEL_DIR)/views/dce_channel_slow.lib \
                $(CHANNEL_DIR)/views/dce_channel_typical.lib $(CHANNEL_DIR)/views/dce_channel_fast.lib \
                $(CHANNEL_SHIFT_LIBS)

$(ROUTED_VIEWS) &: $(CHANNEL_DIR)/routed.odb flow/views.tcl $(CHANNEL_SDC) constraints/dce_channel_shift.sdc \
    $(FLOW_COMMON)
	$(call run_logged,$(CHANNEL_ENV) FLOW_CORNER=SS $(PNR_RUN) flow/views.tcl,$(CHANNEL_DIR)/views_ss.log)
	$(call run_logged,$(CHANNEL_ENV) FLOW_CORNER=TT $(PNR_RUN) flow/views.tcl,$(CHANNEL_DIR)/views_tt.log)
	$(call run_logged,$(CHANNEL_ENV) FLOW_CORNER=FF $(PNR_RUN) flow/views.tcl,$(CHANNEL_DIR)/views_ff.log)
	$(call run_logged,$(CHANNEL_ENV) FLOW_MODE=shift FLOW_CORNER=SS $(PNR_RUN) flow/views.tcl,$(CHANNEL_DIR)/views_shift_ss.log)
	$(call run_logged,$(CHANNEL_ENV) FLOW_MODE=shift FLOW_CORNER=TT $(PNR_RUN) flow/views.tcl,$(CHANNEL_DIR)/views_shift_tt.log)
	$(call run_logged,$(CHANNEL_ENV) FLOW_MODE=shift FLOW_CORNER=FF $(PNR_RUN) flow/views.tcl,$(CHANNEL_DIR)/views_shift_ff.log)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# A whole run of the partition takes 10 to 30 minutes.
signoff-channel: $(CHANNEL_DIR)/final.def $(CHANNEL_DIR)/final.gds $(CHANNEL_DIR)/synth.v
	$(SIGNOFF) run signoff/dce_channel.toml -j $(FLOW_THREADS) --out build/signoff/dce_channel

# ------------------------------------------------------------------------------
# Top: trunks, leaf trees and routing
# ------------------------------------------------------------------------------

TOP_SDC   := constraints/dce_top_func.sdc constraints/dce_top_shift.sdc $(SDC_COMMON)
TOP_BLOCK := $(TOP_BLOCK_VIEWS) $(filter %.lib,$(TOP_BLOCK_LIBS))

trunk-top:  $(TOP_DIR)/trunk.odb
cts-top:    $(TOP_DIR)/cts.odb
groute-top: $(TOP_DIR)/groute.odb
route-top:  $(TOP_DIR)/routed.odb
eco-top:    $(TOP_DIR)/eco.odb
gds-top:    $(TOP_DIR)/final.def $(TOP_DIR)/final.gds
views-top:  $(TOP_DIR)/views/dce_top.lef

$(TOP_DIR)/trunk.sha1: $(TOP_DIR)/placed.odb $(TOP_BLOCK) flow/trunk_dce_top.tcl \
    flow/settings/dce_top.tcl $(TOP_SDC) $(BACKEND_COMMON) FORCE
	$(call write_stamp,$(PNR_RUN))

$(TOP_DIR)/trunk.odb: $(TOP_DIR)/trunk.sha1
	$(call run_logged,$(TOP_ENV) $(PNR_RUN) flow/trunk_dce_top.tcl,$(TOP_DIR)/trunk.log)

$(TOP_DIR)/cts.sha1: $(TOP_DIR)/trunk.odb $(TOP_BLOCK) flow/cts_dce_top.tcl \
    flow/settings/dce_top.tcl $(TOP_SDC) $(BACKEND_COMMON) FORCE
	$(call write_stamp,$(PNR_RUN))

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.sha1
	$(call run_logged,$(TOP_ENV) $(PNR_RUN) flow/cts_dce_top.tcl,$(TOP_DIR)/cts.log)

# Global routing is judged on its own database before the detailed router
# starts.
$(TOP_DIR)/groute.sha1: $(TOP_DIR)/cts.odb $(TOP_BLOCK) flow/groute_dce_top.tcl \
    flow/settings/dce_top.tcl $(TOP_SDC) $(BACKEND_COMMON) FORCE
	$(call write_stamp,$(PNR_RUN))

$(TOP_DIR)/groute.odb: $(TOP_DIR)/groute.sha1
	$(call run_logged,$(TOP_ENV) $(PNR_RUN) flow/groute_dce_top.tcl,$(TOP_DIR)/groute.log)

$(TOP_DIR)/route.sha1: $(TOP_DIR)/groute.odb $(TOP_BLOCK) flow/route_dce_top.tcl \
    flow/settings/dce_top.tcl $(TOP_SDC) $(BACKEND_COMMON) FORCE
	$(call write_stamp,$(PNR_RUN))

$(TOP_DIR)/routed.odb: $(TOP_DIR)/route.sha1
	$(call run_logged,$(TOP_ENV) $(PNR_RUN) flow/route_dce_top.tcl,$(TOP_DIR)/route.log)

# The routed database is rebuffered on the scan_en and scan_mode trees, and
# the final layout and views are written from the result.
$(TOP_DIR)/eco.sha1: $(TOP_DIR)/routed.odb $(TOP_BLOCK) flow/eco_dce_top.tcl \
    flow/settings/dce_top.tcl $(TOP_SDC) $(BACKEND_COMMON) FORCE
	$(call write_stamp,$(PNR_RUN))

$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.sha1
	$(call run_logged,$(TOP_ENV) $(PNR_RUN) flow/eco_dce_top.tcl,$(TOP_DIR)/eco.log)

# ------------------------------------------------------------------------------
# Top: final layout, views and sign-off
# ------------------------------------------------------------------------------

$(TOP_DIR)/final.def: $(TOP_DIR)/eco.odb flow/finish.tcl $(FLOW_COMMON)
	$(call run_logged,$(TOP_ENV) FLOW_DATABASE=eco $(PNR_RUN) flow/finish.tcl,$(TOP_DIR)/finish.log)

# The partition's routed layout is merged in as the dce_channel cell, and the
# reorder macros stay empty cells as the fakeram does. The reader takes a
# relative path from the DEF's folder, so the partition's files go in whole.
TOP_GDS_LEFS  := $(GDS_LEFS) $(ASAP7_DIR)/lef/fakeregfile_128x64.lef $(abspath $(CHANNEL_DIR)/views/dce_channel.lef)
TOP_GDS_CELLS := $(GDS_CELLS) $(abspath $(CHANNEL_DIR)/final.gds)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(CHANNEL_DIR)/final.gds flow/stream_gds.py
	$(call run_logged,$(KLAYOUT) -zz -r flow/stream_gds.py \
	  -rd tech_file=$(ASAP7_DIR)/KLayout/asap7.lyt -rd def_file=$< -rd gds_file=$@ \
	  -rd lef_files="$(TOP_GDS_LEFS)" -rd cell_files="$(TOP_GDS_CELLS)",$(TOP_DIR)/gds.log)

# One session a corner and mode, each with the partition's view of that
# corner and mode. The outline keeps the chip's reserved M7 tracks open.
TOP_VIEWS := $(TOP_DIR)/views/dce_top.lef $(TOP_DIR)/views/dce_top_slow.lib \
             $(TOP_DIR)/views/dce_top_typical.lib $(TOP_DIR)/views/dce_top_fast.lib \
             $(TOP_DIR)/views/dce_top_shift_slow.lib $(TOP_DIR)/views/dce_top_shift_typical.lib \
             $(TOP_DIR)/views/dce_top_shift_fast.lib
CHANNEL_LEF := $(CHANNEL_DIR)/views/dce_channel.lef

$(TOP_VIEWS) &: $(TOP_DIR)/eco.odb $(TOP_BLOCK) $(CHANNEL_SHIFT_LIBS) flow/views.tcl $(TOP_SDC) $(FLOW_COMMON)
	$(call run_logged,$(TOP_ENV) FLOW_DATABASE=eco FLOW_CORNER=SS $(PNR_RUN) flow/views.tcl,$(TOP_DIR)/views_ss.log)
	$(call run_logged,$(TOP_ENV) FLOW_DATABASE=eco FLOW_BLOCK_VIEWS="$(CHANNEL_LEF) $(CHANNEL_DIR)/views/dce_channel_typical.lib" \
	  FLOW_CORNER=TT $(PNR_RUN) flow/views.tcl,$(TOP_DIR)/views_tt.log)
	$(call run_logged,$(TOP_ENV) FLOW_DATABASE=eco FLOW_BLOCK_VIEWS="$(CHANNEL_LEF) $(CHANNEL_DIR)/views/dce_channel_fast.lib" \
	  FLOW_CORNER=FF $(PNR_RUN) flow/views.tcl,$(TOP_DIR)/views_ff.log)
	$(call run_logged,$(TOP_ENV) FLOW_DATABASE=eco FLOW_BLOCK_VIEWS="$(CHANNEL_LEF) $(CHANNEL_DIR)/views/dce_channel_shift_slow.lib" \
	  FLOW_MODE=shift FLOW_CORNER=SS $(PNR_RUN) flow/views.tcl,$(TOP_DIR)/views_shift_ss.log)
	$(call run_logged,$(TOP_ENV) FLOW_DATABASE=eco FLOW_BLOCK_VIEWS="$(CHANNEL_LEF) $(CHANNEL_DIR)/views/dce_channel_shift_typical.lib" \
	  FLOW_MODE=shift FLOW_CORNER=TT $(PNR_RUN) flow/views.tcl,$(TOP_DIR)/views_shift_tt.log)
	$(call run_logged,$(TOP_ENV) FLOW_DATABASE=eco FLOW_BLOCK_VIEWS="$(CHANNEL_LEF) $(CHANNEL_DIR)/views/dce_channel_shift_fast.lib" \
	  FLOW_MODE=shift FLOW_CORNER=FF $(PNR_RUN) flow/views.tcl,$(TOP_DIR)/views_shift_ff.log)

# The sign-off feed points follow the M9 straps of the final layout, so the
# configuration that holds them is written again from its DEF.
.PHONY: bumps-top
bumps-top: $(TOP_DIR)/final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $< signoff/dce_top.bumps.toml

# A whole run of the top takes longer than the partition's, most of it in DRC.
signoff-top: $(TOP_DIR)/final.def $(TOP_DIR)/final.gds $(TOP_DIR)/synth.v $(TOP_VIEWS)
	$(SIGNOFF) run signoff/dce_top.toml -j $(FLOW_THREADS) --out build/signoff/dce_top
