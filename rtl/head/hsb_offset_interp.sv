// Offset grid and the interpolation of one row and column offset per output group.
module hsb_offset_interp #(
  parameter int GROUP_DEPTH = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic [3:0]      rows_started,    // rows whose beat 0 has arrived
  input  logic [1:0][6:0] row_index,       // by row sequence bit 0
  input  logic [1:0][2:0] row_depth,       // earlier rows of the panel, saturated at 7
  input  logic            group_taken,     // a group left the read queue
  output logic            group_valid,
  output logic [2:0]      group_slot,      // source row slot
  output logic [6:0]      group_word,      // first source word, modulo 128
  output logic [2:0]      group_shift,     // source pixel within that word
  output logic [2:0]      group_inside,    // each of the three words is read, not zero
  input  logic            grid_req,
  input  logic            grid_write,
  input  logic [7:0]      grid_addr,
  input  logic [31:0]     grid_wdata,
  output logic            grid_done,
  output logic [31:0]     grid_rdata
);

  // Lane 1 carries the row offset (grid bits 31:16), lane 0 the column offset.
  localparam int LANES = 2;
  localparam int ITEM_DEPTH = 3;
  localparam int GROUP_BITS = $clog2(GROUP_DEPTH + 1);

  // FETCH CONTROL
  // Column node j needs a pair of grid reads, row node k then k+1. A pair is
  // started only when its result has a place in the item queue.
  logic       fetch_active;
  logic [3:0] fetch_seq;
  logic [3:0] fetch_node;
  logic [3:0] node_row;
  logic [2:0] fraction;
  logic       fetch_start;
  logic       fetch_open;
  logic [6:1] stage_valid;
  logic [6:1] stage_first;
  logic [1:0] items_reserved;
  logic       ring_waiting;
  logic       ring_access;
  logic       item_pop;

  // After a pair the fetch yields one cycle to a waiting ring access, so a
  // ring access never waits more than two cycles for the grid port.
  assign fetch_start = fetch_active && !stage_valid[1] && (items_reserved != 2'(ITEM_DEPTH)) && !(ring_waiting && stage_valid[2]);
  assign fetch_open = !fetch_active && (stage_valid[3:1] == 3'b000) && (fetch_seq != rows_started);

  // The fetch state drives the grid macro's enable and address, so a core
  // reset clears it at a clock edge and never between edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_seq <= '0;
      fetch_node <= '0;
      stage_valid <= '0;
      stage_first <= '0;
      items_reserved <= '0;
    end else begin
      fetch_active <= fetch_open || (fetch_active && !(stage_valid[1] && (fetch_node == 4'd15)));
      fetch_seq <= fetch_seq + 4'(stage_valid[1] && (fetch_node == 4'd15));
      fetch_node <= fetch_open ? 4'd0 : fetch_node + 4'(stage_valid[1]);
      stage_valid <= {stage_valid[5:1], fetch_start};
      stage_first <= {stage_first[5:1], fetch_node == 4'd0};
      items_reserved <= items_reserved + 2'(fetch_start) - 2'(item_pop);
    end
  end

  logic       open_clk;
  logic [6:0] open_index;

  assign open_index = row_index[fetch_seq[0]];

  hsb_clock_gate u_open_gate (
    .clk         (clk),
    .enable      (fetch_open),
    .test_enable (test_enable),
    .gated_clk   (open_clk)
  );

  always_ff @(posedge open_clk) begin
    node_row <= open_index[6:3];
    fraction <= open_index[2:0];
  end

  // GRID SRAM
  logic        engine_read;
  logic [7:0]  grid_address;
  logic [31:0] grid_data;
  logic        grid_pending;
  logic        grid_closing;
  logic        grid_busy;

  assign engine_read = fetch_start || stage_valid[1];
  assign grid_busy = grid_pending || grid_done || grid_closing;
  assign ring_waiting = grid_req && !grid_busy;
  assign ring_access = ring_waiting && !engine_read;
  assign grid_address = fetch_start ? {node_row, fetch_node} : stage_valid[1] ? {node_row + 4'd1, fetch_node} : grid_addr;

  hsb_sram_1p_256x32 u_grid (
    .clk    (clk),
    .enable (engine_read || ring_access),
    .write  (ring_access && grid_write),
    .addr   (grid_address),
    .wdata  (grid_wdata),
    .rdata  (grid_data)
  );

  // TABLE PORT
  // The request may still be high in the cycles after grid_done, so a new
  // access waits until it has been seen low. These flops are cleared at a
  // clock edge, as the fetch state is.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_pending <= 1'b0;
      grid_done <= 1'b0;
      grid_closing <= 1'b0;
    end else begin
      grid_pending <= ring_access;
      grid_done <= grid_pending;
      grid_closing <= (grid_done || grid_closing) && grid_req;
    end
  end

  logic ring_data_clk;

  hsb_clock_gate u_ring_data_gate (
    .clk         (clk),
    .enable      (grid_pending),
    .test_enable (test_enable),
    .gated_clk   (ring_data_clk)
  );

  always_ff @(posedge ring_data_clk) begin
    grid_rdata <= grid_data;
  end

  // NODE CAPTURE
  logic [31:0] node_low;
  logic [31:0] node_high;
  logic        node_low_clk;
  logic        node_high_clk;

  hsb_clock_gate u_node_low_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (test_enable),
    .gated_clk   (node_low_clk)
  );

  hsb_clock_gate u_node_high_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (test_enable),
    .gated_clk   (node_high_clk)
  );

  always_ff @(posedge node_low_clk) begin
    node_low <= grid_data;
  end

  always_ff @(posedge node_high_clk) begin
    node_high <= grid_data;
  end

  // ROW INTERPOLATION
  // V = 8 G(k) + (G(k+1) - G(k)) f in three stages. The value carries a bias
  // of 1024 (4096 after the later scaling by 4), which turns the final floor
  // into rounding to nearest.
  logic [LANES-1:0][16:0] node_delta;
  logic [LANES-1:0][19:0] node_base;
  logic [LANES-1:0][19:0] partial_low;
  logic [LANES-1:0][19:0] partial_high;
  logic [LANES-1:0][19:0] node_value;
  logic [LANES-1:0][19:0] last_value;
  logic [LANES-1:0][20:0] item;
  logic                   delta_clk;
  logic                   partial_clk;
  logic                   value_clk;
  logic                   item_clk;

  hsb_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (test_enable),
    .gated_clk   (delta_clk)
  );

  hsb_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (test_enable),
    .gated_clk   (partial_clk)
  );

  hsb_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (stage_valid[5]),
    .test_enable (test_enable),
    .gated_clk   (value_clk)
  );

  hsb_clock_gate u_item_gate (
    .clk         (clk),
    .enable      (stage_valid[6]),
    .test_enable (test_enable),
    .gated_clk   (item_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [15:0] low;
    logic signed [15:0] high;
    logic signed [16:0] delta;
    logic signed [19:0] low_scaled;
    logic signed [19:0] delta_wide;

    assign low = node_low[16*lane +: 16];
    assign high = node_high[16*lane +: 16];
    assign delta = 17'(high) - 17'(low);
    assign low_scaled = 20'(low) <<< 3;
    assign delta_wide = 20'(signed'(node_delta[lane]));

    always_ff @(posedge delta_clk) begin
      node_delta[lane] <= delta;
      node_base[lane] <= low_scaled + 20'sd1024;
    end

    always_ff @(posedge partial_clk) begin
      partial_low[lane] <= node_base[lane] + (fraction[0] ? delta_wide : 20'sd0);
      partial_high[lane] <= (fraction[1] ? delta_wide <<< 1 : 20'sd0) + (fraction[2] ? delta_wide <<< 2 : 20'sd0);
    end

    always_ff @(posedge value_clk) begin
      node_value[lane] <= partial_low[lane] + partial_high[lane];
    end

    // The first item of a row is V(0) itself, every later one V(j) - V(j-1).
    assign item[lane] = stage_first[6] ? 21'(signed'(node_value[lane])) : 21'(signed'(node_value[lane])) - 21'(signed'(last_value[lane]));

    always_ff @(posedge item_clk) begin
      last_value[lane] <= node_value[lane];
    end
  end

  // ITEM QUEUE
  logic [1:0]                   item_write_pointer;
  logic [1:0]                   item_read_pointer;
  logic [1:0]                   items_held;
  logic [LANES-1:0][20:0]       item_entries [ITEM_DEPTH];
  logic [LANES-1:0][20:0]       item_head;

  for (genvar i = 0; i < ITEM_DEPTH; i++) begin : g_item
    logic                   entry_clk;
    logic [LANES-1:0][20:0] entry;

    hsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[6] && (item_write_pointer == 2'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= item;
    end

    assign item_entries[i] = entry;
  end

  assign item_head = item_entries[item_read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_write_pointer <= '0;
      item_read_pointer <= '0;
      items_held <= '0;
    end else begin
      item_write_pointer <= (stage_valid[6] && (item_write_pointer == 2'(ITEM_DEPTH - 1))) ? 2'd0 : item_write_pointer + 2'(stage_valid[6]);
      item_read_pointer <= (item_pop && (item_read_pointer == 2'(ITEM_DEPTH - 1))) ? 2'd0 : item_read_pointer + 2'(item_pop);
      items_held <= items_held + 2'(stage_valid[6]) - 2'(item_pop);
    end
  end

  // GROUP STEPPER
  // W(g) = 4 V(j) + (V(j+1) - V(j)) p is accumulated by adding the interval's
  // increment once per group. The next increment is loaded with the last
  // group of an interval, so that the accumulator adds two registers only.
  // Interval 15 keeps the increment of interval 14.
  logic                   step_primed;
  logic                   step_active;
  logic [5:0]             step_group;
  logic [3:0]             step_seq;
  logic [2:0]             step_depth;
  logic                   step_open;
  logic                   step_prime;
  logic                   step_emit;
  logic                   need_item;
  logic [GROUP_BITS-1:0]  groups_reserved;
  logic [LANES-1:0][22:0] accumulator;
  logic [LANES-1:0][20:0] increment;

  assign need_item = (step_group[1:0] == 2'd3) && (step_group[5:2] < 4'd14);
  assign step_open = !step_active && !step_primed && (items_held != 2'd0);
  assign step_prime = step_primed && (items_held != 2'd0);
  assign step_emit = step_active && (groups_reserved != GROUP_BITS'(GROUP_DEPTH)) && (!need_item || (items_held != 2'd0));
  assign item_pop = step_open || step_prime || (step_emit && need_item);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_primed <= 1'b0;
      step_active <= 1'b0;
      step_group <= '0;
      step_seq <= '0;
      groups_reserved <= '0;
    end else begin
      step_primed <= step_open || (step_primed && !step_prime);
      step_active <= step_prime || (step_active && !(step_emit && (step_group == 6'd63)));
      step_group <= step_group + 6'(step_emit);
      step_seq <= step_seq + 4'(step_emit && (step_group == 6'd63));
      groups_reserved <= groups_reserved + GROUP_BITS'(step_emit) - GROUP_BITS'(group_taken);
    end
  end

  logic depth_clk;
  logic accumulator_clk;
  logic increment_clk;

  hsb_clock_gate u_depth_gate (
    .clk         (clk),
    .enable      (step_open),
    .test_enable (test_enable),
    .gated_clk   (depth_clk)
  );

  hsb_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (step_open || step_emit),
    .test_enable (test_enable),
    .gated_clk   (accumulator_clk)
  );

  hsb_clock_gate u_increment_gate (
    .clk         (clk),
    .enable      (step_prime || (step_emit && need_item)),
    .test_enable (test_enable),
    .gated_clk   (increment_clk)
  );

  always_ff @(posedge depth_clk) begin
    step_depth <= row_depth[step_seq[0]];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_step
    logic signed [22:0] head_scaled;

    assign head_scaled = 23'(signed'(item_head[lane])) <<< 2;

    always_ff @(posedge accumulator_clk) begin
      accumulator[lane] <= step_open ? head_scaled : accumulator[lane] + 23'(signed'(increment[lane]));
    end

    always_ff @(posedge increment_clk) begin
      increment[lane] <= item_head[lane];
    end
  end

  // SATURATION
  // The integer offset is bits 22:13 of W. The row offset is held to 0..6
  // and the column offset to -32..31.
  logic signed [9:0] row_whole;
  logic signed [9:0] column_whole;
  logic [2:0]        row_offset;
  logic [5:0]        column_offset;
  logic              offset_valid;
  logic [2:0]        offset_row;
  logic [5:0]        offset_column;
  logic [5:0]        offset_group;
  logic [2:0]        offset_slot;
  logic [2:0]        offset_depth;
  logic              offset_clk;

  assign row_whole = accumulator[1][22:13];
  assign column_whole = accumulator[0][22:13];
  assign row_offset = (row_whole < 10'sd0) ? 3'd0 : (row_whole > 10'sd6) ? 3'd6 : row_whole[2:0];
  assign column_offset = (column_whole < -10'sd32) ? 6'h20 : (column_whole > 10'sd31) ? 6'h1f : column_whole[5:0];

  hsb_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (step_emit),
    .test_enable (test_enable),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= step_emit;
    end
  end

  always_ff @(posedge offset_clk) begin
    offset_row <= row_offset;
    offset_column <= column_offset;
    offset_group <= step_group;
    offset_slot <= step_seq[2:0];
    offset_depth <= step_depth;
  end

  // SOURCE ADDRESS
  // Group g starts at column 16g + dx, which is word 2g + floor(dx / 8),
  // -4 to 129. Words outside 0..127 and rows before the panel read as zero.
  logic signed [8:0] first_word;
  logic              before_panel;

  assign first_word = 9'({offset_group, 1'b0}) + 9'(signed'(offset_column[5:3]));
  assign before_panel = offset_row > offset_depth;

  assign group_valid = offset_valid;
  assign group_slot = offset_slot - offset_row;
  assign group_word = first_word[6:0];
  assign group_shift = offset_column[2:0];
  assign group_inside[0] = !before_panel && (first_word >= 9'sd0) && (first_word <= 9'sd127);
  assign group_inside[1] = !before_panel && (first_word >= -9'sd1) && (first_word <= 9'sd126);
  assign group_inside[2] = !before_panel && (first_word >= -9'sd2) && (first_word <= 9'sd125);

endmodule
