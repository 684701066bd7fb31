rtl/dce_pkg.sv
rtl/dce_sync.sv
rtl/dce_sram_256x64.sv
macros/fakeram_256x64.v
rtl/dce_channel_input.sv
rtl/dce_parser_header.sv
rtl/dce_parser_extension.sv
rtl/dce_literal_queue.sv
rtl/dce_command_queue.sv
rtl/dce_parser.sv
rtl/dce_copy_check.sv
rtl/dce_copy_plan.sv
rtl/dce_copy_select.sv
rtl/dce_copy_data.sv
rtl/dce_history.sv
rtl/dce_copy_engine.sv
rtl/dce_crc32c.sv
rtl/dce_egress_fifo.sv
rtl/dce_channel.sv
tb/unit/dce_channel_rate_tb.sv
