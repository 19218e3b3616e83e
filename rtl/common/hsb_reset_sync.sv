// Reset synchronizer: asynchronous assertion, deassertion after two edges.
module hsb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Test mode hands the flops' resets straight to the pin, so that scan
  // capture controls them.
  assign rst_sync_n = test_mode ? rst_n : second_stage;

endmodule
