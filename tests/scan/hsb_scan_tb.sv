// Shift testbench of a stitched netlist, hsb_head or hsb_top with SCAN_TOP defined.
`timescale 1ns / 1ps
module hsb_scan_tb;

  localparam int CHAINS = 4;
  localparam int PATTERN_BITS = 256;
  localparam real HALF_PERIOD_NS = 20.0;   // 25 MHz in shift

  // CLOCKS
  // The ring clock runs a quarter period behind the core clock, since the two are
  // asynchronous in the chip.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #(HALF_PERIOD_NS) clk = ~clk;

  initial begin
    #(HALF_PERIOD_NS / 2.0);
    forever #(HALF_PERIOD_NS) ring_clk = ~ring_clk;
  end

  // DEVICE UNDER TEST
  logic [3:0] scan_in = 4'd0;
  logic [3:0] scan_out;

`ifdef SCAN_TOP
  localparam string LEVEL = "TOP";

  hsb_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (1'b1),
    .ring_rst_n     (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rast_data      (128'd0),
    .rast_valid     (1'b0),
    .rast_sof       (1'b0),
    .rast_ready     (),
    .hd0_data       (),
    .hd0_valid      (),
    .hd0_last       (),
    .hd0_ready      (1'b0),
    .hd1_data       (),
    .hd1_valid      (),
    .hd1_last       (),
    .hd1_ready      (1'b0),
    .hd2_data       (),
    .hd2_valid      (),
    .hd2_last       (),
    .hd2_ready      (1'b0),
    .hd3_data       (),
    .hd3_valid      (),
    .hd3_last       (),
    .hd3_ready      (1'b0),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid ()
  );
`else
  localparam string LEVEL = "HEAD";

  hsb_head dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (1'b1),
    .ring_rst_n     (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .head_id        (2'd0),
    .in_valid       (1'b0),
    .in_beat        (7'd0),
    .in_data        (128'd0),
    .row_strobe     (1'b0),
    .row_seed       (32'd0),
    .row_index      (7'd0),
    .row_first      (1'b0),
    .row_bank       (1'b0),
    .slot_ready     (),
    .west_in_valid  (1'b0),
    .west_in_word   (16'd0),
    .west_in_tag    (10'd0),
    .west_out_valid (),
    .west_out_word  (),
    .west_out_tag   (),
    .east_in_valid  (1'b0),
    .east_in_word   (16'd0),
    .east_in_tag    (10'd0),
    .east_out_valid (),
    .east_out_word  (),
    .east_out_tag   (),
    .hd_valid       (),
    .hd_data        (),
    .hd_last        (),
    .hd_credit      (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  ()
  );
`endif

  // CHAIN LENGTHS FROM THE NETLIST
  int length [CHAINS];
  bit invert [CHAINS];
  bit ready = 1'b0;

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      int value;
      if (!$value$plusargs($sformatf("chain%0d=%%d", k), value)) begin
        $display("SCAN %s FAIL: no length given for chain %0d", LEVEL, k);
        $finish;
      end
      length[k] = value;
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", k), value));
      invert[k] = value != 0;
    end
    ready = 1'b1;
  end

  // SHIFT AND COMPARE
  // Each chain shifts its own pseudo-random pattern. The bit applied before edge i must
  // appear on scan_out after edge i + length - 1. A second copy of the generator, started
  // length edges later, gives the expected bits.
  int edges [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  logic [31:0] sent [CHAINS];
  logic [31:0] expected [CHAINS];
  bit finished [CHAINS];

  function automatic logic [31:0] lfsr_next(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    wire chain_clk = (k == 3) ? ring_clk : clk;

    initial begin
      sent[k] = 32'h1d872b41 + 32'h01000193 * k;
      expected[k] = sent[k];
      edges[k] = 0;
      checked[k] = 0;
      errors[k] = 0;
      finished[k] = 1'b0;
      wait (ready);
      while (checked[k] < PATTERN_BITS) begin
        @(negedge chain_clk);
        if (edges[k] >= length[k]) begin
          expected[k] = lfsr_next(expected[k]);
          if (scan_out[k] !== (expected[k][0] ^ invert[k])) begin
            if (errors[k] < 5)
              $display("chain %0d: bit %0d read %b after %0d edges, expected %b", k, checked[k],
                       scan_out[k], edges[k], expected[k][0] ^ invert[k]);
            errors[k]++;
          end
          checked[k]++;
        end
        sent[k] = lfsr_next(sent[k]);
        scan_in[k] = sent[k][0];
        @(posedge chain_clk);
        edges[k]++;
      end
      finished[k] = 1'b1;
    end
  end

  // RESULT
  initial begin
    int failures;
    wait (ready);
    wait (finished[0] && finished[1] && finished[2] && finished[3]);
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", k, length[k], checked[k], errors[k]);
      if (errors[k] != 0 || checked[k] != PATTERN_BITS)
        failures++;
    end
    if (failures == 0)
      $display("SCAN %s PASS: every chain delivered its pattern after exactly its length", LEVEL);
    else
      $display("SCAN %s FAIL: %0d of %0d chains", LEVEL, failures, CHAINS);
    $finish;
  end

endmodule
