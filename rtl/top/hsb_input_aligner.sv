// Input aligner: frames the raster stream into rows and feeds the shared broadcast stages.
module hsb_input_aligner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [127:0] rast_data,
  input  logic         rast_valid,
  input  logic         rast_sof,
  output logic         rast_ready,
  input  logic [3:0]   slot_ready,       // one per head, from partition flops
  output logic         row_start,        // stage A holds beat 0 of a row
  output logic         row_panel_start,  // with row_start: the row opens a panel
  output logic         row_end,          // stage A holds beat 115 of a row
  output logic         sof_in_row,       // pulse: a row was cut short by rast_sof
  output logic         beat_valid,       // stage C
  output logic [6:0]   beat_number,
  output logic [127:0] beat_data,
  output logic         beat_row_start
);

  localparam logic [6:0] LAST_BEAT = 7'd115;

  // CONTROL STATE
  logic       hunting_q;      // after a core reset, until a beat with rast_sof
  logic       in_row_q;       // beats 1 to 115 of a row are taken from the source
  logic       padding_q;      // zero beats close a row cut short by rast_sof
  logic       held_q;         // stage A holds a sof beat for the next row boundary
  logic       ready_q;
  logic [2:0] startup_q;      // holds rast_ready low up to E6
  logic [3:0] slot_q;
  logic [6:0] count_q;        // number of the next beat of the row
  logic       sof_in_row_q;

  logic accept;
  logic beat_take;
  logic cut;
  logic row_take;
  logic release_held;
  logic pad;
  logic emit;
  logic row_done;
  logic hunting_d;
  logic in_row_d;
  logic padding_d;
  logic held_d;
  logic ready_d;

  assign accept = rast_valid & ready_q;
  assign beat_take = accept & (~hunting_q | rast_sof);

  // A sof beat inside a row is kept in stage A while zero beats finish the
  // row, and it goes out as beat 0 once every head has a free slot.
  assign cut = accept & rast_sof & in_row_q;
  assign row_take = beat_take & ~cut;
  assign release_held = held_q & (&slot_q);
  assign pad = padding_q | cut;
  assign emit = row_take | pad | release_held;
  assign row_done = emit & (count_q == LAST_BEAT);

  assign hunting_d = hunting_q & ~beat_take;
  assign in_row_d = (in_row_q | row_take | release_held) & ~cut & ~row_done;
  assign padding_d = pad & ~row_done;
  assign held_d = (held_q & ~release_held) | (pad & row_done);

  // Ready for the next cycle
  always_comb begin
    if (hunting_d) begin
      ready_d = startup_q[2];
    end else if (in_row_d) begin
      ready_d = 1'b1;
    end else if (padding_d | held_d) begin
      ready_d = 1'b0;
    end else begin
      ready_d = &slot_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hunting_q <= 1'b1;
      in_row_q <= 1'b0;
      padding_q <= 1'b0;
      held_q <= 1'b0;
      ready_q <= 1'b0;
      startup_q <= 3'b000;
      slot_q <= 4'b0000;
      sof_in_row_q <= 1'b0;
    end else begin
      hunting_q <= hunting_d;
      in_row_q <= in_row_d;
      padding_q <= padding_d;
      held_q <= held_d;
      ready_q <= ready_d;
      startup_q <= {startup_q[1:0], 1'b1};
      slot_q <= slot_ready;
      sof_in_row_q <= cut;
    end
  end

  assign rast_ready = ready_q;
  assign sof_in_row = sof_in_row_q;

  // BEAT COUNTER
  logic count_clk;

  hsb_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  // The counter has a reset, so it stays on the free clock: a reset that is already low at
  // power-up then clears it without an edge of the gated clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 7'd0;
    end else if (emit && row_done) begin
      count_q <= 7'd0;
    end else if (emit) begin
      count_q <= count_q + 7'd1;
    end
  end

  // STAGE A
  logic         a_valid_q;
  logic         a_zero_q;     // padding beat: stage B loads zeros
  logic         a_start_q;
  logic         a_panel_q;
  logic         a_end_q;
  logic [6:0]   a_beat_q;
  logic [127:0] a_data_q;
  logic         a_data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
      a_zero_q <= 1'b0;
      a_end_q <= 1'b0;
    end else begin
      a_valid_q <= emit;
      a_zero_q <= pad;
      a_end_q <= row_done;
    end
  end

  // The row start and panel flags drive the seed macro's enable and address,
  // so a core reset clears them at a clock edge and never between edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_start_q <= 1'b0;
      a_panel_q <= 1'b0;
    end else begin
      a_start_q <= (row_take & ~in_row_q) | release_held;
      a_panel_q <= (row_take & ~in_row_q & rast_sof) | release_held;
    end
  end

  // The beat number shares the counter's enable
  always_ff @(posedge count_clk) begin
    a_beat_q <= count_q;
  end

  hsb_clock_gate u_a_data_gate (
    .clk         (clk),
    .enable      (beat_take),
    .test_enable (test_enable),
    .gated_clk   (a_data_clk)
  );

  always_ff @(posedge a_data_clk) begin
    a_data_q <= rast_data;
  end

  assign row_start = a_start_q;
  assign row_panel_start = a_panel_q;
  assign row_end = a_end_q;

  // STAGE B
  logic         b_valid_q;
  logic         b_start_q;
  logic [6:0]   b_beat_q;
  logic [127:0] b_data_q;
  logic         b_clk;

  hsb_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (a_valid_q),
    .test_enable (test_enable),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
      b_start_q <= 1'b0;
    end else begin
      b_valid_q <= a_valid_q;
      b_start_q <= a_start_q;
    end
  end

  always_ff @(posedge b_clk) begin
    b_beat_q <= a_beat_q;
    b_data_q <= a_data_q & {128{~a_zero_q}};
  end

  // STAGE C
  logic         c_valid_q;
  logic         c_start_q;
  logic [6:0]   c_beat_q;
  logic [127:0] c_data_q;
  logic         c_clk;

  hsb_clock_gate u_c_gate (
    .clk         (clk),
    .enable      (b_valid_q),
    .test_enable (test_enable),
    .gated_clk   (c_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid_q <= 1'b0;
      c_start_q <= 1'b0;
    end else begin
      c_valid_q <= b_valid_q;
      c_start_q <= b_start_q;
    end
  end

  always_ff @(posedge c_clk) begin
    c_beat_q <= b_beat_q;
    c_data_q <= b_data_q;
  end

  assign beat_valid = c_valid_q;
  assign beat_number = c_beat_q;
  assign beat_data = c_data_q;
  assign beat_row_start = c_start_q;

endmodule
