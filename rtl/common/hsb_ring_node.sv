// Register ring node with its frame parser and the handshake into the core clock domain.
module hsb_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [2:0]  node_id,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;

  // INPUT STAGE

  logic       in_valid_q;
  logic [7:0] in_data_q;
  logic       sampled_q;    // the input flops hold a sample taken since reset
  logic       idle_q;       // the sample before the one in the input stage had valid low
  logic       idle_seen_q;  // a sample with valid low, before the one in the input stage

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_valid_q <= 1'b0;
      in_data_q <= 8'd0;
      sampled_q <= 1'b0;
      idle_q <= 1'b0;
      idle_seen_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      in_data_q <= in_data;
      sampled_q <= 1'b1;
      idle_q <= sampled_q && !in_valid_q;
      idle_seen_q <= idle_seen_q || (sampled_q && !in_valid_q);
    end
  end

  // FRAME PARSER

  logic       frame_active;     // bytes 1 to 7 still expected
  logic [2:0] frame_position;   // position of the byte in the input stage
  logic       frame_addressed;
  logic [1:0] frame_operation;

  logic byte_zero;
  logic frame_byte;
  logic node_match;
  logic own_byte;
  logic own_header;
  logic own_data;
  logic own_status;

  assign byte_zero = in_valid_q && idle_q;
  assign frame_byte = in_valid_q && frame_active;
  assign node_match = in_data_q == {5'd0, node_id};
  assign own_byte = frame_byte && frame_addressed;
  assign own_header = own_byte && (frame_position == 3'd1 || frame_position == 3'd2);
  assign own_data = own_byte && frame_position >= 3'd3 && frame_position <= 3'd6;
  assign own_status = own_byte && frame_position == 3'd7;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_active <= 1'b0;
      frame_position <= 3'd0;
      frame_addressed <= 1'b0;
      frame_operation <= 2'b00;
    end else begin
      if (byte_zero) begin
        frame_active <= 1'b1;
        frame_position <= 3'd1;
        frame_addressed <= node_match;
      end else if (frame_byte) begin
        frame_active <= frame_position != 3'd7;
        frame_position <= frame_position + 3'd1;
      end else if (!in_valid_q) begin
        frame_active <= 1'b0;
      end

      if (own_byte && frame_position == 3'd1) begin
        frame_operation <= in_data_q[7:6];
      end
    end
  end

  // ACCESS STATE

  logic        pending;          // an access has started and not completed
  logic        done_flag;
  logic        error_flag;
  logic        request;          // request to the core
  logic        acknowledge_ring; // core acknowledge, synchronized
  logic        core_down;        // the core is in reset or has not yet seen the request low
  logic        core_down_ring;   // core_down, synchronized
  logic        core_lost;        // the core was down while the access was pending
  logic        request_ring;     // request, synchronized
  logic        core_ready_ring;
  logic        core_error;
  logic [31:0] core_rdata;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic [31:0] data_register;
  logic        request_core;     // request, synchronized into the core domain
  logic        core_ready;       // the core has seen the request low since its reset
  logic        acknowledge;

  logic frozen;
  logic start_access;
  logic complete_ack;
  logic complete_fail;
  logic raise_request;

  // Completion waits while a byte of a frame to this node is in the input
  // stage, so that the frame's status and data bytes all show the state in
  // which it arrived.
  assign frozen = own_byte || (byte_zero && node_match);

  // The core reset changes core_down and request between ring edges, so the
  // completion flops and the data register's gate see them only through
  // synchronizers. An error completion therefore comes three edges after
  // the core reset asserts. A short reset can end while a frame holds the
  // completion, so core_lost keeps the failure until the access ends, and
  // the request is not raised again for it.
  assign start_access = own_status && !pending && (frame_operation == OP_READ || frame_operation == OP_WRITE);
  assign complete_fail = pending && (core_down_ring || core_lost) && !frozen;
  assign complete_ack = pending && request_ring && acknowledge_ring && !core_down_ring && !core_lost && !frozen;
  assign raise_request = pending && !request && !acknowledge_ring && !core_down_ring && !core_lost;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pending <= 1'b0;
      done_flag <= 1'b0;
      error_flag <= 1'b0;
      core_lost <= 1'b0;
    end else begin
      core_lost <= pending && !(complete_ack || complete_fail) && (core_lost || core_down_ring);

      if (start_access) begin
        pending <= 1'b1;
        done_flag <= 1'b0;
      end else if (complete_ack || complete_fail) begin
        pending <= 1'b0;
        done_flag <= 1'b1;
        error_flag <= complete_fail || core_error;
      end
    end
  end

  // The request also clears with the core reset, so that the core never
  // sees a request that was raised before its reset.
  logic request_rst_n;

  assign request_rst_n = ring_rst_n && rst_n;

  always_ff @(posedge ring_clk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      request <= 1'b0;
    end else if (core_down || complete_ack) begin
      request <= 1'b0;
    end else if (raise_request) begin
      request <= 1'b1;
    end
  end

  hsb_sync2 u_request_ring_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (request),
    .q     (request_ring)
  );

  // The core-down flag sets at once with the core reset, even one shorter
  // than a ring cycle, and clears only through the synchronizer.
  hsb_sync2 u_core_ready_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (core_ready_ring)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_down <= 1'b1;
    end else begin
      core_down <= !core_ready_ring;
    end
  end

  hsb_sync2 u_core_down_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_down),
    .q     (core_down_ring)
  );

  hsb_sync2 u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  // REQUEST REGISTERS

  logic header_clk;
  logic wdata_clk;
  logic data_clk;

  hsb_clock_gate u_header_gate (
    .clk         (ring_clk),
    .enable      (own_header && !pending),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (frame_position == 3'd1) begin
      request_write <= in_data_q[7:6] == OP_WRITE;
    end
    request_addr <= {request_addr[3:0], in_data_q};
  end

  hsb_clock_gate u_wdata_gate (
    .clk         (ring_clk),
    .enable      (own_data && !pending),
    .test_enable (test_enable),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    request_wdata <= {request_wdata[23:0], in_data_q};
  end

  // Data register, loaded by a completed read
  hsb_clock_gate u_data_gate (
    .clk         (ring_clk),
    .enable      (complete_ack && !request_write),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_register <= core_rdata;
  end

  // OUTPUT STAGE

  logic [7:0] data_byte;
  logic [7:0] status_byte;

  always_comb begin
    case (frame_position)
      3'd3: data_byte = data_register[31:24];
      3'd4: data_byte = data_register[23:16];
      3'd5: data_byte = data_register[15:8];
      default: data_byte = data_register[7:0];
    endcase
  end

  assign status_byte = {1'b1, 4'd0, error_flag, done_flag, pending};

  // A node that missed a frame's start keeps the rest of it off the ring.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_data <= 8'd0;
    end else begin
      out_valid <= in_valid_q && idle_seen_q;
      if (own_status) begin
        out_data <= status_byte;
      end else if (own_data && frame_operation != OP_WRITE) begin
        out_data <= data_byte;
      end else begin
        out_data <= in_data_q;
      end
    end
  end

  // CORE SIDE

  logic take;
  logic copy_clk;
  logic result_clk;

  hsb_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_core)
  );

  assign take = core_ready && request_core && !access_valid && !acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      access_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_core) begin
        core_ready <= 1'b1;
      end

      if (take) begin
        access_valid <= 1'b1;
      end else if (access_done) begin
        access_valid <= 1'b0;
      end

      if (access_done) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Copy of the request, taken when the request is first seen
  hsb_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    access_write <= request_write;
    access_addr <= request_addr;
    access_wdata <= request_wdata;
  end

  // Result, held until the next access completes
  hsb_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (access_done),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    core_error <= access_error;
    core_rdata <= access_rdata;
  end

endmodule
