// Read side of the remapper: group queue, line-buffer reads and the pixel shift.
module hsb_remapper #(
  parameter int GROUP_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        group_valid,
  input  logic [2:0]  group_slot,
  input  logic [6:0]  group_word,
  input  logic [2:0]  group_shift,
  input  logic [2:0]  group_inside,
  output logic        group_taken,
  input  logic        write_busy,
  input  logic [3:0]  rows_written,
  output logic [3:0]  rows_read,
  output logic        row_read_done,   // the last read of a row is issued
  output logic        read_enable,
  output logic [2:0]  read_slot,
  output logic [6:0]  read_word,
  input  logic [31:0] even_low,
  input  logic [31:0] even_high,
  input  logic [31:0] odd_low,
  input  logic [31:0] odd_high,
  input  logic        buffer_room,
  output logic        push,
  output logic [63:0] push_data,
  output logic        push_last
);

  localparam int POINTER_BITS = $clog2(GROUP_DEPTH);
  localparam int COUNT_BITS = $clog2(GROUP_DEPTH + 1);

  // GROUP QUEUE
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   groups_held;
  logic [15:0]             entries [GROUP_DEPTH];
  logic [15:0]             head;

  for (genvar i = 0; i < GROUP_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [15:0] entry;

    hsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_valid && (write_pointer == POINTER_BITS'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {group_slot, group_word, group_shift, group_inside};
    end

    assign entries[i] = entry;
  end

  assign head = entries[read_pointer];

  // READ ISSUE
  // A row is read only once all its beats are written, and never in a
  // write cycle, which takes all four SRAM ports.
  logic       issue;
  logic [5:0] read_group;

  assign issue = (groups_held != '0) && !write_busy && (rows_read != rows_written) && buffer_room;
  assign group_taken = issue;
  assign row_read_done = issue && (read_group == 6'd63);
  assign read_enable = issue;
  assign read_slot = head[15:13];
  assign read_word = head[12:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      groups_held <= '0;
      read_group <= '0;
      rows_read <= '0;
    end else begin
      write_pointer <= (group_valid && (write_pointer == POINTER_BITS'(GROUP_DEPTH - 1))) ? '0 : write_pointer + POINTER_BITS'(group_valid);
      read_pointer <= (issue && (read_pointer == POINTER_BITS'(GROUP_DEPTH - 1))) ? '0 : read_pointer + POINTER_BITS'(issue);
      groups_held <= groups_held + COUNT_BITS'(group_valid) - COUNT_BITS'(issue);
      read_group <= read_group + 6'(issue);
      rows_read <= rows_read + 4'(row_read_done);
    end
  end

  // READ PIPELINE
  logic       access_valid;
  logic       capture_valid;
  logic [2:0] access_shift;
  logic [2:0] access_inside;
  logic       access_odd;
  logic       access_last;
  logic [2:0] capture_shift;
  logic [2:0] capture_inside;
  logic       capture_odd;
  logic       capture_last;
  logic       access_clk;
  logic       capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      access_valid <= issue;
      capture_valid <= access_valid;
    end
  end

  hsb_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  hsb_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge access_clk) begin
    access_shift <= head[5:3];
    access_inside <= head[2:0];
    access_odd <= head[6];
    access_last <= read_group == 6'd63;
  end

  always_ff @(posedge capture_clk) begin
    capture_shift <= access_shift;
    capture_inside <= access_inside;
    capture_odd <= access_odd;
    capture_last <= access_last;
  end

  // PIXEL SHIFT
  // An even first word sits in the even SRAM's port A, an odd one in the odd
  // SRAM's port A. The 16 output pixels start at pixel capture_shift of it.
  logic [31:0] first_data;
  logic [31:0] second_data;
  logic [31:0] third_data;
  logic [95:0] window;
  logic [63:0] window_shifted;

  assign first_data = (capture_odd ? odd_low : even_low) & {32{capture_inside[0]}};
  assign second_data = (capture_odd ? even_low : odd_low) & {32{capture_inside[1]}};
  assign third_data = (capture_odd ? odd_high : even_high) & {32{capture_inside[2]}};
  assign window = {third_data, second_data, first_data};
  assign window_shifted = 64'(window >> {capture_shift, 2'b00});

  assign push = capture_valid;
  assign push_data = window_shifted;
  assign push_last = capture_last;

endmodule
