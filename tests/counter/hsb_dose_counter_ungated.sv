// The seam counter before its clock gates, kept as the reference for the gated one.
module hsb_dose_counter_ungated (
  input  logic        clk,
  input  logic        rst_n,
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low <= 8'd0;
      high <= 24'd0;
      high_next <= 24'd1;
      high_full <= 1'b0;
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

      high_next <= high + 24'd1;
      high_full <= &high;
    end
  end

endmodule
