// Head register block: decodes ring accesses and reaches the grid and mask tables through their table ports.
module hsb_head_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [1:0]  head_id,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_rdata,
  output logic        grid_req,
  output logic        grid_write,
  output logic [7:0]  grid_addr,
  output logic [31:0] grid_wdata,
  input  logic        grid_done,
  input  logic [31:0] grid_rdata,
  output logic        mask_req,
  output logic        mask_write,
  output logic [8:0]  mask_addr,
  output logic [31:0] mask_wdata,
  input  logic        mask_done,
  input  logic [31:0] mask_rdata,
  input  logic [3:0]  status_flags,
  output logic [3:0]  status_clear,
  input  logic [31:0] west_both,
  input  logic [31:0] west_none,
  input  logic [31:0] east_both,
  input  logic [31:0] east_none,
  output logic [3:0]  counter_clear,
  input  logic        row_sent
);

  localparam logic [31:0] ID_BASE = 32'h4853_0110;

  // DECODE

  logic is_id;
  logic is_status;
  logic is_counter;
  logic is_rows_out;
  logic is_grid;
  logic is_mask;
  logic mapped;
  logic read_only;

  assign is_id = access_addr == 12'h000;
  assign is_status = access_addr == 12'h002;
  assign is_counter = access_addr[11:2] == 10'h001;
  assign is_rows_out = access_addr == 12'h008;
  assign is_grid = access_addr[11:8] == 4'h1;
  assign is_mask = access_addr[11:9] == 3'b001;
  assign mapped = is_id || is_status || is_counter || is_rows_out;
  assign read_only = is_id || is_rows_out;

  logic [31:0] rows_out;
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (is_id) begin
      read_value = ID_BASE + {30'd0, head_id};
    end
    if (is_status) begin
      read_value = {28'd0, status_flags};
    end
    if (is_counter) begin
      case (access_addr[1:0])
        2'd0: read_value = west_both;
        2'd1: read_value = west_none;
        2'd2: read_value = east_both;
        default: read_value = east_none;
      endcase
    end
    if (is_rows_out) begin
      read_value = rows_out;
    end
  end

  // ACCESS CONTROL

  logic busy;   // an access has been taken and not yet completed
  logic take;
  logic write_taken;
  logic table_done;

  assign take = access_valid && !busy;
  assign table_done = (grid_req && grid_done) || (mask_req && mask_done);
  assign write_taken = take && access_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      access_done <= 1'b0;
      access_error <= 1'b0;
    end else begin
      if (take) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end

      access_done <= (take && !is_grid && !is_mask) || table_done;
      access_error <= take && (!mapped || (access_write && read_only)) && !is_grid && !is_mask;
    end
  end

  // The table requests drive the macros' enables, so a core reset clears
  // them at a clock edge and never between edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_req <= 1'b0;
      mask_req <= 1'b0;
    end else begin
      if (take && is_grid) begin
        grid_req <= 1'b1;
      end else if (grid_done) begin
        grid_req <= 1'b0;
      end

      if (take && is_mask) begin
        mask_req <= 1'b1;
      end else if (mask_done) begin
        mask_req <= 1'b0;
      end
    end
  end

  logic rdata_clk;

  hsb_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (take || table_done),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (grid_req) begin
      access_rdata <= grid_rdata;
    end else if (mask_req) begin
      access_rdata <= mask_rdata;
    end else begin
      access_rdata <= read_value;
    end
  end

  assign grid_write = access_write;
  assign grid_addr = access_addr[7:0];
  assign grid_wdata = access_wdata;
  assign mask_write = access_write;
  assign mask_addr = access_addr[8:0];
  assign mask_wdata = access_wdata;

  // STATUS AND COUNTER CLEARS

  assign status_clear = (write_taken && is_status) ? access_wdata[3:0] : 4'd0;

  always_comb begin
    counter_clear = 4'd0;
    if (write_taken && is_counter) begin
      counter_clear[access_addr[1:0]] = 1'b1;
    end
  end

  // ROWS OUT
  // Counters with a reset stay on the free clock, so that a reset that is already low at
  // power-up clears them without an edge of a gated clock.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_out <= 32'd0;
    end else if (row_sent) begin
      rows_out <= rows_out + 32'd1;
    end
  end

endmodule
