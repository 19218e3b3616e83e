// Compares the gated seam counter with the ungated reference, cycle by cycle.
module hsb_counter_tb;
  logic clk = 0;
  logic rst_n = 1;
  logic test_enable = 0;
  logic clear = 0;
  logic [4:0] increment = 0;
  logic [31:0] count_before;
  logic [31:0] count_after;
  integer cycle;
  integer errors = 0;
  integer moves = 0;
  integer saturated = 0;

  hsb_dose_counter_ungated u_before (.clk(clk), .rst_n(rst_n), .clear(clear), .increment(increment), .count(count_before));
  hsb_dose_counter u_after (.clk(clk), .rst_n(rst_n), .test_enable(test_enable), .clear(clear), .increment(increment), .count(count_after));

  always #5 clk = ~clk;

  task automatic drive(input integer mode);
    // Inputs change away from the rising edge, as from registers.
    @(negedge clk);
    case (mode)
      0: begin clear = ($urandom % 64) == 0; increment = ($urandom % 4 == 0) ? ($urandom % 17) : 0; end
      1: begin clear = 0; increment = 16; end
      2: begin clear = ($urandom % 3) == 0; increment = $urandom % 17; end
      default: begin clear = 0; increment = $urandom % 17; end
    endcase
    test_enable = (mode == 2) ? ($urandom % 2) : 0;
  endtask

  always @(posedge clk) begin
    #1;
    // A count in reset is no port's to read.
    if (rst_n && count_before !== count_after) begin
      errors = errors + 1;
      if (errors < 10) $display("MISMATCH cycle %0d: before %h after %h", cycle, count_before, count_after);
    end
    if (count_after == 32'hffffffff) saturated = saturated + 1;
  end

  // Puts both counters just below the all-ones value, in a state each can reach.
  task automatic near_full;
    @(negedge clk);
    u_before.high = 24'hfffffe; u_before.low = 8'h00; u_before.high_next = 24'hffffff; u_before.high_full = 1'b0;
    u_after.high = 24'hfffffe; u_after.low = 8'h00; u_after.high_next = 24'hffffff; u_after.high_full = 1'b0;
    u_after.count_moved = 1'b0;
  endtask

  // Holds the reset low across a few clock edges, with both counters scrambled while it is
  // already low, as a gate-level simulation starts when the synchronized reset comes up low.
  // Only clock edges during the reset then clear the flops.
  task automatic reset_without_edge;
    @(negedge clk);
    rst_n = 0;
    @(negedge clk);
    u_before.high = $urandom; u_before.low = $urandom; u_before.high_next = $urandom; u_before.high_full = 1'b1;
    u_after.high = $urandom; u_after.low = $urandom; u_after.high_next = $urandom; u_after.high_full = 1'b1;
    u_after.count_moved = 1'b0; u_after.count_reset = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1;
  endtask

  initial begin
    cycle = 0;
    #1 rst_n = 0;
    repeat (3) @(negedge clk);
    rst_n = 1;
    for (cycle = 0; cycle < 200000; cycle = cycle + 1) begin
      if (cycle == 50000 || cycle == 120000) near_full;
      if (cycle == 170000) reset_without_edge;
      if (cycle == 90000 || cycle == 150001) begin
        @(negedge clk); #2 rst_n = 0; #3 rst_n = 1;
      end
      drive((cycle / 10000) % 4);
    end
    $display("COUNTER COMPARE %s: %0d mismatches in %0d cycles, %0d cycles at all-ones", errors == 0 ? "PASS" : "FAIL", errors, cycle, saturated);
    $finish;
  end
endmodule
