// Register port and top registers

module bcp_regs
  import bcp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         reg_clk,
  input  logic                         reg_rst_n,

  // register port
  input  logic                         reg_req,
  output logic                         reg_ack,
  input  logic                         reg_write,
  input  logic [REG_ADDR_BITS-1:0]     reg_addr,
  input  logic [REG_DATA_BITS-1:0]     reg_wdata,
  output logic [REG_DATA_BITS-1:0]     reg_rdata,

  // partition register bus and RTT reads, answered through the bus stages
  output logic                         bus_cfg_valid,
  output logic [$clog2(GROUPS)-1:0]    bus_cfg_group,
  output logic                         bus_cfg_write,
  output logic [CFG_ADDR_BITS-1:0]     bus_cfg_addr,
  output logic [31:0]                  bus_cfg_wdata,
  output logic                         rtt_read,
  output logic [$clog2(PORTS)-1:0]     rtt_port,
  input  logic                         answer_valid,
  input  logic [REG_DATA_BITS-1:0]     answer_data,

  // grant settings
  output logic [PORTS*FRAME_BYTE_BITS-1:0] average_frame_bytes,
  output logic [PORTS-1:0]             auto_grant,

  // ledger view
  input  logic [PORTS*COUNT_BITS-1:0]  grant,
  input  logic [PORTS*COUNT_BITS-1:0]  requested,
  input  logic [GROUPS*COUNT_BITS-1:0] lendable,
  input  logic [GROUPS-1:0]            lend_busy
);

  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int PORT_BITS = $clog2(PORTS);

  // register map
  localparam logic [REG_ADDR_BITS-1:0] BLOCK_ID_ADDR = 12'h000;
  localparam logic [REG_ADDR_BITS-1:0] STATUS_ADDR = 12'h001;
  localparam logic [REG_ADDR_BITS-1:0] SCRATCH_ADDR = 12'h002;
  localparam logic [REG_ADDR_BITS-4:0] LENDABLE_BLOCK = 9'h002;
  localparam logic [REG_ADDR_BITS-9:0] PORT_BLOCK = 4'h1;
  localparam logic [2:0] PORT_CFG_OFFSET = 3'd0;
  localparam logic [2:0] BASE_SHARE_OFFSET = 3'd1;
  localparam logic [2:0] GRANT_CFG_OFFSET = 3'd2;
  localparam logic [2:0] RTT_OFFSET = 3'd3;
  localparam logic [2:0] GRANT_OFFSET = 3'd4;
  localparam int SETTLE_BITS = 6;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_RELEASE
  } port_state_t;

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_PREPARE,
    CORE_DECODE,
    CORE_HOLD,
    CORE_READ,
    CORE_WAIT,
    CORE_ACK
  } core_state_t;

  // register side
  port_state_t               port_state;
  logic                      request;
  logic                      ack_flag;
  logic                      ack_sync;
  logic                      ready_sync;
  logic [1:0]                settle;
  logic                      start;
  logic                      held_write;
  logic [REG_ADDR_BITS-1:0]  held_addr;
  logic [REG_DATA_BITS-1:0]  held_wdata;

  // core side
  core_state_t               core_state;
  logic                      request_sync;
  logic                      core_ack;
  logic [REG_DATA_BITS-1:0]  core_rdata;
  logic                      access_write;
  logic [REG_ADDR_BITS-1:0]  access_addr;
  logic [REG_DATA_BITS-1:0]  access_wdata;
  logic                      aborted;
  logic [SETTLE_BITS-1:0]    core_settle;
  logic                      settled;
  logic [1:0]                reset_age;
  logic                      core_ready;
  logic [REG_DATA_BITS-1:0]  local_word;
  logic                      core_reset_flag;
  logic [REG_DATA_BITS-1:0]  scratch;

  // address decode
  logic [PORT_BITS-1:0]      port;
  logic [GROUP_BITS-1:0]     group;
  logic [2:0]                offset;
  logic                      port_access;
  logic                      rtt_access;
  logic                      partition_read;
  logic                      partition_write;
  logic                      group_busy;
  logic                      issue;
  logic                      finish;

  // answer of the bus stages, and the top's settings of the port in each group
  logic                      arrived_valid;
  logic [REG_DATA_BITS-1:0]  arrived_data;
  logic [GROUPS*COUNT_BITS-1:0] group_grant;
  logic [GROUPS*COUNT_BITS-1:0] group_requested;
  logic [GROUPS*FRAME_BYTE_BITS-1:0] group_frame_bytes;
  logic [GROUPS-1:0]         group_automatic;

  // register clock side

  assign start = port_state == PORT_IDLE && reg_req && settle == 2'd2 && !ack_sync && ready_sync;

  // Wait two reg_clk cycles after a register reset before the next request, so that
  // the acknowledge synchronizer holds samples taken after the core side saw the request low.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_state <= PORT_IDLE;
      request <= 1'b0;
      ack_flag <= 1'b0;
      settle <= '0;
      reg_rdata <= '0;
    end else begin
      if (settle != 2'd2) begin
        settle <= settle + 1'b1;
      end
      case (port_state)
        PORT_IDLE: begin
          if (start) begin
            request <= 1'b1;
            port_state <= PORT_REQUEST;
          end
        end
        PORT_REQUEST: begin
          if (ack_sync) begin
            request <= 1'b0;
            ack_flag <= 1'b1;
            reg_rdata <= core_rdata;
            port_state <= PORT_RELEASE;
          end else if (!ready_sync) begin
            // A core reset cut the access: acknowledge it as lost, reading zero,
            // and withdraw the request, which the core side holds back until it falls.
            request <= 1'b0;
            ack_flag <= 1'b1;
            reg_rdata <= '0;
            port_state <= PORT_RELEASE;
          end
        end
        PORT_RELEASE: begin
          if (!reg_req && !ack_sync) begin
            ack_flag <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // Hold the access fields without a reset: the core side may still sample them for a
  // few cycles after a register reset, so they change only when a new request starts.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  assign reg_ack = ack_flag && reg_rst_n;

  // clock crossings

  // The request synchronizer runs through a core reset, so that the core side sees
  // in its reset a request raised just before it.
  bcp_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_sync)
  );

  bcp_sync u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (core_ack),
    .sync_out (ack_sync)
  );

  bcp_sync u_ready_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (core_ready),
    .sync_out (ready_sync)
  );

  // core clock side

  assign port = access_addr[PORT_BITS+2:3];
  assign group = port[PORT_BITS-1:2];
  assign offset = access_addr[2:0];
  assign port_access = access_addr[REG_ADDR_BITS-1:8] == PORT_BLOCK;

  // Register the decode and the group's grant-write state. The ledger marks a
  // group busy from the cycle before its commit, so the register here is never
  // late for a grant write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rtt_access <= 1'b0;
      partition_read <= 1'b0;
      partition_write <= 1'b0;
      group_busy <= 1'b0;
    end else begin
      rtt_access <= port_access && !access_write && offset == RTT_OFFSET;
      partition_read <= port_access && !access_write
                     && offset != GRANT_CFG_OFFSET && offset != RTT_OFFSET && offset != GRANT_OFFSET;
      partition_write <= port_access && access_write
                      && (offset == PORT_CFG_OFFSET || offset == BASE_SHARE_OFFSET);
      group_busy <= lend_busy[group];
    end
  end

  // A PORT_CFG or BASE_SHARE write waits while a grant write of its group
  // awaits its acknowledge.
  always_comb begin
    issue = 1'b0;
    if (core_state == CORE_DECODE && partition_read) begin
      issue = 1'b1;
    end
    if ((core_state == CORE_DECODE || core_state == CORE_HOLD) && partition_write && !group_busy) begin
      issue = 1'b1;
    end
  end

  // select the port's settings within each group first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_grant <= '0;
      group_requested <= '0;
      group_frame_bytes <= '0;
      group_automatic <= '0;
    end else if (core_state == CORE_PREPARE) begin
      for (int index = 0; index < GROUPS; index++) begin
        group_grant[index*COUNT_BITS +: COUNT_BITS] <= grant[(GROUP_PORTS*index+int'(port[1:0]))*COUNT_BITS +: COUNT_BITS];
        group_requested[index*COUNT_BITS +: COUNT_BITS] <= requested[(GROUP_PORTS*index+int'(port[1:0]))*COUNT_BITS +: COUNT_BITS];
        group_frame_bytes[index*FRAME_BYTE_BITS +: FRAME_BYTE_BITS] <= average_frame_bytes[(GROUP_PORTS*index+int'(port[1:0]))*FRAME_BYTE_BITS +: FRAME_BYTE_BITS];
        group_automatic[index] <= auto_grant[GROUP_PORTS*index+int'(port[1:0])];
      end
    end
  end

  // read the top's own registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_word <= '0;
    end else if (core_state == CORE_DECODE) begin
      local_word <= '0;
      if (access_addr == BLOCK_ID_ADDR) begin
        local_word <= BLOCK_ID;
      end
      if (access_addr == STATUS_ADDR) begin
        local_word[0] <= core_reset_flag;
      end
      if (access_addr == SCRATCH_ADDR) begin
        local_word <= scratch;
      end
      if (access_addr[REG_ADDR_BITS-1:3] == LENDABLE_BLOCK) begin
        local_word[COUNT_BITS-1:0] <= lendable[access_addr[GROUP_BITS-1:0]*COUNT_BITS +: COUNT_BITS];
      end
      if (port_access && offset == GRANT_CFG_OFFSET) begin
        local_word[FRAME_BYTE_BITS-1:0] <= group_frame_bytes[group*FRAME_BYTE_BITS +: FRAME_BYTE_BITS];
        local_word[16] <= group_automatic[group];
      end
      if (port_access && offset == GRANT_OFFSET) begin
        local_word[COUNT_BITS-1:0] <= group_grant[group*COUNT_BITS +: COUNT_BITS];
        local_word[16 +: COUNT_BITS] <= group_requested[group*COUNT_BITS +: COUNT_BITS];
      end
    end
  end

  // write the top's own registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_flag <= 1'b1;
      scratch <= '0;
      auto_grant <= '0;
      for (int index = 0; index < PORTS; index++) begin
        average_frame_bytes[index*FRAME_BYTE_BITS +: FRAME_BYTE_BITS] <= RESET_AVERAGE_FRAME_BYTES;
      end
    end else if (core_state == CORE_DECODE && access_write) begin
      if (access_addr == STATUS_ADDR && access_wdata[0]) begin
        core_reset_flag <= 1'b0;
      end
      if (access_addr == SCRATCH_ADDR) begin
        scratch <= access_wdata;
      end
      for (int index = 0; index < PORTS; index++) begin
        if (port_access && offset == GRANT_CFG_OFFSET && port == PORT_BITS'(index)) begin
          average_frame_bytes[index*FRAME_BYTE_BITS +: FRAME_BYTE_BITS] <= access_wdata[FRAME_BYTE_BITS-1:0];
          auto_grant[index] <= access_wdata[16];
        end
      end
    end
  end

  // send partition accesses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_cfg_valid <= 1'b0;
      bus_cfg_group <= '0;
      bus_cfg_write <= 1'b0;
      bus_cfg_addr <= '0;
      bus_cfg_wdata <= '0;
    end else begin
      bus_cfg_valid <= issue;
      if (issue) begin
        bus_cfg_group <= group;
        bus_cfg_write <= access_write;
        bus_cfg_addr <= access_addr[CFG_ADDR_BITS-1:0];
        bus_cfg_wdata <= access_wdata;
      end
    end
  end

  // register the answer as it arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_valid <= 1'b0;
      arrived_data <= '0;
    end else begin
      arrived_valid <= answer_valid;
      arrived_data <= answer_data;
    end
  end

  // ask the RTT timers for one reading
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rtt_read <= 1'b0;
      rtt_port <= '0;
    end else begin
      rtt_read <= core_state == CORE_DECODE && rtt_access;
      if (core_state == CORE_DECODE) begin
        rtt_port <= port;
      end
    end
  end

  // Keep the read data without a reset: the register side may be sampling it when a
  // core reset starts, so it changes only while no acknowledge is raised.
  always_ff @(posedge clk) begin
    if (core_state == CORE_READ) begin
      core_rdata <= local_word;
    end else if (core_state == CORE_WAIT && arrived_valid) begin
      core_rdata <= arrived_data;
    end
  end

  // take no request for 64 core cycles after a core reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_settle <= '0;
      settled <= 1'b0;
    end else begin
      if (core_settle != '1) begin
        core_settle <= core_settle + 1'b1;
      end
      settled <= core_settle == '1;
    end
  end

  // count the first three cycles of a core reset
  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_age <= '0;
    end else if (reset_age != 2'd3) begin
      reset_age <= reset_age + 1'b1;
    end
  end

  // Drop core_ready when the request is up in the first three cycles of a core reset,
  // which the request synchronizer needs to show one raised just before it, and hold it
  // low until the request falls. The register side then acknowledges the access as lost
  // within four reg_clk cycles, and the core side never runs it. A request raised later
  // in the reset or after it leaves core_ready high, and waits for the core side.
  always_ff @(posedge clk) begin
    if (!request_sync) begin
      core_ready <= 1'b1;
    end else if (!rst_n && reset_age != 2'd3) begin
      core_ready <= 1'b0;
    end
  end

  // An access whose request fell while it ran is finished without an acknowledge.
  assign finish = request_sync && !aborted;

  // run one access at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      core_ack <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      aborted <= 1'b0;
    end else begin
      if (!request_sync) begin
        aborted <= 1'b1;
      end
      case (core_state)

        // take the held fields once the request is seen
        CORE_IDLE: begin
          if (request_sync && settled && core_ready) begin
            access_write <= held_write;
            access_addr <= held_addr;
            access_wdata <= held_wdata;
            aborted <= 1'b0;
            core_state <= CORE_PREPARE;
          end
        end

        // decode the access
        CORE_PREPARE: begin
          core_state <= CORE_DECODE;
        end

        // issue partition accesses, finish partition writes
        CORE_DECODE: begin
          if (partition_read || rtt_access) begin
            core_state <= CORE_WAIT;
          end else if (partition_write && issue) begin
            core_ack <= finish;
            core_state <= finish ? CORE_ACK : CORE_IDLE;
          end else if (partition_write) begin
            core_state <= CORE_HOLD;
          end else begin
            core_state <= CORE_READ;
          end
        end

        // hold a configuration write until the group's grant write is acknowledged
        CORE_HOLD: begin
          if (issue) begin
            core_ack <= finish;
            core_state <= finish ? CORE_ACK : CORE_IDLE;
          end
        end

        // finish top register accesses
        CORE_READ: begin
          core_ack <= finish;
          core_state <= finish ? CORE_ACK : CORE_IDLE;
        end

        // wait for the answer of the partition or the RTT timers
        CORE_WAIT: begin
          if (arrived_valid) begin
            core_ack <= finish;
            core_state <= finish ? CORE_ACK : CORE_IDLE;
          end
        end

        // drop the acknowledge after the request
        CORE_ACK: begin
          if (!request_sync) begin
            core_ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end

      endcase
    end
  end

endmodule
