// Rows at full rate into one hsb_head, drained by a head driver at its own pace.
`timescale 1ns / 1ps
module hsb_throughput_tb #(
  parameter int OUTBUF_DEPTH = 16,
  parameter bit TOP_FIFO = 1'b0   // the top's link FIFO instead of the ideal one
);

  localparam int ROWS = 40;
  localparam int FIRST_TIMED_ROW = 9;
  localparam int ROW_BEATS = 116;
  localparam int ROW_WORDS = 64;
  localparam int LINK_ENTRIES = 8;
  localparam int DRAIN_CYCLES = 3000;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #4.3475 clk = ~clk;

  initial begin
    #3.1;
    forever #25.0 ring_clk = ~ring_clk;
  end

  // DEVICE UNDER TEST
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         in_valid = 1'b0;
  logic [6:0]   in_beat = '0;
  logic [127:0] in_data = '0;
  logic         row_strobe = 1'b0;
  logic [31:0]  row_seed = '0;
  logic [6:0]   row_index = '0;
  logic         row_first = 1'b0;
  logic         slot_ready;
  logic         hd_valid;
  logic [63:0]  hd_data;
  logic         hd_last;
  logic         hd_credit;
  logic [3:0]   scan_out;
  logic         west_out_valid;
  logic [15:0]  west_out_word;
  logic [9:0]   west_out_tag;
  logic         east_out_valid;
  logic [15:0]  east_out_word;
  logic [9:0]   east_out_tag;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  hsb_head #(
    .OUTBUF_DEPTH (OUTBUF_DEPTH)
  ) dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .head_id        (2'd1),
    .in_valid       (in_valid),
    .in_beat        (in_beat),
    .in_data        (in_data),
    .row_strobe     (row_strobe),
    .row_seed       (row_seed),
    .row_index      (row_index),
    .row_first      (row_first),
    .row_bank       (1'b0),
    .slot_ready     (slot_ready),
    .west_in_valid  (1'b0),
    .west_in_word   (16'd0),
    .west_in_tag    (10'd0),
    .west_out_valid (west_out_valid),
    .west_out_word  (west_out_word),
    .west_out_tag   (west_out_tag),
    .east_in_valid  (1'b0),
    .east_in_word   (16'd0),
    .east_in_tag    (10'd0),
    .east_out_valid (east_out_valid),
    .east_out_word  (east_out_word),
    .east_out_tag   (east_out_tag),
    .hd_valid       (hd_valid),
    .hd_data        (hd_data),
    .hd_last        (hd_last),
    .hd_credit      (hd_credit),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // GRID TABLE
  // The grid SRAM is cleared through the model's array, because a ring write of its 256
  // words would take longer than the run. Unknown grid words give unknown row slots and
  // read addresses. Row timing came out the same with an unknown grid, but a known one
  // keeps the result from depending on how the RTL and the SRAM models treat X.
  initial begin
    for (int word = 0; word < 256; word++)
      dut.u_remap_path.u_offset_interp.u_grid.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = 32'd0;
  end

  // DRIVER PACE
  // The driver is ready in cycles floor(116 k / 64) of every 116, shifted by the phase.
  // A smaller +ready_cycles slows it down for the failing case.
  int  phase = 0;
  int  ready_cycles = ROW_WORDS;
  bit  pace [ROW_BEATS];
  int  cycle = 0;
  logic link_ready = 1'b0;

  initial begin
    void'($value$plusargs("phase=%d", phase));
    void'($value$plusargs("ready_cycles=%d", ready_cycles));
    for (int slot = 0; slot < ROW_BEATS; slot++)
      pace[slot] = 1'b0;
    for (int k = 0; k < ready_cycles; k++)
      pace[(ROW_BEATS * k) / ready_cycles] = 1'b1;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk)
    link_ready <= pace[(cycle + phase) % ROW_BEATS];

  // LINK FIFO
  logic        taken;        // the driver takes a beat this cycle
  logic        taken_last;

  if (TOP_FIFO) begin : g_top_fifo
    logic        link_valid;
    logic [63:0] link_data;
    logic        link_last;

    hsb_link_fifo u_link (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (1'b0),
      .hd_valid    (hd_valid),
      .hd_data     (hd_data),
      .hd_last     (hd_last),
      .hd_credit   (hd_credit),
      .link_valid  (link_valid),
      .link_data   (link_data),
      .link_last   (link_last),
      .link_ready  (link_ready)
    );

    assign taken = link_valid && link_ready;
    assign taken_last = link_last;
  end else begin : g_ideal_fifo
    bit last_held [64];
    int write_pointer = 0;
    int read_pointer = 0;
    int held = 0;
    bit credit = 1'b0;

    assign taken = link_ready && held != 0;
    assign taken_last = last_held[read_pointer];
    assign hd_credit = credit;

    // The credit is a flop in the FIFO, so it is high in the cycle after the beat left.
    always @(posedge clk) begin
      credit <= taken;
      read_pointer <= (read_pointer + taken) % 64;
      write_pointer <= (write_pointer + (hd_valid === 1'b1)) % 64;
      held <= held + (hd_valid === 1'b1) - taken;
      if (hd_valid === 1'b1)
        last_held[write_pointer] <= hd_last === 1'b1;
    end
  end

  // ROW SOURCE
  // A row is presented only when the head's slot_ready is high in the cycle of its beat 0.
  // While it is low the bus is held idle at the row boundary.
  int row_start [ROWS];
  int rows_in = 0;
  int beat = ROW_BEATS;
  int waits = 0;

  always @(negedge clk) begin
    if (rst_n && rows_in < ROWS && beat == ROW_BEATS && slot_ready === 1'b1) begin
      beat = 0;
      row_start[rows_in] = cycle;
    end else if (beat == ROW_BEATS && rows_in < ROWS) begin
      waits = waits + (rst_n && rows_in > 0);
    end

    if (beat < ROW_BEATS) begin
      in_valid <= 1'b1;
      in_beat <= 7'(beat);
      in_data <= {4{8'(rows_in), 8'(beat), 16'h5a3c}};
      row_strobe <= beat == 0;
      row_seed <= 32'h6b43_a9b5 ^ 32'(rows_in);
      row_index <= 7'(rows_in);
      row_first <= rows_in == 0;
      beat = beat + 1;
      if (beat == ROW_BEATS)
        rows_in = rows_in + 1;
    end else begin
      in_valid <= 1'b0;
      in_beat <= '0;
      row_strobe <= 1'b0;
    end
  end

  // CHECKS
  int errors = 0;
  int head_rows = 0;
  int head_beats = 0;
  int driver_rows = 0;
  int driver_beats = 0;
  int fill = 0;
  int fill_peak = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (hd_valid !== 1'b0 && hd_valid !== 1'b1)
        fail("hd_valid is unknown");
      if (hd_valid === 1'b1) begin
        head_beats++;
        fill++;
        if (hd_last === 1'b1) begin
          if (head_beats != ROW_WORDS)
            fail($sformatf("head row %0d ends after %0d beats", head_rows, head_beats));
          head_rows++;
          head_beats = 0;
        end else if (hd_last !== 1'b0) begin
          fail("hd_last is unknown");
        end else if (head_beats >= ROW_WORDS) begin
          fail($sformatf("head row %0d has no hd_last on beat %0d", head_rows, head_beats));
        end
      end

      if (taken) begin
        driver_beats++;
        fill--;
        if (taken_last) begin
          if (driver_beats != ROW_WORDS)
            fail($sformatf("driver row %0d ends after %0d beats", driver_rows, driver_beats));
          driver_rows++;
          driver_beats = 0;
        end
      end

      if (fill > fill_peak)
        fill_peak = fill;
      if (fill > LINK_ENTRIES)
        fail($sformatf("%0d beats held in the link FIFO", fill));
    end
  end

  // RUN
  int    span;
  real   row_cycles;
  string link_name;

  initial begin
    link_name = "ideal";
    if (TOP_FIFO)
      link_name = "top";

    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    wait (rows_in == ROWS);
    fork
      wait (driver_rows == ROWS);
      repeat (DRAIN_CYCLES) @(posedge clk);
    join_any
    repeat (4) @(posedge clk);

    span = row_start[ROWS - 1] - row_start[FIRST_TIMED_ROW - 1];
    row_cycles = real'(span) / real'(ROWS - FIRST_TIMED_ROW);
    if (span != ROW_BEATS * (ROWS - FIRST_TIMED_ROW))
      fail($sformatf("rows %0d to %0d start %0d cycles after row %0d, not %0d", FIRST_TIMED_ROW, ROWS - 1,
                     span, FIRST_TIMED_ROW - 1, ROW_BEATS * (ROWS - FIRST_TIMED_ROW)));
    if (head_rows != ROWS || driver_rows != ROWS)
      fail($sformatf("%0d rows in, %0d out of the head, %0d taken by the driver", ROWS, head_rows, driver_rows));

    $display("THROUGHPUT RUN %s: depth %0d, %s FIFO, phase %0d, %.2f cycles a row, %0d cycles waited, FIFO peak %0d",
             errors == 0 ? "PASS" : "FAIL", OUTBUF_DEPTH, link_name, phase, row_cycles,
             waits, fill_peak);
    $finish;
  end

  // WATCHDOG
  initial begin
    repeat (ROWS * 400) @(posedge clk);
    $display("THROUGHPUT RUN FAIL: depth %0d, %s FIFO, phase %0d, stopped after %0d of %0d rows",
             OUTBUF_DEPTH, link_name, phase, rows_in, ROWS);
    $finish;
  end

endmodule
