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

  // The input and output registers are entries too, so the store holds six
  localparam int STORE_DEPTH = 6;
  localparam logic [2:0] LAST_SLOT = 3'd5;

  // INPUT REGISTER
  // The partition's link arrives over a long route, so it is registered
  // before it meets any FIFO state. The entry waits here while the store is
  // full. The credits keep the partition from sending until it has moved on.
  logic        in_valid_q;
  logic [64:0] in_entry_q;
  logic        in_clk;
  logic        store_full;
  logic        push;

  assign push = in_valid_q & ~store_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= hd_valid | (in_valid_q & store_full);
    end
  end

  hsb_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (hd_valid),
    .test_enable (test_enable),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_entry_q <= {hd_last, hd_data};
  end

  // WRITE SIDE
  logic [2:0] write_slot_q;
  logic       write_wrap_q;   // toggles each time the write slot wraps

  // The slot pointers have a reset, so they stay on the free clock: a reset that is already
  // low at power-up then clears them without an edge of a gated clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot_q <= 3'd0;
      write_wrap_q <= 1'b0;
    end else if (push && write_slot_q == LAST_SLOT) begin
      write_slot_q <= 3'd0;
      write_wrap_q <= ~write_wrap_q;
    end else if (push) begin
      write_slot_q <= write_slot_q + 3'd1;
    end
  end

  // STORE
  logic [64:0] store [STORE_DEPTH];

  for (genvar slot = 0; slot < STORE_DEPTH; slot++) begin : gen_slot
    logic        slot_clk;
    logic [64:0] entry_q;

    hsb_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push & (write_slot_q == 3'(slot))),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry_q <= in_entry_q;
    end

    assign store[slot] = entry_q;
  end

  // READ SIDE
  // hdN_ready reaches only the pop, the valid flag and the enable of the
  // load clock gate. The store fill and the read data come from flops.
  logic [2:0] read_slot_q;
  logic       read_wrap_q;
  logic       valid_q;
  logic       credit_q;
  logic       store_filled;
  logic       pop;
  logic       load;
  logic       load_clk;

  assign store_filled = (write_slot_q != read_slot_q) | (write_wrap_q != read_wrap_q);
  assign store_full = (write_slot_q == read_slot_q) & (write_wrap_q != read_wrap_q);
  assign pop = valid_q & link_ready;
  assign load = store_filled & (~valid_q | link_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      valid_q <= store_filled | (valid_q & ~link_ready);
      credit_q <= pop;
    end
  end

  hsb_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot_q <= 3'd0;
      read_wrap_q <= 1'b0;
    end else if (load && read_slot_q == LAST_SLOT) begin
      read_slot_q <= 3'd0;
      read_wrap_q <= ~read_wrap_q;
    end else if (load) begin
      read_slot_q <= read_slot_q + 3'd1;
    end
  end

  // OUTPUT REGISTER
  logic [63:0] out_data_q;
  logic        out_last_q;

  always_ff @(posedge load_clk) begin
    out_data_q <= store[read_slot_q][63:0];
  end

  // The pins read hdN_last only with hdN_valid, but it is reset so that it
  // is never unknown after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_last_q <= 1'b0;
    end else if (load) begin
      out_last_q <= store[read_slot_q][64];
    end
  end

  assign link_valid = valid_q;
  assign link_data = out_data_q;
  assign link_last = out_last_q;
  assign hd_credit = credit_q;

endmodule
