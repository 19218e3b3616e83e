// One seam of the dose checker: decision words out to the neighbor, its words in, and the seam's counters.
module hsb_dose_seam (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        enable,          // the head has this seam
  input  logic        own_valid,
  input  logic [1:0]  own_beat,        // overlap beat 0 to 3 of the seam
  input  logic [31:0] own_keep,
  input  logic [6:0]  own_row_index,
  input  logic        link_in_valid,
  input  logic [15:0] link_in_word,
  input  logic [9:0]  link_in_tag,
  output logic        link_out_valid,
  output logic [15:0] link_out_word,
  output logic [9:0]  link_out_tag,
  input  logic        overflow_clear,
  input  logic        mismatch_clear,
  input  logic        both_clear,
  input  logic        none_clear,
  output logic        overflow,
  output logic        mismatch,
  output logic [31:0] both_count,
  output logic [31:0] none_count
);

  // OWN DECISIONS

  logic [31:0] own_buffer [4];
  logic [6:0]  seam_row_index;
  logic [3:0]  produced;   // own words of the row available so far
  logic [3:0]  sent;
  logic [3:0]  compared;
  logic        row_start;

  assign row_start = own_valid && own_beat == 2'd0;

  for (genvar b = 0; b < 4; b++) begin : g_own
    logic        own_clk;
    logic [31:0] stored;

    hsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (own_valid && own_beat == 2'(b)),
      .test_enable (test_enable),
      .gated_clk   (own_clk)
    );

    always_ff @(posedge own_clk) begin
      stored <= own_keep;
    end

    assign own_buffer[b] = stored;
  end

  logic row_clk;

  hsb_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_start),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    seam_row_index <= own_row_index;
  end

  // SEND

  logic        send;
  logic [31:0] send_beat;
  logic        out_clk;

  assign send = sent < produced;
  assign send_beat = own_buffer[sent[2:1]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      produced <= 4'd0;
      sent <= 4'd0;
      link_out_valid <= 1'b0;
    end else begin
      if (row_start) begin
        produced <= 4'd2;
      end else if (own_valid) begin
        produced <= produced + 4'd2;
      end

      if (row_start) begin
        sent <= 4'd0;
      end else if (send) begin
        sent <= sent + 4'd1;
      end

      link_out_valid <= send;
    end
  end

  hsb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    link_out_word <= sent[0] ? send_beat[31:16] : send_beat[15:0];
    link_out_tag <= {seam_row_index, sent[2:0]};
  end

  // RECEIVE

  logic        link_valid_q;
  logic [15:0] link_word_q;
  logic [9:0]  link_tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid_q <= 1'b0;
    end else begin
      link_valid_q <= link_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_word_q <= link_in_word;
    link_tag_q <= link_in_tag;
  end

  logic [25:0] fifo_entry [8];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  fifo_count;
  logic        push;
  logic        full;
  logic        pair;

  assign push = link_valid_q && enable;
  assign full = fifo_count == 4'd8;
  assign pair = fifo_count != 4'd0 && compared < produced;

  for (genvar e = 0; e < 8; e++) begin : g_fifo
    logic        entry_clk;
    logic [25:0] stored;

    hsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && !full && write_pointer == 3'(e)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {link_tag_q, link_word_q};
    end

    assign fifo_entry[e] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      if (push && !full) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pair) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fifo_count <= fifo_count + {3'd0, push && !full} - {3'd0, pair};
    end
  end

  // PAIR

  logic [31:0] compare_beat;
  logic [15:0] own_word;
  logic [9:0]  own_tag;
  logic [25:0] neighbor_entry;
  logic        pair_valid;
  logic [15:0] both_bits;
  logic [15:0] none_bits;
  logic        pair_clk;

  assign compare_beat = own_buffer[compared[2:1]];
  assign own_word = compared[0] ? compare_beat[31:16] : compare_beat[15:0];
  assign own_tag = {seam_row_index, compared[2:0]};
  assign neighbor_entry = fifo_entry[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compared <= 4'd0;
      pair_valid <= 1'b0;
      overflow <= 1'b0;
      mismatch <= 1'b0;
    end else begin
      if (row_start) begin
        compared <= 4'd0;
      end else if (pair) begin
        compared <= compared + 4'd1;
      end
      pair_valid <= pair;

      // A flag that is set and cleared in one cycle stays set.
      overflow <= (overflow && !overflow_clear) || (push && full);
      mismatch <= (mismatch && !mismatch_clear) || (pair && neighbor_entry[25:16] != own_tag);
    end
  end

  hsb_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair),
    .test_enable (test_enable),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    both_bits <= own_word & neighbor_entry[15:0];
    none_bits <= ~(own_word | neighbor_entry[15:0]);
  end

  // COUNT

  function automatic logic [4:0] popcount(input logic [15:0] bits);
    logic [4:0] total;
    total = 5'd0;
    for (int i = 0; i < 16; i++) begin
      total = total + {4'd0, bits[i]};
    end
    return total;
  endfunction

  logic [4:0] both_increment;
  logic [4:0] none_increment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      both_increment <= 5'd0;
      none_increment <= 5'd0;
    end else begin
      both_increment <= pair_valid ? popcount(both_bits) : 5'd0;
      none_increment <= pair_valid ? popcount(none_bits) : 5'd0;
    end
  end

  // A clear in the same cycle as an increment keeps the increment.
  hsb_dose_counter u_both (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .clear       (both_clear),
    .increment   (both_increment),
    .count       (both_count)
  );

  hsb_dose_counter u_none (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .clear       (none_clear),
    .increment   (none_increment),
    .count       (none_count)
  );

endmodule
