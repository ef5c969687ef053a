// Netlist holding the withdrawn 256x128 shape

module withdrawn_macro (clk, address, data);
  input clk;
  input [7:0] address;
  output [127:0] data;
  wire enable;
  TIEHIx1_ASAP7_75t_L u_tie (.H(enable));
  fakeram_256x128 u_ram (.clk(clk), .ce_in(enable), .we_in(1'b0), .addr_in(address), .wd_in(128'b0), .rd_out(data));
endmodule
