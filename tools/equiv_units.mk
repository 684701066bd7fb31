# ==============================================================================
# equiv_units.mk
# Leaf-gated units against their release RTL
# ==============================================================================

EQUIV_UNITS_DIR     ?= build/equiv_units
EQUIV_UNITS_RELEASE ?= 4acfd70
EQUIV_UNITS_RTL     ?= rtl
EQUIV_UNITS         ?= dce_ingress dce_dispatch dce_egress dce_regs
EQUIV_UNITS_THREADS ?= 2
EQUIV_UNITS_PATCHES ?= tests/equiv/dce_dispatch_input_lines.patch

.PHONY: equiv-units

# Fails unless eqcheck proves every unit (exit 0)
equiv-units:
	FLOW_THREADS=$(EQUIV_UNITS_THREADS) EQUIV_UNITS_PATCHES="$(EQUIV_UNITS_PATCHES)" tclsh tools/equiv_units.tcl $(EQUIV_UNITS_DIR) $(EQUIV_UNITS_RELEASE) \
	  $(EQUIV_UNITS_RTL) $(EQUIV_UNITS)
