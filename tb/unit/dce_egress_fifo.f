rtl/dce_pkg.sv
rtl/dce_sync.sv
rtl/dce_reset_sync.sv
rtl/dce_crc32c.sv
rtl/dce_egress_fifo.sv
tb/unit/dce_egress_fifo_tb.sv
