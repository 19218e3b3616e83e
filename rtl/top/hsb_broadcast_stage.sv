// Last register stage of the beat and row broadcast, one per head.
module hsb_broadcast_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         beat_valid,
  input  logic [6:0]   beat_number,
  input  logic [127:0] beat_data,
  input  logic         beat_row_start,
  input  logic [31:0]  seed,
  input  logic [6:0]   index,
  input  logic         first,
  input  logic         bank,
  output logic         in_valid,
  output logic [6:0]   in_beat,
  output logic [127:0] in_data,
  output logic         row_strobe,
  output logic [31:0]  row_seed,
  output logic [6:0]   row_index,
  output logic         row_first,
  output logic         row_bank
);

  // STROBES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      row_strobe <= 1'b0;
    end else begin
      in_valid <= beat_valid;
      row_strobe <= beat_row_start;
    end
  end

  // BEAT
  logic beat_clk;

  hsb_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  // The beat and row registers have no reset, because the partition reads
  // them only with in_valid and row_strobe. This keeps 176 flops a stage off
  // the core reset tree, whose recovery to these stages is the longest.
  always_ff @(posedge beat_clk) begin
    in_beat <= beat_number;
    in_data <= beat_data;
  end

  // ROW
  logic row_clk;

  hsb_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (beat_row_start),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_seed <= seed;
    row_index <= index;
    row_first <= first;
    row_bank <= bank;
  end

endmodule
