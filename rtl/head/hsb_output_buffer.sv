// Output FIFO of the head, drained over the credit link to the top's link FIFO.
module hsb_output_buffer #(
  parameter int DEPTH = 16,
  parameter int CREDITS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        reserve,       // a read whose result will be pushed
  output logic        room,          // a further read may be issued
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  output logic        hd_valid,
  output logic [63:0] hd_data,
  output logic        hd_last,
  input  logic        hd_credit
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   filled;
  logic [COUNT_BITS-1:0]   reserved;
  logic [CREDIT_BITS-1:0]  credits;
  logic                    credit_return;
  logic                    send;
  logic [64:0]             entries [DEPTH];

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [64:0] entry;

    hsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER_BITS'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {push_last, push_data};
    end

    assign entries[i] = entry;
  end

  // CREDIT LINK
  assign send = (filled != '0) && (credits != '0);
  assign room = reserved < COUNT_BITS'(DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      filled <= '0;
      reserved <= '0;
      credits <= CREDIT_BITS'(CREDITS);
      credit_return <= 1'b0;
      hd_valid <= 1'b0;
    end else begin
      write_pointer <= (push && (write_pointer == POINTER_BITS'(DEPTH - 1))) ? '0 : write_pointer + POINTER_BITS'(push);
      read_pointer <= (send && (read_pointer == POINTER_BITS'(DEPTH - 1))) ? '0 : read_pointer + POINTER_BITS'(send);
      filled <= filled + COUNT_BITS'(push) - COUNT_BITS'(send);
      reserved <= reserved + COUNT_BITS'(reserve) - COUNT_BITS'(send);
      credits <= credits + CREDIT_BITS'(credit_return) - CREDIT_BITS'(send);
      credit_return <= hd_credit;
      hd_valid <= send;
    end
  end

  // LINK REGISTERS
  logic link_clk;

  hsb_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (test_enable),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    hd_data <= entries[read_pointer][63:0];
  end

  // The top reads hd_last only with hd_valid, but it is reset so that it
  // is never unknown after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hd_last <= 1'b0;
    end else if (send) begin
      hd_last <= entries[read_pointer][64];
    end
  end

endmodule
