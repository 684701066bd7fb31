rtl/dce_pkg.sv
rtl/dce_sync.sv
rtl/dce_reset_sync.sv
rtl/dce_icg.sv
rtl/dce_clock_mux.sv
rtl/dce_clock_ctrl.sv
rtl/dce_regs.sv
tb/kit_cells.sv
tb/unit/dce_regs_reset_tb.sv
