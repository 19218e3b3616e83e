// Stitch blender: per-pixel hash against the boundary mask in the overlap beats.
module hsb_stitch_blender (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [1:0]   head_id,
  input  logic         beat_valid,
  input  logic [4:0]   beat_number,
  input  logic [6:0]   beat_column,
  input  logic [127:0] beat_data,
  input  logic [31:0]  beat_seed,
  input  logic [6:0]   beat_row_index,
  input  logic         beat_row_first,
  input  logic         beat_row_bank,
  input  logic         mask_req,
  input  logic         mask_write,
  input  logic [8:0]   mask_addr,
  input  logic [31:0]  mask_wdata,
  output logic         mask_done,
  output logic [31:0]  mask_rdata,
  output logic         wr_valid,
  output logic [4:0]   wr_beat,
  output logic [127:0] wr_data,
  output logic [6:0]   wr_row_index,
  output logic         wr_row_first,
  output logic         decision_valid,
  output logic         decision_east,
  output logic [31:0]  decision_keep   // bit k: pixel k of the beat is kept
);

  // HASH

  function automatic logic [31:0] xorshift(input logic [31:0] word);
    logic [31:0] mixed;
    mixed = word ^ (word << 13);
    mixed = mixed ^ (mixed >> 17);
    mixed = mixed ^ (mixed << 5);
    return mixed;
  endfunction

  function automatic logic [31:0] spread(input logic [11:0] column);
    return {column, 20'd0} ^ {20'd0, column};
  endfunction

  // Bits 31:28, 23:16 and 7:0, the only ones that reach the value
  function automatic logic [19:0] used_bits(input logic [31:0] word);
    return {word[31:28], word[23:16], word[7:0]};
  endfunction

  // The xorshift steps are linear over XOR, so the seed, the beat's part of
  // the column and the pixel's part are mixed apart and combined later. The
  // pixel's part is a constant for each pixel position.
  logic [19:0] hash_base;

  assign hash_base = used_bits(xorshift(beat_seed) ^ xorshift(spread({beat_column, 5'd0})));

  // MASK SRAM PORT

  logic       west_overlap;
  logic       east_overlap;
  logic       datapath_read;
  logic       table_issue;
  logic       table_wait;    // a table access is in the SRAM or waiting for its done
  logic       table_sent;    // a table access entered the SRAM at the last edge
  logic       sram_enable;
  logic       sram_write;
  logic [8:0] sram_addr;
  logic [31:0] sram_rdata;

  assign west_overlap = beat_number[4:2] == 3'b000 && head_id != 2'd0;
  assign east_overlap = beat_number[4:2] == 3'b111 && head_id != 2'd3;
  assign datapath_read = beat_valid && (west_overlap || east_overlap);
  assign table_issue = mask_req && !table_wait && !datapath_read;

  assign sram_enable = datapath_read || table_issue;
  assign sram_write = table_issue && mask_write;
  assign sram_addr = datapath_read ? {beat_row_bank, beat_row_index[4:0], beat_number[4], beat_number[1:0]} : mask_addr;

  hsb_sram_1p_512x32 u_mask (
    .clk    (clk),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  (mask_wdata),
    .rdata  (sram_rdata)
  );

  // These flops drive the macro's enable and address, so a core reset
  // clears them at a clock edge and never between edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_wait <= 1'b0;
      table_sent <= 1'b0;
      mask_done <= 1'b0;
    end else begin
      table_wait <= table_issue || (table_wait && !mask_done);
      table_sent <= table_issue;
      mask_done <= table_sent;
    end
  end

  // The macro's output goes straight into a flop because its clock to
  // output delay leaves no room for logic in the cycle.
  logic [31:0] mask_word;

  always_ff @(posedge clk) begin
    mask_word <= sram_rdata;
  end

  assign mask_rdata = mask_word;

  // HASH STAGE

  logic         hash_valid;
  logic [4:0]   hash_number;
  logic         hash_west;
  logic         hash_east;
  logic [6:0]   hash_row_index;
  logic         hash_row_first;
  logic [19:0]  hash_bits;
  logic [127:0] hash_data;
  logic         hash_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= beat_valid;
    end
  end

  hsb_clock_gate u_hash_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (test_enable),
    .gated_clk   (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    hash_number <= beat_number;
    hash_west <= west_overlap;
    hash_east <= east_overlap;
    hash_row_index <= beat_row_index;
    hash_row_first <= beat_row_first;
    hash_bits <= hash_base;
    hash_data <= beat_data;
  end

  // COMPARE STAGE

  logic         compare_valid;
  logic [4:0]   compare_number;
  logic         compare_west;
  logic         compare_east;
  logic [6:0]   compare_row_index;
  logic         compare_row_first;
  logic [19:0]  compare_bits;
  logic [127:0] compare_data;
  logic         compare_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= hash_valid;
    end
  end

  hsb_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (hash_valid),
    .test_enable (test_enable),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_number <= hash_number;
    compare_west <= hash_west;
    compare_east <= hash_east;
    compare_row_index <= hash_row_index;
    compare_row_first <= hash_row_first;
    compare_bits <= hash_bits;
    compare_data <= hash_data;
  end

  // BLEND

  logic [31:0]  keep;
  logic [127:0] blended;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      logic [19:0] mixed;
      logic [3:0]  value;
      logic [3:0]  code;
      logic        below;

      mixed = compare_bits ^ used_bits(xorshift(spread(12'(k))));
      value = 4'((mixed[7:0] + mixed[15:8]) >> 4) ^ mixed[19:16];

      // Code 15 stands for a weight of 16, which every value is below.
      code = mask_word[4 * (k / 4) +: 4];
      below = code == 4'hf || value < code;

      if (compare_west) begin
        keep[k] = below;
      end else if (compare_east) begin
        keep[k] = !below;
      end else begin
        keep[k] = 1'b1;
      end
      blended[4 * k +: 4] = keep[k] ? compare_data[4 * k +: 4] : 4'd0;
    end
  end

  // OUTPUT REGISTERS

  logic out_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      decision_valid <= 1'b0;
    end else begin
      wr_valid <= compare_valid;
      decision_valid <= compare_valid && (compare_west || compare_east);
    end
  end

  hsb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    wr_beat <= compare_number;
    wr_data <= blended;
    wr_row_index <= compare_row_index;
    wr_row_first <= compare_row_first;
    decision_east <= compare_east;
    decision_keep <= keep;
  end

endmodule
