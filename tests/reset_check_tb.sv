// Four-state reset testbench

`timescale 1ns/1ps

module reset_check_tb;

  import bcp_pkg::*;

`ifdef RESET_TOP
  localparam int LOCAL_PORTS = PORTS;
  localparam int LOCAL_GROUPS = GROUPS;
  localparam int LOCAL_CHAINS = CHAINS;
`else
  localparam int LOCAL_PORTS = GROUP_PORTS;
  localparam int LOCAL_GROUPS = 1;
  localparam int LOCAL_CHAINS = GROUP_CHAINS;
`endif
  localparam int RESET_CYCLES = 40;
  localparam int CHECK_FROM = 8;
  localparam int CHECK_CYCLES = 400;

  // Clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  always #0.588 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  // Idle inputs
  logic                         scan_en = 1'b0;
  logic [LOCAL_CHAINS-1:0]      scan_in = '0;
  logic [LOCAL_PORTS-1:0]       mac_rx_valid = '0;
  logic [LOCAL_PORTS*64-1:0]    mac_rx_data = '0;
  logic [LOCAL_PORTS-1:0]       mac_rx_sof = '0;
  logic [LOCAL_PORTS-1:0]       mac_rx_eof = '0;
  logic [LOCAL_PORTS*3-1:0]     mac_rx_bytes = '0;
  logic [LOCAL_PORTS-1:0]       mac_rx_err = '0;
  logic [LOCAL_PORTS-1:0]       mac_link_req = '0;
  logic [LOCAL_PORTS-1:0]       mac_echo_tx = '0;
  logic [LOCAL_PORTS-1:0]       mac_echo_rx = '0;
  logic [LOCAL_GROUPS-1:0]      sw_req_valid = '0;
  logic [LOCAL_GROUPS*2-1:0]    sw_req_port = '0;
  logic [LOCAL_GROUPS-1:0]      sw_row_ready = '0;
  logic                         reg_req = 1'b0;
  logic                         reg_write = 1'b0;
  logic [REG_ADDR_BITS-1:0]     reg_addr = '0;
  logic [REG_DATA_BITS-1:0]     reg_wdata = '0;
  logic                         cfg_valid = 1'b0;
  logic                         cfg_write = 1'b0;
  logic [CFG_ADDR_BITS-1:0]     cfg_addr = '0;
  logic [31:0]                  cfg_wdata = '0;
  logic                         lend_valid = 1'b0;
  logic [1:0]                   lend_port = '0;
  logic [COUNT_BITS-1:0]        lend_cells = '0;

  // Control outputs
  logic [LOCAL_PORTS-1:0]                  mac_rx_ready;
  logic [LOCAL_PORTS-1:0]                  mac_link_ready;
  logic [LOCAL_PORTS-1:0]                  mac_rrdy;
  logic [LOCAL_GROUPS-1:0]                 sw_cred_valid;
  logic [LOCAL_GROUPS*2-1:0]               sw_cred_port;
  logic [LOCAL_GROUPS*FRAME_BYTE_BITS-1:0] sw_cred_bytes;
  logic [LOCAL_GROUPS-1:0]                 sw_req_ready;
  logic [LOCAL_GROUPS-1:0]                 sw_row_valid;
  logic [LOCAL_GROUPS-1:0]                 sw_row_sof;
  logic [LOCAL_GROUPS-1:0]                 sw_row_eof;
  logic [LOCAL_GROUPS*5-1:0]               sw_row_bytes;
  logic [LOCAL_GROUPS*2-1:0]               sw_row_port;
  logic                                    reg_ack;
  logic                                    stat_rvalid;
  logic                                    stat_lend_ack;

  // Data outputs
  logic [LOCAL_CHAINS-1:0]                 scan_out;
  logic [LOCAL_GROUPS*ROW_BITS-1:0]        sw_row_data;
  logic [REG_DATA_BITS-1:0]                reg_rdata;
  logic [31:0]                             stat_rdata;
  logic [GROUP_PORTS*COUNT_BITS-1:0]       stat_held;
  logic [GROUP_PORTS*COUNT_BITS-1:0]       stat_base;
  logic [GROUP_PORTS*FRAME_CELL_BITS-1:0]  stat_cells_per_credit;

