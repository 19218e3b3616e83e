// Saturating 32-bit seam counter, cleared by a register write.
module hsb_dose_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        clear,
  input  logic [4:0]  increment,   // at most 16
  output logic [31:0] count
);

  // The upper 24 bits change at most once in 16 cycles, because the low byte
  // takes at most 16 a cycle. Their successor and all-ones flag are therefore
  // registered a cycle ahead, which keeps the carry chain to the low byte.
  logic [7:0]  low;
  logic [23:0] high;
  logic [23:0] high_next;
  logic        high_full;
  logic [7:0]  low_base;
  logic [8:0]  low_sum;

  assign low_base = clear ? 8'd0 : low;
  assign low_sum = {1'b0, low_base} + {4'd0, increment};
  assign count = {high, low};

  // CLOCK GATES
  // The count moves only on a clear or an increment, and the successor and flag only in the
  // cycle after it moved, so each is clocked only then. The counters moved in under 1% of
  // the workload's cycles.
  logic count_enable;
  logic count_moved;   // the count's clock ran at the last edge
  logic count_reset;   // in reset, or its first cycle after
  logic count_clk;
  logic next_clk;

  // Both gates stay open in reset. The flops clear asynchronously anyway, but a simulator
  // sees no reset edge when the synchronized reset starts low, and then only a clock edge
  // during reset clears them.
  assign count_enable = clear || increment != 5'd0 || count_reset;

  hsb_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  hsb_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (count_moved || count_reset),
    .test_enable (test_enable),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_moved <= 1'b0;
      count_reset <= 1'b1;
    end else begin
      count_moved <= count_enable;
      count_reset <= 1'b0;
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      low <= 8'd0;
      high <= 24'd0;
    end else begin
      if (clear) begin
        low <= low_sum[7:0];
        high <= 24'd0;
      end else if (low_sum[8] && high_full) begin
        low <= 8'hff;
      end else begin
        low <= low_sum[7:0];
        if (low_sum[8]) begin
          high <= high_next;
        end
      end
    end
  end

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_next <= 24'd1;
      high_full <= 1'b0;
    end else begin
      high_next <= high + 24'd1;
      high_full <= &high;
    end
  end

endmodule
