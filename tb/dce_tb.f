-y rtl
+libext+.sv
rtl/dce_pkg.sv
rtl/dce_top.sv
macros/fakeram_256x64.v
macros/fakeregfile_128x64.v
tb/kit_cells.sv
tb/dce_tb.sv
