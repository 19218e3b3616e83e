// Four-state reset testbench of hsb_top with unknown data on every data input.
`timescale 1ns / 1ps
module hsb_fourstate_tb;

  localparam int RUN_CYCLES = 900;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int RING_RESET_CYCLES = 6;
  localparam int TRAFFIC_CYCLES = 350;

  // CLOCKS
  // Both run at their func periods. The ring clock starts off any core edge, since the
  // two are asynchronous.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #4.3475 clk = ~clk;

  initial begin
    #3.1;
    forever #25.0 ring_clk = ~ring_clk;
  end

  // DEVICE UNDER TEST
  logic         rst_n = 1'bx;
  logic         ring_rst_n = 1'bx;
  logic [127:0] rast_data = 'x;
  logic         rast_valid = 1'b0;
  logic         rast_sof = 1'bx;
  logic         rast_ready;
  logic [63:0]  hd_data [4];
  logic [3:0]   hd_valid;
  logic [3:0]   hd_last;
  logic [3:0]   hd_ready = 4'bxxxx;
  logic [7:0]   ring_in_data = 'x;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic [3:0]   scan_out;

  hsb_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'bxxxx),
    .scan_out       (scan_out),
    .rast_data      (rast_data),
    .rast_valid     (rast_valid),
    .rast_sof       (rast_sof),
    .rast_ready     (rast_ready),
    .hd0_data       (hd_data[0]),
    .hd0_valid      (hd_valid[0]),
    .hd0_last       (hd_last[0]),
    .hd0_ready      (hd_ready[0]),
    .hd1_data       (hd_data[1]),
    .hd1_valid      (hd_valid[1]),
    .hd1_last       (hd_last[1]),
    .hd1_ready      (hd_ready[1]),
    .hd2_data       (hd_data[2]),
    .hd2_valid      (hd_valid[2]),
    .hd2_last       (hd_last[2]),
    .hd2_ready      (hd_ready[2]),
    .hd3_data       (hd_data[3]),
    .hd3_valid      (hd_valid[3]),
    .hd3_last       (hd_last[3]),
    .hd3_ready      (hd_ready[3]),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // RESETS
  // The pins start unknown, so that the falling edge to 0 resets every flop. Both are
  // released between clock edges, the ring reset after the core reset. Then each reset is
  // pulsed alone in mid-traffic. Epoch 1 starts with the core reset pulse.
  bit checking = 1'b0;
  int epoch = 0;

  initial begin
    #2.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1.0;
    checking = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #2.0;
    rst_n = 1'b1;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #7.0;
    ring_rst_n = 1'b1;

    repeat (TRAFFIC_CYCLES) @(posedge clk);
    #3.0;
    rst_n = 1'b0;
    epoch = 1;
    repeat (3) @(posedge clk);
    #2.0;
    rst_n = 1'b1;

    repeat (20) @(posedge ring_clk);
    #11.0;
    ring_rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    #5.0;
    ring_rst_n = 1'b1;
  end

  // RASTERIZER
  // Valid is random and known. The first beat after each core reset carries rast_sof,
  // later beats none. Data are unknown throughout, and rast_sof is unknown whenever valid
  // is low.
  int beats_taken [2] = '{0, 0};
  bit panel_open = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      panel_open <= 1'b0;
    end else if (rast_valid && rast_ready) begin
      beats_taken[epoch]++;
      panel_open <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      rast_valid = ($urandom % 8) != 0;
      rast_sof = rast_valid ? !panel_open : 1'bx;
    end
  end

  // HEAD DRIVERS
  // Ready is unknown while the link's valid is low, and random while it is high.
  int head_beats [2][4] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};

  always @(posedge clk) begin
    for (int head = 0; head < 4; head++) begin
      if (hd_valid[head] === 1'b1 && hd_ready[head] === 1'b1) begin
        head_beats[epoch][head]++;
      end
    end
  end

  always @(negedge clk) begin
    for (int head = 0; head < 4; head++) begin
      hd_ready[head] = hd_valid[head] === 1'b1 ? 1'($urandom % 2) : 1'bx;
    end
  end

  // RING
  // A read frame to head 0's ID register after each ring reset. Its data and status bytes
  // are unknown, as is every byte outside a frame.
  int ring_bytes_out = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_bytes_out++;
    end
  end

  initial begin
    logic [7:0] header [3];
    header = '{8'd1, 8'h40, 8'h00};
    forever begin
      wait (ring_rst_n === 1'b1);
      repeat (8) @(negedge ring_clk);
      for (int position = 0; position < 8; position++) begin
        ring_in_valid = 1'b1;
        ring_in_data = position < 3 ? header[position] : 8'hxx;
        @(negedge ring_clk);
      end
      ring_in_valid = 1'b0;
      ring_in_data = 'x;
      wait (ring_rst_n === 1'b0);
    end
  end

  // CONTROL OUTPUTS
  // Each one is sampled at every edge of both clocks, from the first reset edge on.
  int unknown_samples = 0;

  task automatic check_controls(string edge_name);
    logic [9:0] controls;
    controls = {rast_ready, hd_valid, hd_last, ring_out_valid};
    if (checking && $isunknown(controls)) begin
      if (unknown_samples < 10) begin
        $display("%0.3f ns, %s: rast_ready %b hd_valid %b hd_last %b ring_out_valid %b", $realtime,
                 edge_name, rast_ready, hd_valid, hd_last, ring_out_valid);
      end
      unknown_samples++;
    end
  endtask

  always @(posedge clk or negedge clk) begin
    check_controls("clk");
  end

  always @(posedge ring_clk or negedge ring_clk) begin
    check_controls("ring_clk");
  end

  // RESULT
  // A run in which the traffic did not reach every output proves nothing, so it fails.
  initial begin
    string reasons;
    wait (checking);
    repeat (RUN_CYCLES) @(posedge clk);
    reasons = "";
    if (unknown_samples != 0) begin
      reasons = {reasons, $sformatf(" %0d samples with an unknown control output;", unknown_samples)};
    end
    for (int run = 0; run < 2; run++) begin
      $display("epoch %0d: input beats %0d, link beats %0d %0d %0d %0d", run, beats_taken[run],
               head_beats[run][0], head_beats[run][1], head_beats[run][2], head_beats[run][3]);
      if (beats_taken[run] < 116) begin
        reasons = {reasons, $sformatf(" only %0d input beats in epoch %0d;", beats_taken[run], run)};
      end
      for (int head = 0; head < 4; head++) begin
        if (head_beats[run][head] == 0) begin
          reasons = {reasons, $sformatf(" no beat on head %0d's link in epoch %0d;", head, run)};
        end
      end
    end
    $display("ring bytes out %0d", ring_bytes_out);
    if (ring_bytes_out < 16) begin
      reasons = {reasons, " a ring frame did not come back;"};
    end
    if (reasons == "") begin
      $display("FOURSTATE PASS: no control output unknown in %0d core cycles from reset", RUN_CYCLES);
    end else begin
      $display("FOURSTATE FAIL:%s", reasons);
    end
    $finish;
  end

endmodule
