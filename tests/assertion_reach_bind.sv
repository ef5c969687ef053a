// Reach of the top's two assertions

// Count the cycles in which the register port holds a settings write while a grant
// write of its group is open, and the writes that pass after such a hold.
module assertion_reach_hold
  import bcp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      checks_on,
  input  logic [2:0]                core_state,
  input  logic                      partition_write,
  input  logic [$clog2(GROUPS)-1:0] group,
  input  logic [GROUPS-1:0]         grant_open,
  input  logic                      bus_lend_valid,
  input  logic [$clog2(GROUPS)-1:0] bus_lend_group,
  input  logic                      settings_write
);

  // CORE_DECODE and CORE_HOLD of bcp_regs
  localparam logic [2:0] DECODE = 3'd2;
  localparam logic [2:0] HOLD = 3'd3;

  logic waiting;
  logic open_here;
  logic held_here;
  longint held_cycles;
  longint held_writes;
  longint passed_writes;
  longint settings_writes;

  assign waiting = (core_state == DECODE || core_state == HOLD) && partition_write;
  assign open_here = grant_open[group] || (bus_lend_valid && bus_lend_group == group);

  initial begin
    held_here = 1'b0;
    held_cycles = 0;
    held_writes = 0;
    passed_writes = 0;
    settings_writes = 0;
  end

  // count each hold once, and the settings write that ends it
  always @(posedge clk) begin
    if (rst_n === 1'b1 && checks_on) begin
      if (core_state == HOLD && open_here) begin
        held_cycles++;
        if (!held_here)
          held_writes++;
      end
      if (settings_write) begin
        settings_writes++;
        if (held_here)
          passed_writes++;
      end
      held_here <= waiting && (held_here || (core_state == HOLD && open_here));
    end else begin
      held_here <= 1'b0;
    end
  end

  final begin
    $display("REACH settings_held_for_grant settings_writes %0d held_writes %0d held_cycles %0d passed_after_hold %0d",
             settings_writes, held_writes, held_cycles, passed_writes);
  end

endmodule

// Count the ledger's checks of a scanned port during an open cut: all of them,
// those before the acknowledge, and those before it in which the old and the new
// grant give different counts, so that the check tells them apart.
module assertion_reach_cut
  import bcp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      checks_on,
  input  logic [2:0]                expect_cut,
  input  logic [2:0]                expect_acked,
  input  logic [COUNT_BITS-1:0]     expect_old,
  input  logic [COUNT_BITS-1:0]     expect_new,
  input  logic [$clog2(PORTS)-1:0]  expect_port,
  input  logic [COUNT_BITS-1:0]     count_cells,
  input  logic                      bus_lend_valid,
  input  logic [$clog2(GROUPS)-1:0] bus_lend_group,
  input  logic [1:0]                bus_lend_port,
  input  logic [COUNT_BITS-1:0]     bus_lend_cells,
  input  logic [COUNT_BITS-1:0]     written_grant
);

  longint cut_writes;
  longint cut_checks;
  longint open_checks;
  longint telling_checks;
  bit trace;

  initial begin
    cut_writes = 0;
    cut_checks = 0;
    open_checks = 0;
    telling_checks = 0;
    trace = $test$plusargs("reach_trace");
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && checks_on) begin
      if (bus_lend_valid && bus_lend_cells < written_grant) begin
        cut_writes++;
        if (trace)
          $display("REACH cut of port %0d from %0d to %0d cells", {bus_lend_group, bus_lend_port}, written_grant,
                   bus_lend_cells);
      end
      if (expect_cut[2]) begin
        cut_checks++;
        if (!expect_acked[2]) begin
          open_checks++;
          if (expect_old != expect_new)
            telling_checks++;
        end
        if (trace)
          $display("REACH port %0d counted at %0d during its cut, old %0d new %0d, acknowledge %0d", expect_port,
                   count_cells, expect_old, expect_new, expect_acked[2]);
      end
    end
  end

  final begin
    $display("REACH cut_counts_old_grant cut_writes %0d cut_checks %0d before_ack %0d old_differs_from_new %0d",
             cut_writes, cut_checks, open_checks, telling_checks);
  end

endmodule

bind bcp_top assertion_reach_hold reach_hold (
  .clk             (clk),
  .rst_n           (core_rst_n),
  .checks_on       (checks_on),
  .core_state      (u_regs.core_state),
  .partition_write (u_regs.partition_write),
  .group           (u_regs.group),
  .grant_open      (grant_open),
  .bus_lend_valid  (bus_lend_valid),
  .bus_lend_group  (bus_lend_group),
  .settings_write  (settings_write)
);

bind bcp_ledger assertion_reach_cut reach_cut (
  .clk            (clk),
  .rst_n          (rst_n),
  .checks_on      (checks_on),
  .expect_cut     (expect_cut),
  .expect_acked   (expect_acked),
  .expect_old     (expect_old[2]),
  .expect_new     (expect_new[2]),
  .expect_port    (expect_port[2]),
  .count_cells    (count_cells),
  .bus_lend_valid (bus_lend_valid),
  .bus_lend_group (bus_lend_group),
  .bus_lend_port  (bus_lend_port),
  .bus_lend_cells (bus_lend_cells),
  .written_grant  (written_grant[{bus_lend_group, bus_lend_port}])
);
