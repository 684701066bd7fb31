rtl/dce_pkg.sv
rtl/dce_egress.sv
tb/unit/dce_egress_tb.sv
