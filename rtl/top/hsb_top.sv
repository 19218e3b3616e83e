// Top of the stitching blender: aligner, row sequencer, head partitions and link FIFOs.
module hsb_top (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [127:0] rast_data,
  input  logic         rast_valid,
  input  logic         rast_sof,
  output logic         rast_ready,
  output logic [63:0]  hd0_data,
  output logic         hd0_valid,
  output logic         hd0_last,
  input  logic         hd0_ready,
  output logic [63:0]  hd1_data,
  output logic         hd1_valid,
  output logic         hd1_last,
  input  logic         hd1_ready,
  output logic [63:0]  hd2_data,
  output logic         hd2_valid,
  output logic         hd2_last,
  input  logic         hd2_ready,
  output logic [63:0]  hd3_data,
  output logic         hd3_valid,
  output logic         hd3_last,
  input  logic         hd3_ready,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid
);

  // RESETS AND TEST
  logic core_rst_n;
  logic ring_sync_rst_n;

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
    .rst_sync_n (ring_sync_rst_n)
  );

  // The flow stitches the top's own chain segment after head 3
  assign scan_out = 4'b0000;

  // INPUT ALIGNER
  logic [3:0]   slot_ready;
  logic         row_start;
  logic         row_panel_start;
  logic         row_end;
  logic         sof_in_row;
  logic         beat_valid;
  logic [6:0]   beat_number;
  logic [127:0] beat_data;
  logic         beat_row_start;

  hsb_input_aligner u_aligner (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .rast_data       (rast_data),
    .rast_valid      (rast_valid),
    .rast_sof        (rast_sof),
    .rast_ready      (rast_ready),
    .slot_ready      (slot_ready),
    .row_start       (row_start),
    .row_panel_start (row_panel_start),
    .row_end         (row_end),
    .sof_in_row      (sof_in_row),
    .beat_valid      (beat_valid),
    .beat_number     (beat_number),
    .beat_data       (beat_data),
    .beat_row_start  (beat_row_start)
  );

  // ROW SEQUENCER
  logic        mask_bank;
  logic [31:0] seed;
  logic [6:0]  index;
  logic        first;
  logic        bank;
  logic [1:0]  bank_busy;
  logic [31:0] row_count;
  logic        seed_req;
  logic        seed_write;
  logic [8:0]  seed_addr;
  logic [31:0] seed_wdata;
  logic        seed_done;
  logic [31:0] seed_rdata;

  hsb_row_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .row_start       (row_start),
    .row_panel_start (row_panel_start),
    .row_end         (row_end),
    .mask_bank       (mask_bank),
    .row_seed        (seed),
    .row_index       (index),
    .row_first       (first),
    .row_bank        (bank),
    .bank_busy       (bank_busy),
    .row_count       (row_count),
    .seed_req        (seed_req),
    .seed_write      (seed_write),
    .seed_addr       (seed_addr),
    .seed_wdata      (seed_wdata),
    .seed_done       (seed_done),
    .seed_rdata      (seed_rdata)
  );

  // TOP NODE AND REGISTERS
  logic        node_out_valid;
  logic [7:0]  node_out_data;
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;

  hsb_ring_node u_node (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_sync_rst_n),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .node_id      (3'd0),
    .in_valid     (ring_in_valid),
    .in_data      (ring_in_data),
    .out_valid    (node_out_valid),
    .out_data     (node_out_data),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_error (access_error),
    .access_rdata (access_rdata)
  );

  hsb_top_regs u_regs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_error (access_error),
    .access_rdata (access_rdata),
    .mask_bank    (mask_bank),
    .sof_in_row   (sof_in_row),
    .bank_busy    (bank_busy),
    .row_bank     (bank),
    .row_count    (row_count),
    .seed_req     (seed_req),
    .seed_write   (seed_write),
    .seed_addr    (seed_addr),
    .seed_wdata   (seed_wdata),
    .seed_done    (seed_done),
    .seed_rdata   (seed_rdata)
  );

  // HEAD CONNECTIONS
  logic         head_in_valid [4];
  logic [6:0]   head_in_beat [4];
  logic [127:0] head_in_data [4];
  logic         head_row_strobe [4];
  logic [31:0]  head_row_seed [4];
  logic [6:0]   head_row_index [4];
  logic         head_row_first [4];
  logic         head_row_bank [4];
  logic         head_hd_valid [4];
  logic [63:0]  head_hd_data [4];
  logic         head_hd_last [4];
  logic         head_hd_credit [4];
  logic         link_valid [4];
  logic [63:0]  link_data [4];
  logic         link_last [4];
  logic         link_ready [4];
  logic [3:0]   head_scan [5];
  logic         head_ring_valid [5];
  logic [7:0]   head_ring_data [5];
  logic         east_valid [3];       // head i to head i+1
  logic [15:0]  east_word [3];
  logic [9:0]   east_tag [3];
  logic         west_valid [3];       // head i+1 to head i
  logic [15:0]  west_word [3];
  logic [9:0]   west_tag [3];

  // BROADCAST AND LINK FIFOS
  // One final broadcast stage and one link FIFO per head, each placed by
  // the flow beside its own head.
  hsb_broadcast_stage u_broadcast0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .beat_valid     (beat_valid),
    .beat_number    (beat_number),
    .beat_data      (beat_data),
    .beat_row_start (beat_row_start),
    .seed           (seed),
    .index          (index),
    .first          (first),
    .bank           (bank),
    .in_valid       (head_in_valid[0]),
    .in_beat        (head_in_beat[0]),
    .in_data        (head_in_data[0]),
    .row_strobe     (head_row_strobe[0]),
    .row_seed       (head_row_seed[0]),
    .row_index      (head_row_index[0]),
    .row_first      (head_row_first[0]),
    .row_bank       (head_row_bank[0])
  );

  hsb_link_fifo u_link0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .hd_valid    (head_hd_valid[0]),
    .hd_data     (head_hd_data[0]),
    .hd_last     (head_hd_last[0]),
    .hd_credit   (head_hd_credit[0]),
    .link_valid  (link_valid[0]),
    .link_data   (link_data[0]),
    .link_last   (link_last[0]),
    .link_ready  (link_ready[0])
  );

  hsb_broadcast_stage u_broadcast1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .beat_valid     (beat_valid),
    .beat_number    (beat_number),
    .beat_data      (beat_data),
    .beat_row_start (beat_row_start),
    .seed           (seed),
    .index          (index),
    .first          (first),
    .bank           (bank),
    .in_valid       (head_in_valid[1]),
    .in_beat        (head_in_beat[1]),
    .in_data        (head_in_data[1]),
    .row_strobe     (head_row_strobe[1]),
    .row_seed       (head_row_seed[1]),
    .row_index      (head_row_index[1]),
    .row_first      (head_row_first[1]),
    .row_bank       (head_row_bank[1])
  );

  hsb_link_fifo u_link1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .hd_valid    (head_hd_valid[1]),
    .hd_data     (head_hd_data[1]),
    .hd_last     (head_hd_last[1]),
    .hd_credit   (head_hd_credit[1]),
    .link_valid  (link_valid[1]),
    .link_data   (link_data[1]),
    .link_last   (link_last[1]),
    .link_ready  (link_ready[1])
  );

  hsb_broadcast_stage u_broadcast2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .beat_valid     (beat_valid),
    .beat_number    (beat_number),
    .beat_data      (beat_data),
    .beat_row_start (beat_row_start),
    .seed           (seed),
    .index          (index),
    .first          (first),
    .bank           (bank),
    .in_valid       (head_in_valid[2]),
    .in_beat        (head_in_beat[2]),
    .in_data        (head_in_data[2]),
    .row_strobe     (head_row_strobe[2]),
    .row_seed       (head_row_seed[2]),
    .row_index      (head_row_index[2]),
    .row_first      (head_row_first[2]),
    .row_bank       (head_row_bank[2])
  );

  hsb_link_fifo u_link2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .hd_valid    (head_hd_valid[2]),
    .hd_data     (head_hd_data[2]),
    .hd_last     (head_hd_last[2]),
    .hd_credit   (head_hd_credit[2]),
    .link_valid  (link_valid[2]),
    .link_data   (link_data[2]),
    .link_last   (link_last[2]),
    .link_ready  (link_ready[2])
  );

  hsb_broadcast_stage u_broadcast3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .beat_valid     (beat_valid),
    .beat_number    (beat_number),
    .beat_data      (beat_data),
    .beat_row_start (beat_row_start),
    .seed           (seed),
    .index          (index),
    .first          (first),
    .bank           (bank),
    .in_valid       (head_in_valid[3]),
    .in_beat        (head_in_beat[3]),
    .in_data        (head_in_data[3]),
    .row_strobe     (head_row_strobe[3]),
    .row_seed       (head_row_seed[3]),
    .row_index      (head_row_index[3]),
    .row_first      (head_row_first[3]),
    .row_bank       (head_row_bank[3])
  );

  hsb_link_fifo u_link3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .hd_valid    (head_hd_valid[3]),
    .hd_data     (head_hd_data[3]),
    .hd_last     (head_hd_last[3]),
    .hd_credit   (head_hd_credit[3]),
    .link_valid  (link_valid[3]),
    .link_data   (link_data[3]),
    .link_last   (link_last[3]),
    .link_ready  (link_ready[3])
  );

  // Head-driver pins
  assign hd0_valid = link_valid[0];
  assign hd0_data = link_data[0];
  assign hd0_last = link_last[0];
  assign link_ready[0] = hd0_ready;

  assign hd1_valid = link_valid[1];
  assign hd1_data = link_data[1];
  assign hd1_last = link_last[1];
  assign link_ready[1] = hd1_ready;

  assign hd2_valid = link_valid[2];
  assign hd2_data = link_data[2];
  assign hd2_last = link_last[2];
  assign link_ready[2] = hd2_ready;

  assign hd3_valid = link_valid[3];
  assign hd3_data = link_data[3];
  assign hd3_last = link_last[3];
  assign link_ready[3] = hd3_ready;

  // HEAD PARTITIONS
  assign head_scan[0] = scan_in;
  assign head_ring_valid[0] = node_out_valid;
  assign head_ring_data[0] = node_out_data;

  hsb_head u_head0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (head_scan[0]),
    .scan_out       (head_scan[1]),
    .head_id        (2'd0),
    .in_valid       (head_in_valid[0]),
    .in_beat        (head_in_beat[0]),
    .in_data        (head_in_data[0]),
    .row_strobe     (head_row_strobe[0]),
    .row_seed       (head_row_seed[0]),
    .row_index      (head_row_index[0]),
    .row_first      (head_row_first[0]),
    .row_bank       (head_row_bank[0]),
    .slot_ready     (slot_ready[0]),
    .west_in_valid  (1'b0),
    .west_in_word   (16'd0),
    .west_in_tag    (10'd0),
    .west_out_valid (),
    .west_out_word  (),
    .west_out_tag   (),
    .east_in_valid  (west_valid[0]),
    .east_in_word   (west_word[0]),
    .east_in_tag    (west_tag[0]),
    .east_out_valid (east_valid[0]),
    .east_out_word  (east_word[0]),
    .east_out_tag   (east_tag[0]),
    .hd_valid       (head_hd_valid[0]),
    .hd_data        (head_hd_data[0]),
    .hd_last        (head_hd_last[0]),
    .hd_credit      (head_hd_credit[0]),
    .ring_in_valid  (head_ring_valid[0]),
    .ring_in_data   (head_ring_data[0]),
    .ring_out_valid (head_ring_valid[1]),
    .ring_out_data  (head_ring_data[1])
  );

  hsb_head u_head1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (head_scan[1]),
    .scan_out       (head_scan[2]),
    .head_id        (2'd1),
    .in_valid       (head_in_valid[1]),
    .in_beat        (head_in_beat[1]),
    .in_data        (head_in_data[1]),
    .row_strobe     (head_row_strobe[1]),
    .row_seed       (head_row_seed[1]),
    .row_index      (head_row_index[1]),
    .row_first      (head_row_first[1]),
    .row_bank       (head_row_bank[1]),
    .slot_ready     (slot_ready[1]),
    .west_in_valid  (east_valid[0]),
    .west_in_word   (east_word[0]),
    .west_in_tag    (east_tag[0]),
    .west_out_valid (west_valid[0]),
    .west_out_word  (west_word[0]),
    .west_out_tag   (west_tag[0]),
    .east_in_valid  (west_valid[1]),
    .east_in_word   (west_word[1]),
    .east_in_tag    (west_tag[1]),
    .east_out_valid (east_valid[1]),
    .east_out_word  (east_word[1]),
    .east_out_tag   (east_tag[1]),
    .hd_valid       (head_hd_valid[1]),
    .hd_data        (head_hd_data[1]),
    .hd_last        (head_hd_last[1]),
    .hd_credit      (head_hd_credit[1]),
    .ring_in_valid  (head_ring_valid[1]),
    .ring_in_data   (head_ring_data[1]),
    .ring_out_valid (head_ring_valid[2]),
    .ring_out_data  (head_ring_data[2])
  );

  hsb_head u_head2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (head_scan[2]),
    .scan_out       (head_scan[3]),
    .head_id        (2'd2),
    .in_valid       (head_in_valid[2]),
    .in_beat        (head_in_beat[2]),
    .in_data        (head_in_data[2]),
    .row_strobe     (head_row_strobe[2]),
    .row_seed       (head_row_seed[2]),
    .row_index      (head_row_index[2]),
    .row_first      (head_row_first[2]),
    .row_bank       (head_row_bank[2]),
    .slot_ready     (slot_ready[2]),
    .west_in_valid  (east_valid[1]),
    .west_in_word   (east_word[1]),
    .west_in_tag    (east_tag[1]),
    .west_out_valid (west_valid[1]),
    .west_out_word  (west_word[1]),
    .west_out_tag   (west_tag[1]),
    .east_in_valid  (west_valid[2]),
    .east_in_word   (west_word[2]),
    .east_in_tag    (west_tag[2]),
    .east_out_valid (east_valid[2]),
    .east_out_word  (east_word[2]),
    .east_out_tag   (east_tag[2]),
    .hd_valid       (head_hd_valid[2]),
    .hd_data        (head_hd_data[2]),
    .hd_last        (head_hd_last[2]),
    .hd_credit      (head_hd_credit[2]),
    .ring_in_valid  (head_ring_valid[2]),
    .ring_in_data   (head_ring_data[2]),
    .ring_out_valid (head_ring_valid[3]),
    .ring_out_data  (head_ring_data[3])
  );

  hsb_head u_head3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (head_scan[3]),
    .scan_out       (head_scan[4]),
    .head_id        (2'd3),
    .in_valid       (head_in_valid[3]),
    .in_beat        (head_in_beat[3]),
    .in_data        (head_in_data[3]),
    .row_strobe     (head_row_strobe[3]),
    .row_seed       (head_row_seed[3]),
    .row_index      (head_row_index[3]),
    .row_first      (head_row_first[3]),
    .row_bank       (head_row_bank[3]),
    .slot_ready     (slot_ready[3]),
    .west_in_valid  (east_valid[2]),
    .west_in_word   (east_word[2]),
    .west_in_tag    (east_tag[2]),
    .west_out_valid (west_valid[2]),
    .west_out_word  (west_word[2]),
    .west_out_tag   (west_tag[2]),
    .east_in_valid  (1'b0),
    .east_in_word   (16'd0),
    .east_in_tag    (10'd0),
    .east_out_valid (),
    .east_out_word  (),
    .east_out_tag   (),
    .hd_valid       (head_hd_valid[3]),
    .hd_data        (head_hd_data[3]),
    .hd_last        (head_hd_last[3]),
    .hd_credit      (head_hd_credit[3]),
    .ring_in_valid  (head_ring_valid[3]),
    .ring_in_data   (head_ring_data[3]),
    .ring_out_valid (head_ring_valid[4]),
    .ring_out_data  (head_ring_data[4])
  );

  // RING RETURN
  always_ff @(posedge ring_clk or negedge ring_sync_rst_n) begin
    if (!ring_sync_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= head_ring_valid[4];
      ring_out_data <= head_ring_data[4];
    end
  end

endmodule
