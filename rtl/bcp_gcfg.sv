// Group configuration and status

module bcp_gcfg
  import bcp_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        port_rst_n,

  // register access from the top
  input  logic                                        cfg_valid,
  input  logic                                        cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]                    cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                                 cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                        stat_rvalid,
  output logic [31:0]                                 stat_rdata,

  // lend grants
  input  logic                                        lend_valid,
  input  logic [1:0]                                  lend_port,
  input  logic [COUNT_BITS-1:0]                       lend_cells,
  output logic                                        stat_lend_ack,

  // configuration in effect
  input  logic [GROUP_PORTS-1:0]                      apply_config,
  output logic [GROUP_PORTS-1:0][FRAME_CELL_BITS-1:0] cells_per_credit,
  output logic [GROUP_PORTS-1:0][CREDIT_BITS-1:0]     login_credits,
  output logic [GROUP_PORTS-1:0][COUNT_BITS-1:0]      base_share,
  output logic [GROUP_PORTS-1:0][COUNT_BITS:0]        share_limit,
  output logic [GROUP_PORTS-1:0][COUNT_BITS+1:0]      share_margin,
  output logic [GROUP_PORTS-1:0]                      base_fits,
  output logic [GROUP_PORTS-1:0]                      config_pending,

  // status sources
  input  logic [GROUP_PORTS-1:0][CREDIT_BITS-1:0]     credit_count,
  input  logic [GROUP_PORTS-1:0][CREDIT_BITS-1:0]     queued_frames,
  input  logic [GROUP_PORTS-1:0][COUNT_BITS-1:0]      held_cells,
  input  logic [GROUP_PORTS-1:0]                      link_ready,
  input  logic [GROUP_PORTS-1:0]                      request_dropped,
  input  logic [GROUP_PORTS-1:0]                      frame_discarded
);

  localparam int OFFSET_PORT_CFG = 0;
  localparam int OFFSET_BASE_SHARE = 1;
  localparam int OFFSET_GRANT = 4;
  localparam int OFFSET_CELLS = 5;
  localparam int OFFSET_CREDITS = 6;
  localparam int OFFSET_COUNTS = 7;
  localparam int LENGTH_BITS = 12;
  localparam int RESET_CELLS_PER_CREDIT = (int'(RESET_DATA_FIELD_BYTES) + FRAME_OVERHEAD_BYTES + CELL_BYTES - 1) / CELL_BYTES;

  logic [1:0]                                   access_port;
  logic [2:0]                                   access_offset;

  logic [GROUP_PORTS-1:0][LENGTH_BITS-1:0]      pending_field_size;
  logic [GROUP_PORTS-1:0][CREDIT_BITS-1:0]      pending_login;
  logic [GROUP_PORTS-1:0][COUNT_BITS-1:0]       pending_base;
  logic [GROUP_PORTS-1:0][COUNT_BITS-1:0]       grant_cells;
  logic [GROUP_PORTS-1:0][15:0]                 dropped_count;
  logic [GROUP_PORTS-1:0][15:0]                 discarded_count;
  logic [GROUP_PORTS-1:0]                       dropped_event;
  logic [GROUP_PORTS-1:0]                       discarded_event;

  logic [GROUP_PORTS-1:0]                       write_port_cfg;
  logic [GROUP_PORTS-1:0]                       write_base;
  logic [GROUP_PORTS-1:0]                       lend_here;
  logic [GROUP_PORTS-1:0][FRAME_CELL_BITS-1:0]  pending_cells_per_credit;

  // group commitments for a larger base share
  logic [GROUP_PORTS-1:0][COUNT_BITS:0]         commitment;

  assign access_port = cfg_addr[CFG_ADDR_BITS-1:3];
  assign access_offset = cfg_addr[2:0];

  // decode writes and grants
  always_comb begin
    for (int port = 0; port < GROUP_PORTS; port++) begin
      logic [LENGTH_BITS-1:0] field_size;
      write_port_cfg[port] = cfg_valid && cfg_write && (access_port == 2'(port)) && (access_offset == 3'(OFFSET_PORT_CFG));
      write_base[port] = cfg_valid && cfg_write && (access_port == 2'(port)) && (access_offset == 3'(OFFSET_BASE_SHARE));
      lend_here[port] = lend_valid && (lend_port == 2'(port));

      // cells of the largest legal frame, with the field size capped at the standard maximum
      if (pending_field_size[port] > LENGTH_BITS'(MAX_DATA_FIELD_BYTES)) begin
        field_size = LENGTH_BITS'(MAX_DATA_FIELD_BYTES);
      end else begin
        field_size = pending_field_size[port];
      end
      pending_cells_per_credit[port] = FRAME_CELL_BITS'((field_size + LENGTH_BITS'(FRAME_OVERHEAD_BYTES + CELL_BYTES - 1)) >> 7);
    end
  end

  // configuration registers of each port
  for (genvar port = 0; port < GROUP_PORTS; port++) begin : g_port
    logic [LENGTH_BITS-1:0]     field_size_register;
    logic [CREDIT_BITS-1:0]     login_register;
    logic [COUNT_BITS-1:0]      base_register;
    logic [FRAME_CELL_BITS-1:0] active_cells_register;
    logic [CREDIT_BITS-1:0]     active_login_register;
    logic [COUNT_BITS-1:0]      active_base_register;
    logic [COUNT_BITS-1:0]      grant_register;
    logic [COUNT_BITS:0]        limit_register;
    logic [COUNT_BITS+1:0]      margin_register;
    logic [COUNT_BITS-1:0]      next_grant;
    logic [COUNT_BITS-1:0]      next_base;
    logic [FRAME_CELL_BITS-1:0] next_cells;

    // pending PORT_CFG and BASE_SHARE
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        field_size_register <= RESET_DATA_FIELD_BYTES;
        login_register <= RESET_LOGIN_CREDITS;
        base_register <= RESET_BASE_SHARE;
      end else begin
        if (write_port_cfg[port]) begin
          field_size_register <= cfg_wdata[LENGTH_BITS-1:0];
          login_register <= cfg_wdata[16 +: CREDIT_BITS];
        end
        if (write_base[port]) begin
          base_register <= cfg_wdata[COUNT_BITS-1:0];
        end
      end
    end

    // active copies, loaded at link bring-up
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active_cells_register <= FRAME_CELL_BITS'(RESET_CELLS_PER_CREDIT);
        active_login_register <= RESET_LOGIN_CREDITS;
        active_base_register <= RESET_BASE_SHARE;
      end else if (apply_config[port]) begin
        active_cells_register <= pending_cells_per_credit[port];
        active_login_register <= login_register;
        active_base_register <= base_register;
      end
    end

    // grant, share limit and R_RDY margin
    always_comb begin
      if (lend_here[port]) begin
        next_grant = lend_cells;
      end else begin
        next_grant = grant_register;
      end
      if (apply_config[port]) begin
        next_base = base_register;
        next_cells = pending_cells_per_credit[port];
      end else begin
        next_base = active_base_register;
        next_cells = active_cells_register;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_register <= '0;
        limit_register <= (COUNT_BITS+1)'(RESET_BASE_SHARE);
        margin_register <= (COUNT_BITS+2)'(RESET_BASE_SHARE) - (COUNT_BITS+2)'(RESET_CELLS_PER_CREDIT);
      end else if (lend_here[port] || apply_config[port]) begin
        grant_register <= next_grant;
        limit_register <= (COUNT_BITS+1)'(next_base) + (COUNT_BITS+1)'(next_grant);
        margin_register <= (COUNT_BITS+2)'(next_base) + (COUNT_BITS+2)'(next_grant) - (COUNT_BITS+2)'(next_cells);
      end
    end

    assign pending_field_size[port] = field_size_register;
    assign pending_login[port] = login_register;
    assign pending_base[port] = base_register;
    assign cells_per_credit[port] = active_cells_register;
    assign login_credits[port] = active_login_register;
    assign base_share[port] = active_base_register;
    assign grant_cells[port] = grant_register;
    assign share_limit[port] = limit_register;
    assign share_margin[port] = margin_register;

  end

  // add up what each port may hold, the larger of base share plus grant and held cells;
  // the sum is a cycle late, which the slow link bring-up can afford
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commitment <= '0;
      base_fits <= '1;
    end else begin
      for (int port = 0; port < GROUP_PORTS; port++) begin
        if ((COUNT_BITS+1)'(held_cells[port]) > share_limit[port]) begin
          commitment[port] <= (COUNT_BITS+1)'(held_cells[port]);
        end else begin
          commitment[port] <= share_limit[port];
        end
      end

      // A larger base share is applied only when the group still fits the pool
      // with it. The flag is a cycle late, so it is cleared in the cycle after a
      // BASE_SHARE write, and the bring-up checks it again when it applies.
      // The group fits both with the port's base share plus grant and with its held cells.
      for (int port = 0; port < GROUP_PORTS; port++) begin
        logic [COUNT_BITS+3:0] others;
        logic [COUNT_BITS+3:0] with_share;
        logic [COUNT_BITS+3:0] with_held;
        others = '0;
        for (int other = 0; other < GROUP_PORTS; other++) begin
          if (other != port) begin
            others = others + (COUNT_BITS+4)'(commitment[other]);
          end
        end
        with_share = others + (COUNT_BITS+4)'(pending_base[port]) + (COUNT_BITS+4)'(grant_cells[port]);
        with_held = others + (COUNT_BITS+4)'(held_cells[port]);
        base_fits[port] <= !write_base[port]
                           && ((pending_base[port] <= base_share[port])
                               || ((with_share <= (COUNT_BITS+4)'(CELLS)) && (with_held <= (COUNT_BITS+4)'(CELLS))));
      end
    end
  end

  // pending flags and event counters, events counted one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_event <= '0;
      discarded_event <= '0;
      config_pending <= '0;
      dropped_count <= '0;
      discarded_count <= '0;
    end else begin
      dropped_event <= request_dropped;
      discarded_event <= frame_discarded;
      for (int port = 0; port < GROUP_PORTS; port++) begin
        if (write_port_cfg[port] || write_base[port]) begin
          config_pending[port] <= 1'b1;
        end else if (apply_config[port]) begin
          config_pending[port] <= 1'b0;
        end
        dropped_count[port] <= dropped_count[port] + 16'(dropped_event[port]);
        discarded_count[port] <= discarded_count[port] + 16'(discarded_event[port]);
      end
    end
  end

  // answer reads one cycle later
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      stat_rvalid <= 1'b0;
      stat_rdata <= '0;
      stat_lend_ack <= 1'b0;
    end else begin
      logic [COUNT_BITS-1:0] borrowed;
      logic [31:0]           read_word;
      if (held_cells[access_port] > base_share[access_port]) begin
        borrowed = held_cells[access_port] - base_share[access_port];
      end else begin
        borrowed = '0;
      end
      read_word = '0;
      case (access_offset)
        3'(OFFSET_PORT_CFG): begin
          read_word[LENGTH_BITS-1:0] = pending_field_size[access_port];
          read_word[16 +: CREDIT_BITS] = pending_login[access_port];
        end
        3'(OFFSET_BASE_SHARE): begin
          read_word[COUNT_BITS-1:0] = pending_base[access_port];
        end
        3'(OFFSET_GRANT): begin
          read_word[COUNT_BITS-1:0] = grant_cells[access_port];
        end
        3'(OFFSET_CELLS): begin
          read_word[COUNT_BITS-1:0] = held_cells[access_port];
          read_word[16 +: COUNT_BITS] = borrowed;
        end
        3'(OFFSET_CREDITS): begin
          read_word[CREDIT_BITS-1:0] = credit_count[access_port];
          read_word[8 +: CREDIT_BITS] = queued_frames[access_port];
          read_word[16] = link_ready[access_port];
          read_word[17] = config_pending[access_port];
        end
        3'(OFFSET_COUNTS): begin
          read_word[15:0] = dropped_count[access_port];
          read_word[31:16] = discarded_count[access_port];
        end
        default: begin
          read_word = '0;
        end
      endcase
      stat_rvalid <= cfg_valid && !cfg_write;
      if (cfg_valid && !cfg_write) begin
        stat_rdata <= read_word;
      end
      stat_lend_ack <= lend_valid;
    end
  end

endmodule