`ifdef RESET_TOP
  bcp_top dut (.*);
`else
  bcp_group dut (.*);
`endif

  // First cycle in which each output was unknown, and its value then
  localparam int OUTPUTS = 15;
  string names [OUTPUTS];
  int    first_unknown [OUTPUTS];
  string values [OUTPUTS];
  int    watched = 0;

  task automatic watch(input string name, input logic unknown, input string value, input int cycle);
    names[watched] = name;
    if (unknown && first_unknown[watched] == 0) begin
      first_unknown[watched] = cycle;
      values[watched] = value;
    end
    watched++;
  endtask

  // Sample every control output between the clock edges
  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      first_unknown[index] = 0;
    end
    for (int cycle = 1; cycle <= RESET_CYCLES + CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
      end
      if (cycle < CHECK_FROM) begin
        continue;
      end
      watched = 0;
      watch("mac_rx_ready", $isunknown(mac_rx_ready), $sformatf("%h", mac_rx_ready), cycle);
      watch("mac_link_ready", $isunknown(mac_link_ready), $sformatf("%h", mac_link_ready), cycle);
      watch("mac_rrdy", $isunknown(mac_rrdy), $sformatf("%h", mac_rrdy), cycle);
      watch("sw_cred_valid", $isunknown(sw_cred_valid), $sformatf("%h", sw_cred_valid), cycle);
      watch("sw_cred_port", $isunknown(sw_cred_port), $sformatf("%h", sw_cred_port), cycle);
      watch("sw_cred_bytes", $isunknown(sw_cred_bytes), $sformatf("%h", sw_cred_bytes), cycle);
      watch("sw_req_ready", $isunknown(sw_req_ready), $sformatf("%h", sw_req_ready), cycle);
      watch("sw_row_valid", $isunknown(sw_row_valid), $sformatf("%h", sw_row_valid), cycle);
      watch("sw_row_sof", $isunknown(sw_row_sof), $sformatf("%h", sw_row_sof), cycle);
      watch("sw_row_eof", $isunknown(sw_row_eof), $sformatf("%h", sw_row_eof), cycle);
      watch("sw_row_bytes", $isunknown(sw_row_bytes), $sformatf("%h", sw_row_bytes), cycle);
      watch("sw_row_port", $isunknown(sw_row_port), $sformatf("%h", sw_row_port), cycle);
`ifdef RESET_TOP
      watch("reg_ack", $isunknown(reg_ack), $sformatf("%b", reg_ack), cycle);
`else
      watch("stat_rvalid", $isunknown(stat_rvalid), $sformatf("%b", stat_rvalid), cycle);
      watch("stat_lend_ack", $isunknown(stat_lend_ack), $sformatf("%b", stat_lend_ack), cycle);
`endif
      if (cycle % 100 == 0) begin
        $display("RESET_PROGRESS cycle %0d of %0d", cycle, RESET_CYCLES + CHECK_CYCLES);
      end
    end

    // Report each output, with cycle 0 at the release of rst_n
    $display("RESET_OUTPUTS %0d", watched);
    for (int index = 0; index < watched; index++) begin
      if (first_unknown[index] == 0) begin
        $display("RESET_OUTPUT %s known", names[index]);
      end else begin
        $display("RESET_OUTPUT %s unknown from cycle %0d of the release: %s", names[index],
                 first_unknown[index] - RESET_CYCLES, values[index]);
      end
    end
    $finish;
  end

  // Release the register reset first, on its own clock
  initial begin
    repeat (4) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
  end

endmodule
