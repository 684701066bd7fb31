rtl/dce_pkg.sv
rtl/dce_icg.sv
rtl/dce_egress.sv
tb/kit_cells.sv
tb/unit/dce_egress_tb.sv
