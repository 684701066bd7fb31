rtl/dce_pkg.sv
rtl/dce_sync.sv
rtl/dce_icg.sv
rtl/dce_rf_128x64.sv
rtl/dce_ingress.sv
rtl/dce_rob.sv
rtl/dce_dispatch.sv
macros/fakeregfile_128x64.v
tb/kit_cells.sv
tb/unit/dce_window_tb.sv
