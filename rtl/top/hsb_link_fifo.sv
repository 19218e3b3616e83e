// Head-driver link FIFO: credit link in from the partition, valid/ready link out to the pins.
module hsb_link_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        hd_valid,
  input  logic [63:0] hd_data,
  input  logic        hd_last,
  output logic        hd_credit,
  output logic        link_valid,
  output logic [63:0] link_data,
  output logic        link_last,
  input  logic        link_ready
);

  // The output register is the eighth entry, so the store holds seven
  localparam int STORE_DEPTH = 7;
  localparam logic [2:0] LAST_SLOT = 3'd6;

  // CONTROL
  logic [2:0] write_ptr_q;
  logic [2:0] read_ptr_q;
  logic [2:0] count_q;
  logic       valid_q;
  logic       credit_q;

  logic pop;
  logic out_free;
  logic store_empty;
  logic from_store;
  logic bypass;
  logic load_out;
  logic push;

  assign pop = valid_q & link_ready;
  assign out_free = ~valid_q | pop;
  assign store_empty = count_q == 3'd0;
  assign from_store = out_free & ~store_empty;
  assign bypass = out_free & store_empty & hd_valid;
  assign load_out = from_store | bypass;
  assign push = hd_valid & ~bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      valid_q <= (valid_q & ~pop) | load_out;
      credit_q <= pop;
    end
  end

  // Pointers and fill level
  logic pointer_clk;

  hsb_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (push | from_store),
    .test_enable (test_enable),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= 3'd0;
      read_ptr_q <= 3'd0;
      count_q <= 3'd0;
    end else begin
      if (push) begin
        write_ptr_q <= (write_ptr_q == LAST_SLOT) ? 3'd0 : write_ptr_q + 3'd1;
      end
      if (from_store) begin
        read_ptr_q <= (read_ptr_q == LAST_SLOT) ? 3'd0 : read_ptr_q + 3'd1;
      end
      count_q <= count_q + {2'b00, push} - {2'b00, from_store};
    end
  end

  // STORE
  logic [64:0] store [STORE_DEPTH];

  for (genvar slot = 0; slot < STORE_DEPTH; slot++) begin : gen_slot
    logic        slot_clk;
    logic [64:0] entry_q;

    hsb_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push & (write_ptr_q == 3'(slot))),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry_q <= {hd_last, hd_data};
    end

    assign store[slot] = entry_q;
  end

  // OUTPUT REGISTER
  logic [64:0] out_d;
  logic [64:0] out_q;
  logic        out_clk;

  assign out_d = from_store ? store[read_ptr_q] : {hd_last, hd_data};

  hsb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_out),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_q <= 65'd0;
    end else begin
      out_q <= out_d;
    end
  end

  assign link_valid = valid_q;
  assign link_data = out_q[63:0];
  assign link_last = out_q[64];
  assign hd_credit = credit_q;

endmodule
