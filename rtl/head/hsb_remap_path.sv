// Line buffer, distortion remapper and output buffer of one head.
module hsb_remap_path #(
  parameter int OUTBUF_DEPTH = 16,
  parameter int LINK_CREDITS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         wr_valid,
  input  logic [4:0]   wr_beat,
  input  logic [127:0] wr_data,
  input  logic [6:0]   wr_row_index,
  input  logic         wr_row_first,
  output logic         slot_ready,
  input  logic         grid_req,
  input  logic         grid_write,
  input  logic [7:0]   grid_addr,
  input  logic [31:0]  grid_wdata,
  output logic         grid_done,
  output logic [31:0]  grid_rdata,
  output logic         hd_valid,
  output logic [63:0]  hd_data,
  output logic         hd_last,
  input  logic         hd_credit,
  output logic         row_sent
);

  localparam int GROUP_DEPTH = 4;

  // The line buffer's 32 write cycles of a row stall the reads, and in that time a driver at
  // 64 beats in 116 cycles takes about 18 beats. Eight entries beyond OUTBUF_DEPTH, with the
  // top's link FIFO, carry the link through them at every depth.
  localparam int BURST_ENTRIES = 8;

  // ROW SEQUENCE
  // Rows take slots by their arrival count modulo 8, not by row index, so
  // that the first row of a panel never lands on a slot that the last row
  // of the previous panel still reads.
  logic       row_begin;
  logic [3:0] rows_started;
  logic [3:0] rows_started_next;
  logic [3:0] rows_written;
  logic [3:0] rows_read;
  logic [3:0] rows_read_next;
  logic [3:0] rows_ahead;
  logic [2:0] panel_rows;
  logic [2:0] rows_before;
  logic       row_written;
  logic       row_read_done;

  assign row_begin = wr_valid && (wr_beat == 5'd0);
  assign rows_before = wr_row_first ? 3'd0 : panel_rows;
  assign rows_started_next = rows_started + 4'(row_begin);
  assign rows_read_next = rows_read + 4'(row_read_done);
  assign rows_ahead = rows_started_next - rows_read_next;

  // slot_ready is computed from the next counts, so that it rises in the
  // cycle after the last read of row r is issued while row r + 1 is written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_started <= '0;
      rows_written <= '0;
      slot_ready <= 1'b0;
    end else begin
      rows_started <= rows_started_next;
      rows_written <= rows_written + 4'(row_written);
      slot_ready <= rows_ahead <= 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      panel_rows <= '0;
    end else if (row_begin) begin
      panel_rows <= (rows_before == 3'd7) ? 3'd7 : rows_before + 3'd1;
    end
  end

  // ROW TABLE
  // Two entries suffice because a row can start only once the row two
  // before it has been read, and by then its offsets are all computed.
  logic [1:0][6:0] row_index;
  logic [1:0][2:0] row_depth;

  for (genvar i = 0; i < 2; i++) begin : g_row
    logic       row_clk;
    logic [6:0] index;
    logic [2:0] depth;

    hsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_begin && (rows_started[0] == 1'(i))),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      index <= wr_row_index;
      depth <= rows_before;
    end

    assign row_index[i] = index;
    assign row_depth[i] = depth;
  end

  // LINE BUFFER
  logic        write_busy;
  logic        read_enable;
  logic [2:0]  read_slot;
  logic [6:0]  read_word;
  logic [31:0] even_low;
  logic [31:0] even_high;
  logic [31:0] odd_low;
  logic [31:0] odd_high;

  hsb_line_buffer u_line_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .wr_valid    (wr_valid),
    .wr_beat     (wr_beat),
    .wr_data     (wr_data),
    .wr_slot     (rows_started[2:0]),
    .write_busy  (write_busy),
    .row_written (row_written),
    .read_enable (read_enable),
    .read_slot   (read_slot),
    .read_word   (read_word),
    .even_low    (even_low),
    .even_high   (even_high),
    .odd_low     (odd_low),
    .odd_high    (odd_high)
  );

  // OFFSETS
  logic       group_valid;
  logic [2:0] group_slot;
  logic [6:0] group_word;
  logic [2:0] group_shift;
  logic [2:0] group_inside;
  logic       group_taken;

  hsb_offset_interp #(
    .GROUP_DEPTH (GROUP_DEPTH)
  ) u_offset_interp (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .rows_started (rows_started),
    .row_index    (row_index),
    .row_depth    (row_depth),
    .group_taken  (group_taken),
    .group_valid  (group_valid),
    .group_slot   (group_slot),
    .group_word   (group_word),
    .group_shift  (group_shift),
    .group_inside (group_inside),
    .grid_req     (grid_req),
    .grid_write   (grid_write),
    .grid_addr    (grid_addr),
    .grid_wdata   (grid_wdata),
    .grid_done    (grid_done),
    .grid_rdata   (grid_rdata)
  );

  // READS
  logic        buffer_room;
  logic        push;
  logic [63:0] push_data;
  logic        push_last;

  hsb_remapper #(
    .GROUP_DEPTH (GROUP_DEPTH)
  ) u_remapper (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .group_valid   (group_valid),
    .group_slot    (group_slot),
    .group_word    (group_word),
    .group_shift   (group_shift),
    .group_inside  (group_inside),
    .group_taken   (group_taken),
    .write_busy    (write_busy),
    .rows_written  (rows_written),
    .rows_read     (rows_read),
    .row_read_done (row_read_done),
    .read_enable   (read_enable),
    .read_slot     (read_slot),
    .read_word     (read_word),
    .even_low      (even_low),
    .even_high     (even_high),
    .odd_low       (odd_low),
    .odd_high      (odd_high),
    .buffer_room   (buffer_room),
    .push          (push),
    .push_data     (push_data),
    .push_last     (push_last)
  );

  // OUTPUT BUFFER
  hsb_output_buffer #(
    .DEPTH   (OUTBUF_DEPTH + BURST_ENTRIES),
    .CREDITS (LINK_CREDITS)
  ) u_output_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .reserve     (read_enable),
    .room        (buffer_room),
    .push        (push),
    .push_data   (push_data),
    .push_last   (push_last),
    .hd_valid    (hd_valid),
    .hd_data     (hd_data),
    .hd_last     (hd_last),
    .hd_credit   (hd_credit)
  );

  assign row_sent = hd_valid && hd_last;

endmodule
