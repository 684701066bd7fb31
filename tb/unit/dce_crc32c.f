rtl/dce_crc32c.sv
tb/unit/dce_crc32c_tb.sv
