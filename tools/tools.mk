# ==============================================================================
# tools.mk
# Tool commands and options of the flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

SYNTH        ?= gatesyn
PNR          ?= laypnr
SIM          ?= poppy
EQUIV        ?= eqcheck
OPENROAD     ?= openroad

# Pinned so that every run of a stage gives the same result.
FLOW_THREADS := 6

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

# Synthesis reads its settings from the environment (tools/synth.tcl).
SYNTH_RUN     = $(SYNTH) tools/synth.tcl
SYNTH_SDC_DIR = /opt/signoff

# The router takes OpenROAD's Tcl; each stage is one session.
PNR_RUN       = FLOW_HOOKS=tools/pnr_hooks.tcl $(PNR) -exit -no_splash -threads $(FLOW_THREADS)

# Simulation of a file list: $(SIM_RUN) -f LIST --top TB --seed N
SIM_RUN       = $(SIM) sim

# Options of one simulation: $(call SIM_OPTIONS,LIST,TOP,SEED)
SIM_OPTIONS   = -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps

# Options of a netlist simulation on the kit's cell models, without their timing
SIM_GATE_OPTIONS = -nospecify

# Equivalence of a layout netlist: $(EQUIV_JOB) WORK TOP SYNTH NETLIST HINTS CLOCKS RESETS RTL
EQUIV_JOB     = FLOW_THREADS=$(FLOW_THREADS) tclsh tools/equiv.tcl

# Pictures come from the open tool, which draws offscreen.
OPENROAD_RUN  = $(OPENROAD) -exit -no_splash
