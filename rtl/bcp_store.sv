// Frame store, four banks of four slices

module bcp_store
  import bcp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // row write, one cycle after the arbiter's pick
  input  logic                 write_valid,
  input  logic [1:0]           write_bank,
  input  logic [CELL_BITS-1:0] write_cell,
  input  logic [ROW_BITS-1:0]  write_row,

  // row read, one cycle after the reader's issue
  input  logic                 read_valid,
  input  logic [1:0]           read_bank,
  input  logic [CELL_BITS-1:0] read_cell,

  // bank mux output, three cycles after the issue
  output logic [ROW_BITS-1:0]  read_row
);

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice

    // address, enable and data registers, one copy per slice for fan-out
    logic [BANKS-1:0][CELL_BITS-1:0] bank_address;
    logic [BANKS-1:0]      write_select;
    logic [WORD_BITS-1:0]  write_word;
    logic [BANKS-1:0]      read_select;
    logic [BANKS-1:0]      output_select;
    logic [BANKS-1:0][WORD_BITS-1:0] bank_word;
    logic [WORD_BITS-1:0]  slice_word;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_select <= '0;
        read_select <= '0;
        output_select <= '0;
      end else begin
        write_select <= write_valid ? BANKS'(1 << write_bank) : '0;
        read_select <= read_valid ? BANKS'(1 << read_bank) : '0;
        output_select <= read_select;
      end
    end

    // choose each bank's address ahead of its register, so the macro pins see flops
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_address <= '0;
      end else begin
        for (int bank = 0; bank < BANKS; bank++) begin
          if (write_valid && (write_bank == 2'(bank))) begin
            bank_address[bank] <= write_cell;
          end else begin
            bank_address[bank] <= read_cell;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      write_word <= write_row[slice*WORD_BITS +: WORD_BITS];
    end

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      bcp_store_ram u_ram (
        .clk        (clk),
        .enable     (read_select[bank] || write_select[bank]),
        .write      (write_select[bank]),
        .address    (bank_address[bank]),
        .write_data (write_word),
        .read_data  (bank_word[bank])
      );
    end

    // select the bank read two cycles ago
    always_comb begin
      slice_word = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (output_select[bank]) begin
          slice_word = slice_word | bank_word[bank];
        end
      end
    end

    assign read_row[slice*WORD_BITS +: WORD_BITS] = slice_word;

  end

`ifndef SYNTHESIS
  // hold the checks until the first reset, since the state before it is arbitrary
  logic checks_on;
  initial checks_on = 1'b0;
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      checks_on <= 1'b1;
    end
  end

  // check the banks, in simulation only
  bank_one_user: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    !(write_valid && read_valid && (write_bank == read_bank)))
    else $error("bank_one_user: reader and writer on bank %0d", $sampled(read_bank));
`endif

endmodule
