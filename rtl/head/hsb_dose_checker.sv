// Dose checker: exchanges overlap decisions with both neighbors and counts the seams' disagreements.
module hsb_dose_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [1:0]  head_id,
  input  logic        decision_valid,
  input  logic        decision_east,
  input  logic [1:0]  decision_beat,
  input  logic [31:0] decision_keep,
  input  logic [6:0]  decision_row_index,
  input  logic        west_in_valid,
  input  logic [15:0] west_in_word,
  input  logic [9:0]  west_in_tag,
  output logic        west_out_valid,
  output logic [15:0] west_out_word,
  output logic [9:0]  west_out_tag,
  input  logic        east_in_valid,
  input  logic [15:0] east_in_word,
  input  logic [9:0]  east_in_tag,
  output logic        east_out_valid,
  output logic [15:0] east_out_word,
  output logic [9:0]  east_out_tag,
  input  logic [3:0]  status_clear,    // west overflow, east overflow, west mismatch, east mismatch
  input  logic [3:0]  counter_clear,   // west both, west none, east both, east none
  output logic [3:0]  status_flags,
  output logic [31:0] west_both,
  output logic [31:0] west_none,
  output logic [31:0] east_both,
  output logic [31:0] east_none
);

  logic west_overflow;
  logic west_mismatch;
  logic east_overflow;
  logic east_mismatch;

  // Head 0 has no west seam and head 3 no east seam, so their tied-off links are ignored.
  hsb_dose_seam u_west (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .enable         (head_id != 2'd0),
    .own_valid      (decision_valid && !decision_east),
    .own_beat       (decision_beat),
    .own_keep       (decision_keep),
    .own_row_index  (decision_row_index),
    .link_in_valid  (west_in_valid),
    .link_in_word   (west_in_word),
    .link_in_tag    (west_in_tag),
    .link_out_valid (west_out_valid),
    .link_out_word  (west_out_word),
    .link_out_tag   (west_out_tag),
    .overflow_clear (status_clear[0]),
    .mismatch_clear (status_clear[2]),
    .both_clear     (counter_clear[0]),
    .none_clear     (counter_clear[1]),
    .overflow       (west_overflow),
    .mismatch       (west_mismatch),
    .both_count     (west_both),
    .none_count     (west_none)
  );

  hsb_dose_seam u_east (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .enable         (head_id != 2'd3),
    .own_valid      (decision_valid && decision_east),
    .own_beat       (decision_beat),
    .own_keep       (decision_keep),
    .own_row_index  (decision_row_index),
    .link_in_valid  (east_in_valid),
    .link_in_word   (east_in_word),
    .link_in_tag    (east_in_tag),
    .link_out_valid (east_out_valid),
    .link_out_word  (east_out_word),
    .link_out_tag   (east_out_tag),
    .overflow_clear (status_clear[1]),
    .mismatch_clear (status_clear[3]),
    .both_clear     (counter_clear[2]),
    .none_clear     (counter_clear[3]),
    .overflow       (east_overflow),
    .mismatch       (east_mismatch),
    .both_count     (east_both),
    .none_count     (east_none)
  );

  assign status_flags = {east_mismatch, west_mismatch, east_overflow, west_overflow};

endmodule
