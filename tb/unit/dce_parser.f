rtl/dce_pkg.sv
rtl/dce_parser_header.sv
rtl/dce_parser_extension.sv
rtl/dce_command_queue.sv
rtl/dce_literal_queue.sv
rtl/dce_parser.sv
tb/unit/dce_parser_tb.sv
