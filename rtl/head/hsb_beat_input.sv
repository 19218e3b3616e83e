// Partition input registers for the beat bus and the row broadcast, and selection of the head's beats.
module hsb_beat_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [1:0]   head_id,
  input  logic         in_valid,
  input  logic [6:0]   in_beat,
  input  logic [127:0] in_data,
  input  logic         row_strobe,
  input  logic [31:0]  row_seed,
  input  logic [6:0]   row_index,
  input  logic         row_first,
  input  logic         row_bank,
  output logic         beat_valid,
  output logic [4:0]   beat_number,   // head beat 0 to 31
  output logic [6:0]   beat_column,   // input beat, panel column bits 11:5
  output logic [127:0] beat_data,
  output logic [31:0]  beat_seed,
  output logic [6:0]   beat_row_index,
  output logic         beat_row_first,
  output logic         beat_row_bank
);

  // PORT REGISTERS

  logic         in_valid_q;
  logic [6:0]   in_beat_q;
  logic [127:0] in_data_q;
  logic         row_strobe_q;
  logic [31:0]  row_seed_q;
  logic [6:0]   row_index_q;
  logic         row_first_q;
  logic         row_bank_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      row_strobe_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      row_strobe_q <= row_strobe;
    end
  end

  always_ff @(posedge clk) begin
    in_beat_q <= in_beat;
    in_data_q <= in_data;
    row_seed_q <= row_seed;
    row_index_q <= row_index;
    row_first_q <= row_first;
    row_bank_q <= row_bank;
  end

  // BEAT SELECTION

  logic [6:0] first_beat;
  logic [6:0] head_beat;
  logic       selected;

  always_comb begin
    case (head_id)
      2'd0: first_beat = 7'd0;
      2'd1: first_beat = 7'd28;
      2'd2: first_beat = 7'd56;
      default: first_beat = 7'd84;
    endcase
  end

  // Beats below the strip wrap to 44 or more, so one range check covers both ends.
  assign head_beat = in_beat_q - first_beat;
  assign selected = in_valid_q && head_beat[6:5] == 2'b00;

  // The beat valid drives the mask macro's enable and address, so it is
  // cleared at a clock edge and never moves between edges with the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= selected;
    end
  end

  logic beat_clk;

  hsb_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (selected),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_number <= head_beat[4:0];
    beat_column <= in_beat_q;
    beat_data <= in_data_q;
  end

  // ROW REGISTERS

  // The strobe arrives with beat 0 of the row, so the row registers load in
  // the same cycle as the beat registers and beat 0 already sees its row.
  logic row_clk;

  hsb_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_strobe_q),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    beat_seed <= row_seed_q;
    beat_row_index <= row_index_q;
    beat_row_first <= row_first_q;
    beat_row_bank <= row_bank_q;
  end

endmodule
