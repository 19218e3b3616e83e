// Register block of the top node.
module hsb_top_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_rdata,
  output logic        mask_bank,
  input  logic        sof_in_row,    // pulse from the aligner
  input  logic [1:0]  bank_busy,
  input  logic        row_bank,
  input  logic [31:0] row_count,
  output logic        seed_req,
  output logic        seed_write,
  output logic [8:0]  seed_addr,
  output logic [31:0] seed_wdata,
  input  logic        seed_done,
  input  logic [31:0] seed_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4853_0100;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_MASK_BANK = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_ROW_COUNT = 12'h003;

  // DECODE
  logic is_id;
  logic is_mask_bank;
  logic is_status;
  logic is_row_count;
  logic is_seed;
  logic is_error;

  assign is_id = access_addr == ADDR_ID;
  assign is_mask_bank = access_addr == ADDR_MASK_BANK;
  assign is_status = access_addr == ADDR_STATUS;
  assign is_row_count = access_addr == ADDR_ROW_COUNT;
  assign is_seed = access_addr[11:9] == 3'b001;

  // Unmapped addresses, and writes to the read-only registers
  assign is_error = ~(is_id | is_mask_bank | is_status | is_row_count | is_seed) | (access_write & (is_id | is_row_count));

  // ACCESS SEQUENCE
  logic busy_q;
  logic seed_req_q;
  logic start;
  logic finish;
  logic register_write;

  // The node holds access_valid for a cycle after access_done, so busy_q
  // stays set until access_valid has fallen.
  assign start = access_valid & ~busy_q;
  assign finish = (start & ~is_seed) | seed_done;
  assign register_write = start & access_write & ~is_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= (busy_q | start) & access_valid;
    end
  end

  // The seed request drives the seed macro's enable, so a core reset clears
  // it at a clock edge and never between edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_req_q <= 1'b0;
    end else begin
      seed_req_q <= (seed_req_q | (start & is_seed)) & ~seed_done;
    end
  end

  assign seed_req = seed_req_q;
  assign seed_write = access_write;
  assign seed_addr = access_addr[8:0];
  assign seed_wdata = access_wdata;

  // REGISTERS
  logic mask_bank_q;
  logic sof_in_row_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_bank_q <= 1'b0;
      sof_in_row_q <= 1'b0;
    end else begin
      if (register_write & is_mask_bank) begin
        mask_bank_q <= access_wdata[0];
      end
      // A new event wins over a clear in the same cycle
      sof_in_row_q <= sof_in_row | (sof_in_row_q & ~(register_write & is_status & access_wdata[0]));
    end
  end

  assign mask_bank = mask_bank_q;

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (is_seed) begin
      read_value = seed_rdata;
    end else if (is_id) begin
      read_value = ID_VALUE;
    end else if (is_mask_bank) begin
      read_value[0] = mask_bank_q;
    end else if (is_status) begin
      read_value[3:0] = {row_bank, bank_busy, sof_in_row_q};
    end else if (is_row_count) begin
      read_value = row_count;
    end
  end

  // RESPONSE
  logic        done_q;
  logic        error_q;
  logic [31:0] rdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= finish;
    end
  end

  // The response has a reset, so it stays on the free clock: a reset that is already low at
  // power-up then clears it without an edge of a gated clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= 1'b0;
      rdata_q <= 32'd0;
    end else if (finish) begin
      error_q <= is_error;
      rdata_q <= read_value;
    end
  end

  assign access_done = done_q;
  assign access_error = error_q;
  assign access_rdata = rdata_q;

endmodule
