// Head partition: blends, buffers, remaps and sends one head's strip, with its register ring node.
module hsb_head #(
  parameter int OUTBUF_DEPTH = 16
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [1:0]   head_id,
  input  logic         in_valid,
  input  logic [6:0]   in_beat,
  input  logic [127:0] in_data,
  input  logic         row_strobe,
  input  logic [31:0]  row_seed,
  input  logic [6:0]   row_index,
  input  logic         row_first,
  input  logic         row_bank,
  output logic         slot_ready,
  input  logic         west_in_valid,
  input  logic [15:0]  west_in_word,
  input  logic [9:0]   west_in_tag,
  output logic         west_out_valid,
  output logic [15:0]  west_out_word,
  output logic [9:0]   west_out_tag,
  input  logic         east_in_valid,
  input  logic [15:0]  east_in_word,
  input  logic [9:0]   east_in_tag,
  output logic         east_out_valid,
  output logic [15:0]  east_out_word,
  output logic [9:0]   east_out_tag,
  output logic         hd_valid,
  output logic [63:0]  hd_data,
  output logic         hd_last,
  input  logic         hd_credit,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);

  // RESETS AND TEST

  logic core_rst_n;
  logic ring_core_rst_n;
  logic test_enable;

  hsb_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  hsb_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_core_rst_n)
  );

  assign test_enable = scan_en;

  // The chains are stitched by the flow.
  assign scan_out = 4'd0;

  // BEAT INPUT

  logic         beat_valid;
  logic [4:0]   beat_number;
  logic [6:0]   beat_column;
  logic [127:0] beat_data;
  logic [31:0]  beat_seed;
  logic [6:0]   beat_row_index;
  logic         beat_row_first;
  logic         beat_row_bank;

  hsb_beat_input u_beat_input (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (test_enable),
    .head_id        (head_id),
    .in_valid       (in_valid),
    .in_beat        (in_beat),
    .in_data        (in_data),
    .row_strobe     (row_strobe),
    .row_seed       (row_seed),
    .row_index      (row_index),
    .row_first      (row_first),
    .row_bank       (row_bank),
    .beat_valid     (beat_valid),
    .beat_number    (beat_number),
    .beat_column    (beat_column),
    .beat_data      (beat_data),
    .beat_seed      (beat_seed),
    .beat_row_index (beat_row_index),
    .beat_row_first (beat_row_first),
    .beat_row_bank  (beat_row_bank)
  );

  // STITCH BLENDER

  logic         mask_req;
  logic         mask_write;
  logic [8:0]   mask_addr;
  logic [31:0]  mask_wdata;
  logic         mask_done;
  logic [31:0]  mask_rdata;
  logic         wr_valid;
  logic [4:0]   wr_beat;
  logic [127:0] wr_data;
  logic [6:0]   wr_row_index;
  logic         wr_row_first;
  logic         decision_valid;
  logic         decision_east;
  logic [31:0]  decision_keep;

  hsb_stitch_blender u_stitch_blender (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (test_enable),
    .head_id        (head_id),
    .beat_valid     (beat_valid),
    .beat_number    (beat_number),
    .beat_column    (beat_column),
    .beat_data      (beat_data),
    .beat_seed      (beat_seed),
    .beat_row_index (beat_row_index),
    .beat_row_first (beat_row_first),
    .beat_row_bank  (beat_row_bank),
    .mask_req       (mask_req),
    .mask_write     (mask_write),
    .mask_addr      (mask_addr),
    .mask_wdata     (mask_wdata),
    .mask_done      (mask_done),
    .mask_rdata     (mask_rdata),
    .wr_valid       (wr_valid),
    .wr_beat        (wr_beat),
    .wr_data        (wr_data),
    .wr_row_index   (wr_row_index),
    .wr_row_first   (wr_row_first),
    .decision_valid (decision_valid),
    .decision_east  (decision_east),
    .decision_keep  (decision_keep)
  );

  // LINE BUFFER, REMAPPER AND OUTPUT BUFFER

  logic         grid_req;
  logic         grid_write;
  logic [7:0]   grid_addr;
  logic [31:0]  grid_wdata;
  logic         grid_done;
  logic [31:0]  grid_rdata;
  logic         row_sent;

  hsb_remap_path #(
    .OUTBUF_DEPTH (OUTBUF_DEPTH),
    .LINK_CREDITS (8)
  ) u_remap_path (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (test_enable),
    .wr_valid     (wr_valid),
    .wr_beat      (wr_beat),
    .wr_data      (wr_data),
    .wr_row_index (wr_row_index),
    .wr_row_first (wr_row_first),
    .slot_ready   (slot_ready),
    .grid_req     (grid_req),
    .grid_write   (grid_write),
    .grid_addr    (grid_addr),
    .grid_wdata   (grid_wdata),
    .grid_done    (grid_done),
    .grid_rdata   (grid_rdata),
    .hd_valid     (hd_valid),
    .hd_data      (hd_data),
    .hd_last      (hd_last),
    .hd_credit    (hd_credit),
    .row_sent     (row_sent)
  );

  // DOSE CHECKER

  logic [3:0]  status_flags;
  logic [3:0]  status_clear;
  logic [3:0]  counter_clear;
  logic [31:0] west_both;
  logic [31:0] west_none;
  logic [31:0] east_both;
  logic [31:0] east_none;

  hsb_dose_checker u_dose_checker (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_enable        (test_enable),
    .head_id            (head_id),
    .decision_valid     (decision_valid),
    .decision_east      (decision_east),
    .decision_beat      (wr_beat[1:0]),
    .decision_keep      (decision_keep),
    .decision_row_index (wr_row_index),
    .west_in_valid      (west_in_valid),
    .west_in_word       (west_in_word),
    .west_in_tag        (west_in_tag),
    .west_out_valid     (west_out_valid),
    .west_out_word      (west_out_word),
    .west_out_tag       (west_out_tag),
    .east_in_valid      (east_in_valid),
    .east_in_word       (east_in_word),
    .east_in_tag        (east_in_tag),
    .east_out_valid     (east_out_valid),
    .east_out_word      (east_out_word),
    .east_out_tag       (east_out_tag),
    .status_clear       (status_clear),
    .counter_clear      (counter_clear),
    .status_flags       (status_flags),
    .west_both          (west_both),
    .west_none          (west_none),
    .east_both          (east_both),
    .east_none          (east_none)
  );

  // REGISTER RING

  logic        access_valid;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;

  hsb_ring_node u_ring_node (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_core_rst_n),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (test_enable),
    .node_id      ({1'b0, head_id} + 3'd1),
    .in_valid     (ring_in_valid),
    .in_data      (ring_in_data),
    .out_valid    (ring_out_valid),
    .out_data     (ring_out_data),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_error (access_error),
    .access_rdata (access_rdata)
  );

  hsb_head_regs u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .head_id       (head_id),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_error  (access_error),
    .access_rdata  (access_rdata),
    .grid_req      (grid_req),
    .grid_write    (grid_write),
    .grid_addr     (grid_addr),
    .grid_wdata    (grid_wdata),
    .grid_done     (grid_done),
    .grid_rdata    (grid_rdata),
    .mask_req      (mask_req),
    .mask_write    (mask_write),
    .mask_addr     (mask_addr),
    .mask_wdata    (mask_wdata),
    .mask_done     (mask_done),
    .mask_rdata    (mask_rdata),
    .status_flags  (status_flags),
    .status_clear  (status_clear),
    .west_both     (west_both),
    .west_none     (west_none),
    .east_both     (east_both),
    .east_none     (east_none),
    .counter_clear (counter_clear),
    .row_sent      (row_sent)
  );

endmodule
