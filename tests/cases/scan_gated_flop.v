// Partition with a chain flop behind a clock gate that scan_en does not open

module bcp_group (clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire gated_clk;
 wire chain0_first;
 wire chain1_first;
 wire chain2_first;
 wire chain3_first;
 wire chain3_buffered;

 SDFHx1_ASAP7_75t_L \chain0_a  (.CLK(clk),
    .D(1'b0),
    .QN(chain0_first),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \chain0_b  (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[0]),
    .SE(scan_en),
    .SI(chain0_first));
 SDFHx1_ASAP7_75t_L \chain1_a  (.CLK(clk),
    .D(1'b0),
    .QN(chain1_first),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \chain1_b  (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(chain1_first));
 SDFHx1_ASAP7_75t_L \chain2_a  (.CLK(clk),
    .D(1'b0),
    .QN(chain2_first),
    .SE(scan_en),
    .SI(scan_in[2]));
 ICGx1_ASAP7_75t_L \chain2_gate  (.CLK(clk),
    .ENA(1'b0),
    .SE(1'b0),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L \chain2_b  (.CLK(gated_clk),
    .D(1'b0),
    .QN(scan_out[2]),
    .SE(scan_en),
    .SI(chain2_first));
 SDFHx1_ASAP7_75t_L \chain3_a  (.CLK(clk),
    .D(1'b0),
    .QN(chain3_first),
    .SE(scan_en),
    .SI(scan_in[3]));
 INVx1_ASAP7_75t_L \chain3_inverter  (.A(chain3_first),
    .Y(chain3_buffered));
 SDFHx1_ASAP7_75t_L \chain3_b  (.CLK(clk),
    .D(1'b0),
    .QN(scan_out[3]),
    .SE(scan_en),
    .SI(chain3_buffered));
endmodule
