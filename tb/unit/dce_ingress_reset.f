rtl/dce_pkg.sv
rtl/dce_sync.sv
rtl/dce_reset_sync.sv
rtl/dce_icg.sv
rtl/dce_clock_mux.sv
rtl/dce_clock_ctrl.sv
rtl/dce_ingress.sv
tb/kit_cells.sv
tb/unit/dce_ingress_reset_tb.sv
