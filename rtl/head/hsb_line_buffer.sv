// Eight-row line buffer in two word-interleaved two-port SRAMs.
module hsb_line_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         wr_valid,
  input  logic [4:0]   wr_beat,
  input  logic [127:0] wr_data,
  input  logic [2:0]   wr_slot,       // slot of the row, taken with beat 0
  output logic         write_busy,    // all four ports write this cycle
  output logic         row_written,   // beat 31 written this cycle
  input  logic         read_enable,
  input  logic [2:0]   read_slot,
  input  logic [6:0]   read_word,     // first of the three words, modulo 128
  output logic [31:0]  even_low,
  output logic [31:0]  even_high,
  output logic [31:0]  odd_low,
  output logic [31:0]  odd_high
);

  // WRITE STAGE
  logic         write_valid;
  logic [4:0]   write_beat;
  logic [2:0]   write_slot;
  logic [127:0] write_data;
  logic         beat_clk;
  logic         slot_clk;

  hsb_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  hsb_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (wr_valid && (wr_beat == 5'd0)),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= wr_valid;
    end
  end

  always_ff @(posedge beat_clk) begin
    write_beat <= wr_beat;
    write_data <= wr_data;
  end

  always_ff @(posedge slot_clk) begin
    write_slot <= wr_slot;
  end

  assign write_busy = write_valid;
  assign row_written = write_valid && (write_beat == 5'd31);

  // PORT ADDRESSES
  // A read takes words w, w+1 and w+2. Port A of each SRAM reads the lower
  // word of its parity and port B the upper one, which only one SRAM needs.
  logic [5:0] read_pair;
  logic [5:0] read_pair_next;
  logic [8:0] even_low_address;
  logic [8:0] even_high_address;
  logic [8:0] odd_low_address;
  logic [8:0] odd_high_address;
  logic       read_even_high;
  logic       read_odd_high;

  assign read_pair = read_word[6:1];
  assign read_pair_next = read_pair + 6'd1;
  assign read_even_high = read_enable && !read_word[0];
  assign read_odd_high = read_enable && read_word[0];

  assign even_low_address = write_valid ? {write_slot, write_beat, 1'b0} : {read_slot, read_word[0] ? read_pair_next : read_pair};
  assign even_high_address = write_valid ? {write_slot, write_beat, 1'b1} : {read_slot, read_pair_next};
  assign odd_low_address = write_valid ? {write_slot, write_beat, 1'b0} : {read_slot, read_pair};
  assign odd_high_address = write_valid ? {write_slot, write_beat, 1'b1} : {read_slot, read_pair_next};

  // SRAMS
  logic [31:0] even_low_data;
  logic [31:0] even_high_data;
  logic [31:0] odd_low_data;
  logic [31:0] odd_high_data;

  hsb_sram_2p_512x32 u_even (
    .clk      (clk),
    .a_enable (write_valid || read_enable),
    .a_write  (write_valid),
    .a_addr   (even_low_address),
    .a_wdata  (write_data[31:0]),
    .a_rdata  (even_low_data),
    .b_enable (write_valid || read_even_high),
    .b_write  (write_valid),
    .b_addr   (even_high_address),
    .b_wdata  (write_data[95:64]),
    .b_rdata  (even_high_data)
  );

  hsb_sram_2p_512x32 u_odd (
    .clk      (clk),
    .a_enable (write_valid || read_enable),
    .a_write  (write_valid),
    .a_addr   (odd_low_address),
    .a_wdata  (write_data[63:32]),
    .a_rdata  (odd_low_data),
    .b_enable (write_valid || read_odd_high),
    .b_write  (write_valid),
    .b_addr   (odd_high_address),
    .b_wdata  (write_data[127:96]),
    .b_rdata  (odd_high_data)
  );

  // READ CAPTURE
  // The SRAM outputs arrive late in the cycle, so they go straight into
  // these flops and every shift or mask happens a cycle later.
  logic low_taken;
  logic even_high_taken;
  logic odd_high_taken;
  logic low_clk;
  logic even_high_clk;
  logic odd_high_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_taken <= 1'b0;
      even_high_taken <= 1'b0;
      odd_high_taken <= 1'b0;
    end else begin
      low_taken <= read_enable;
      even_high_taken <= read_even_high;
      odd_high_taken <= read_odd_high;
    end
  end

  hsb_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_taken),
    .test_enable (test_enable),
    .gated_clk   (low_clk)
  );

  hsb_clock_gate u_even_high_gate (
    .clk         (clk),
    .enable      (even_high_taken),
    .test_enable (test_enable),
    .gated_clk   (even_high_clk)
  );

  hsb_clock_gate u_odd_high_gate (
    .clk         (clk),
    .enable      (odd_high_taken),
    .test_enable (test_enable),
    .gated_clk   (odd_high_clk)
  );

  always_ff @(posedge low_clk) begin
    even_low <= even_low_data;
    odd_low <= odd_low_data;
  end

  always_ff @(posedge even_high_clk) begin
    even_high <= even_high_data;
  end

  always_ff @(posedge odd_high_clk) begin
    odd_high <= odd_high_data;
  end

endmodule
