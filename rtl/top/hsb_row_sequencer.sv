// Row sequencer: seed table, row numbering and mask bank tracking.
module hsb_row_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        row_start,        // aligner stage A
  input  logic        row_panel_start,
  input  logic        row_end,
  input  logic        mask_bank,
  output logic [31:0] row_seed,         // valid from two cycles after row_start
  output logic [6:0]  row_index,
  output logic        row_first,
  output logic        row_bank,
  output logic [1:0]  bank_busy,
  output logic [31:0] row_count,
  input  logic        seed_req,
  input  logic        seed_write,
  input  logic [8:0]  seed_addr,
  input  logic [31:0] seed_wdata,
  output logic        seed_done,
  output logic [31:0] seed_rdata
);

  // A beat reaches the heads' in_ ports three cycles after stage A, and every
  // head has it through its blender eight cycles after it leaves them.
  localparam logic [3:0] TAIL_CYCLES = 4'd11;

  // ROW REGISTERS
  // The 16-bit row index is seen only through its low nine bits (seed
  // address and mask profile), so only those are kept.
  logic [8:0]  next_index_q;
  logic [8:0]  index;
  logic [6:0]  row_index_q;
  logic        row_first_q;
  logic        row_bank_q;
  logic [31:0] row_count_q;

  assign index = row_panel_start ? 9'd0 : next_index_q;

  // Registers with a reset stay on the free clock, so that a reset that is already low at
  // power-up clears them without an edge of a gated clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_index_q <= 7'd0;
      row_first_q <= 1'b0;
      row_bank_q <= 1'b0;
      row_count_q <= 32'd0;
    end else if (row_start) begin
      row_index_q <= index[6:0];
      row_first_q <= row_panel_start;
      row_bank_q <= mask_bank;
      row_count_q <= row_count_q + 32'd1;
    end
  end

  // The next index is the seed macro's address, so a core reset clears it at a
  // clock edge and never between edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_index_q <= 9'd0;
    end else if (row_start) begin
      next_index_q <= index + 9'd1;
    end
  end

  assign row_index = row_index_q;
  assign row_first = row_first_q;
  assign row_bank = row_bank_q;
  assign row_count = row_count_q;

  // SEED TABLE PORT
  logic        table_go;
  logic        table_busy_q;
  logic        table_go_q;
  logic        seed_done_q;
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_addr;
  logic [31:0] sram_rdata;
  logic        read_q;

  // The row strobe owns the port for its one cycle
  assign table_go = seed_req & ~table_busy_q & ~row_start;

  assign sram_enable = row_start | table_go;
  assign sram_write = table_go & seed_write;
  assign sram_addr = row_start ? index : seed_addr;

  hsb_sram_1p_512x32 u_seed_sram (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (seed_wdata),
    .rdata  (sram_rdata)
  );

  // These flops drive the macro's enable, so a core reset clears them at a
  // clock edge and never between edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_busy_q <= 1'b0;
      table_go_q <= 1'b0;
      seed_done_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      table_busy_q <= (table_busy_q | table_go) & seed_req;
      table_go_q <= table_go;
      seed_done_q <= table_go_q;
      read_q <= sram_enable & ~sram_write;
    end
  end

  // Read data register
  logic [31:0] seed_q;
  logic        seed_clk;

  hsb_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (test_enable),
    .gated_clk   (seed_clk)
  );

  // No logic between the macro output and this register, because the
  // macro's clock-to-output takes most of the cycle.
  always_ff @(posedge seed_clk) begin
    seed_q <= sram_rdata;
  end

  assign row_seed = seed_q;
  assign seed_rdata = seed_q;
  assign seed_done = seed_done_q;

  // BANK BUSY
  logic       active_q;
  logic [3:0] tail_q;
  logic       tail_bank_q;
  logic       tail_live;

  assign tail_live = tail_q != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
    end else begin
      active_q <= (active_q | row_start) & ~row_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_q <= 4'd0;
      tail_bank_q <= 1'b0;
    end else if (row_end) begin
      tail_q <= TAIL_CYCLES;
      tail_bank_q <= row_bank_q;
    end else if (tail_live) begin
      tail_q <= tail_q - 4'd1;
    end
  end

  // Rows are at least 116 cycles apart, so one tail is in flight at a time
  assign bank_busy[0] = (active_q & ~row_bank_q) | (tail_live & ~tail_bank_q);
  assign bank_busy[1] = (active_q & row_bank_q) | (tail_live & tail_bank_q);

endmodule
