--timescale 1ns/1ps
-y rtl
-y sim
+libext+.sv+.v
rtl/bcp_pkg.sv
model/bcp_ref_pkg.sv
tb/bcp_top_tb.sv
