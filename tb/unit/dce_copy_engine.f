rtl/dce_pkg.sv
macros/fakeram_256x64.v
rtl/dce_sram_256x64.sv
rtl/dce_copy_check.sv
rtl/dce_copy_plan.sv
rtl/dce_copy_select.sv
rtl/dce_history.sv
rtl/dce_copy_data.sv
rtl/dce_copy_engine.sv
tb/unit/dce_copy_engine_tb.sv
