// Credit accounting

module bcp_credit
  import bcp_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        port_rst_n,

  // configuration in effect
  input  logic [GROUP_PORTS-1:0][FRAME_CELL_BITS-1:0] cells_per_credit,
  input  logic [GROUP_PORTS-1:0][CREDIT_BITS-1:0]     login_credits,
  input  logic [GROUP_PORTS-1:0][COUNT_BITS:0]        share_limit,
  input  logic [GROUP_PORTS-1:0][COUNT_BITS+1:0]      share_margin,
  output logic [GROUP_PORTS-1:0]                      apply_config,
  input  logic [GROUP_PORTS-1:0]                      base_fits,
  input  logic [GROUP_PORTS-1:0]                      config_pending,
  input  logic                                        init_done,

  // link handshake and R_RDY
  input  logic [GROUP_PORTS-1:0]                      mac_link_req,
  output logic [GROUP_PORTS-1:0]                      mac_link_ready,
  output logic [GROUP_PORTS-1:0]                      link_up_next,
  output logic [GROUP_PORTS-1:0]                      mac_rrdy,

  // frame starts, one per port per cycle
  input  logic [GROUP_PORTS-1:0]                      frame_start,
  output logic [GROUP_PORTS-1:0]                      credit_available,

  // frame ends, one per cycle
  input  logic                                        frame_end,
  input  logic [1:0]                                  frame_end_port,
  input  logic [FRAME_CELL_BITS-1:0]                  frame_end_cells,

  // releases and finished frames from the reader
  input  logic                                        release_valid,
  input  logic [1:0]                                  release_port,
  input  logic                                        frame_done,
  input  logic [1:0]                                  frame_done_port,

  // descriptor entries held behind an older frame of the port
  input  logic [GROUP_PORTS-1:0][$clog2(DESC_DEPTH)-1:0] held_entries,

  // counts
  output logic [GROUP_PORTS-1:0][CREDIT_BITS-1:0]     credit_count,
  output logic [GROUP_PORTS-1:0][CREDIT_BITS-1:0]     queued_frames,
  output logic [GROUP_PORTS-1:0][COUNT_BITS-1:0]      held_cells
);

  typedef enum logic [2:0] {
    LINK_DOWN,
    LINK_APPLY,
    LINK_SETTLE,
    LINK_CHECK,
    LINK_UP
  } link_state_t;

  link_state_t [GROUP_PORTS-1:0]                 link_state;
  link_state_t [GROUP_PORTS-1:0]                 link_state_next;
  logic [GROUP_PORTS-1:0][COUNT_BITS-1:0]        reserved_cells;
  logic [GROUP_PORTS-1:0][COUNT_BITS:0]          login_cells;
  logic [COUNT_BITS-1:0]                         available_cells;

  logic [GROUP_PORTS-1:0]                        link_staying;
  logic [GROUP_PORTS-1:0]                        bring_up_ok;
  logic [GROUP_PORTS-1:0]                        bring_up;
  logic [GROUP_PORTS-1:0]                        return_pending;
  logic [GROUP_PORTS-1:0]                        reserve_return;
  logic [GROUP_PORTS-1:0]                        qualify;
  logic [GROUP_PORTS-1:0]                        rrdy_grant;
  logic [1:0]                                    rrdy_pointer;
  logic [GROUP_PORTS-1:0]                        end_here;
  logic [GROUP_PORTS-1:0]                        release_here;
  logic [GROUP_PORTS-1:0]                        done_here;
  logic [FRAME_CELL_BITS-1:0]                    end_return;
  logic [COUNT_BITS-1:0]                         returned_cells;
  logic [COUNT_BITS-1:0]                         returned_reservation;
  logic [COUNT_BITS-1:0]                         claimed_cells;
  logic [GROUP_PORTS-1:0][COUNT_BITS-1:0]        port_claim;

  // reservation of the login credits, for the bring-up check
  always_ff @(posedge clk) begin
    for (int port = 0; port < GROUP_PORTS; port++) begin
      login_cells[port] <= (COUNT_BITS+1)'(login_credits[port] * cells_per_credit[port]);
    end
  end

  // decode per-port events
  always_comb begin
    for (int port = 0; port < GROUP_PORTS; port++) begin
      end_here[port] = frame_end && (frame_end_port == 2'(port));
      release_here[port] = release_valid && (release_port == 2'(port));
      done_here[port] = frame_done && (frame_done_port == 2'(port));
      link_staying[port] = link_state[port] == LINK_UP;
      // The count already holds the R_RDY at the pin in this cycle, which a frame
      // starting now cannot have been sent against
      credit_available[port] = credit_count[port] > CREDIT_BITS'(mac_rrdy[port]);
    end
    end_return = cells_per_credit[frame_end_port] - frame_end_cells;
  end

  // bring up one port per cycle, lowest first
  always_comb begin
    for (int port = 0; port < GROUP_PORTS; port++) begin
      bring_up_ok[port] = (link_state[port] == LINK_CHECK) && !config_pending[port]
                          && (login_cells[port] <= share_limit[port])
                          && (login_cells[port] <= (COUNT_BITS+1)'(available_cells))
                          && (login_credits[port] <= CREDIT_BITS'(DESC_DEPTH));
    end
    bring_up = '0;
    for (int port = GROUP_PORTS - 1; port >= 0; port--) begin
      if (bring_up_ok[port]) begin
        bring_up = '0;
        bring_up[port] = 1'b1;
      end
    end
  end

  // return one dropped link's reservation per cycle, lowest first
  always_comb begin
    for (int port = 0; port < GROUP_PORTS; port++) begin
      return_pending[port] = (link_state[port] != LINK_UP) && (reserved_cells[port] != '0);
    end
    reserve_return = '0;
    for (int port = GROUP_PORTS - 1; port >= 0; port--) begin
      if (return_pending[port]) begin
        reserve_return = '0;
        reserve_return[port] = 1'b1;
      end
    end
  end

  // advance the link handshake
  always_comb begin
    for (int port = 0; port < GROUP_PORTS; port++) begin
      link_state_next[port] = link_state[port];
      case (link_state[port])
        LINK_DOWN: begin
          if (mac_link_req[port] && init_done && (queued_frames[port] == '0) && !return_pending[port]
              && base_fits[port]) begin
            link_state_next[port] = LINK_APPLY;
          end
        end
        LINK_APPLY: begin
          link_state_next[port] = (mac_link_req[port] && base_fits[port]) ? LINK_SETTLE : LINK_DOWN;
        end
        LINK_SETTLE: begin
          link_state_next[port] = mac_link_req[port] ? LINK_CHECK : LINK_DOWN;
        end
        // Return through LINK_APPLY when settings were written after they were
        // applied, so that a refused or waiting port comes up on the new ones.
        LINK_CHECK: begin
          if (!mac_link_req[port]) begin
            link_state_next[port] = LINK_DOWN;
          end else if (bring_up[port]) begin
            link_state_next[port] = LINK_UP;
          end else if (config_pending[port]) begin
            link_state_next[port] = LINK_DOWN;
          end
        end
        LINK_UP: begin
          if (!mac_link_req[port]) begin
            link_state_next[port] = LINK_DOWN;
          end
        end
        default: begin
          link_state_next[port] = LINK_DOWN;
        end
      endcase
      link_up_next[port] = link_state_next[port] == LINK_UP;
      apply_config[port] = (link_state[port] == LINK_APPLY) && base_fits[port];
    end
  end

  // qualify ports for an R_RDY, counting the cell released in this cycle; the link
  // request is left out to keep it off this path, and an R_RDY granted as the link
  // drops is never sent and is undone when the reservation is returned
  always_comb begin
    for (int port = 0; port < GROUP_PORTS; port++) begin
      logic pool_ok;
      if (release_valid) begin
        pool_ok = (COUNT_BITS+1)'(available_cells) + 1'b1 >= (COUNT_BITS+1)'(cells_per_credit[port]);
      end else begin
        pool_ok = available_cells >= COUNT_BITS'(cells_per_credit[port]);
      end
      qualify[port] = link_staying[port]
                      && (credit_count[port] < login_credits[port])
                      && ($signed({2'b00, held_cells[port]}) <= $signed(share_margin[port]))
                      && ((CREDIT_BITS+2)'(queued_frames[port]) + (CREDIT_BITS+2)'(held_entries[port])
                          + (CREDIT_BITS+2)'(credit_count[port]) < (CREDIT_BITS+2)'(DESC_DEPTH))
                      && pool_ok
                      && (bring_up == '0);
    end
  end

  // grant one R_RDY per cycle, round-robin
  always_comb begin
    rrdy_grant = '0;
    for (int offset = GROUP_PORTS - 1; offset >= 0; offset--) begin
      logic [1:0] port;
      port = rrdy_pointer + 2'(offset);
      if (qualify[port]) begin
        rrdy_grant = '0;
        rrdy_grant[port] = 1'b1;
      end
    end
  end

  // sum the pool changes of this cycle, with at most one reservation returned and one claim made
  always_comb begin
    returned_cells = COUNT_BITS'(release_valid);
    if (frame_end) begin
      returned_cells = returned_cells + COUNT_BITS'(end_return);
    end
    returned_reservation = '0;
    claimed_cells = '0;
    for (int port = 0; port < GROUP_PORTS; port++) begin
      port_claim[port] = '0;
      if (reserve_return[port]) begin
        returned_reservation = reserved_cells[port];
      end
      if (bring_up[port]) begin
        port_claim[port] = COUNT_BITS'(login_cells[port]);
      end
      if (rrdy_grant[port]) begin
        port_claim[port] = COUNT_BITS'(cells_per_credit[port]);
      end
      if (bring_up[port] || rrdy_grant[port]) begin
        claimed_cells = port_claim[port];
      end
    end
  end

  // update the pool and the per-port counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available_cells <= COUNT_BITS'(CELLS);
      rrdy_pointer <= '0;
      for (int port = 0; port < GROUP_PORTS; port++) begin
        link_state[port] <= LINK_DOWN;
        credit_count[port] <= '0;
        reserved_cells[port] <= '0;
        queued_frames[port] <= '0;
        held_cells[port] <= '0;
      end
    end else begin
      available_cells <= available_cells + returned_cells + returned_reservation - claimed_cells;

      for (int offset = 0; offset < GROUP_PORTS; offset++) begin
        if (rrdy_grant[offset]) begin
          rrdy_pointer <= 2'(offset + 1);
        end
      end

      for (int port = 0; port < GROUP_PORTS; port++) begin
        logic [COUNT_BITS-1:0] held;
        link_state[port] <= link_state_next[port];

        // credit count
        // A bring-up whose request falls in its decision cycle leaves the count
        // at zero. The request is kept off the bring-up decision for timing.
        if (bring_up[port]) begin
          credit_count[port] <= mac_link_req[port] ? login_credits[port] : '0;
        end else if ((link_state[port] == LINK_UP) && !mac_link_req[port]) begin
          credit_count[port] <= '0;
        end else begin
          credit_count[port] <= credit_count[port] + CREDIT_BITS'(rrdy_grant[port]) - CREDIT_BITS'(frame_start[port]);
        end

        // reservation of outstanding credits
        if (bring_up[port]) begin
          reserved_cells[port] <= COUNT_BITS'(login_cells[port]);
        end else if (reserve_return[port]) begin
          reserved_cells[port] <= '0;
        end else begin
          reserved_cells[port] <= reserved_cells[port]
                                  + (rrdy_grant[port] ? COUNT_BITS'(cells_per_credit[port]) : '0)
                                  - (frame_start[port] ? COUNT_BITS'(cells_per_credit[port]) : '0);
        end

        // queued frames, from the first word to the last release
        queued_frames[port] <= queued_frames[port] + CREDIT_BITS'(frame_start[port]) - CREDIT_BITS'(done_here[port]);

        // held cells
        held = held_cells[port] - COUNT_BITS'(release_here[port]);
        if (end_here[port]) begin
          held = held - COUNT_BITS'(end_return);
        end
        if (reserve_return[port]) begin
          held = held - reserved_cells[port];
        end
        held_cells[port] <= held + port_claim[port];
      end
    end
  end

  // pin registers
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      mac_link_ready <= '0;
      mac_rrdy <= '0;
    end else begin
      mac_link_ready <= link_up_next;
      mac_rrdy <= rrdy_grant & link_up_next;
    end
  end

endmodule
