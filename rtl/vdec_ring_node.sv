// ============================================================================
// vdec_ring_node.sv : register ring node and ring side of the copy
// ============================================================================

module vdec_ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  input  logic         copy_request,
  input  logic         copy_abandon,
  input  logic [223:0] copy_status,
  output logic         copy_acknowledge,
  output logic         abandon_acknowledge,
  output logic         apply_pending,
  output logic [4:0]   copy_config
);

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------
  localparam logic [7:0] ADDR_CTRL   = 8'h00;
  localparam logic [7:0] ADDR_LIMIT  = 8'h01;
  localparam logic [7:0] ADDR_COPIES = 8'h1C;
  localparam logic [7:0] ADDR_STALLS = 8'h1D;

  logic              ctrl_enable;
  logic [3:0]        limit;
  logic [3:0][15:0]  status_values;
  logic [3:0][15:0]  status_errors;
  logic [3:0][15:0]  status_drops;
  logic [15:0]       status_copies;
  logic [15:0]       status_stalls;

  // ------------------------------------------------------------------------
  // Frame decode
  // ------------------------------------------------------------------------
  // The frame is decoded straight from the pins, so that it leaves one
  // ring_clk cycle after it arrives.
  logic [1:0]  frame_op;
  logic [5:0]  frame_hops;
  logic [7:0]  frame_addr;
  logic [15:0] frame_data;
  logic        for_us;
  logic        do_write;
  logic        do_apply;
  logic [15:0] read_value;
  logic [15:0] response_value;

  assign frame_op   = ring_in_data[31:30];
  assign frame_hops = ring_in_data[29:24];
  assign frame_addr = ring_in_data[23:16];
  assign frame_data = ring_in_data[15:0];
  assign for_us     = ring_in_valid && (frame_op != 2'd0) && (frame_hops == 6'd0);
  assign do_write   = for_us && (frame_op == 2'd2);
  assign do_apply   = for_us && (frame_op == 2'd3);

  always_comb begin
    read_value = 16'd0;
    if (frame_addr == ADDR_CTRL) begin
      read_value = {15'd0, ctrl_enable};
    end else if (frame_addr == ADDR_LIMIT) begin
      read_value = {12'd0, limit};
    end else if (frame_addr == ADDR_COPIES) begin
      read_value = status_copies;
    end else if (frame_addr == ADDR_STALLS) begin
      read_value = status_stalls;
    end else if (frame_addr[7:4] == 4'h1) begin
      case (frame_addr[3:2])
        2'd0:    read_value = status_values[frame_addr[1:0]];
        2'd1:    read_value = status_errors[frame_addr[1:0]];
        2'd2:    read_value = status_drops[frame_addr[1:0]];
        default: read_value = 16'd0;
      endcase
    end
  end

  always_comb begin
    response_value = read_value;
    if (frame_op == 2'd3) begin
      response_value = 16'd1;
    end else if (frame_op == 2'd2 && frame_addr == ADDR_CTRL) begin
      response_value = {15'd0, frame_data[0]};
    end else if (frame_op == 2'd2 && frame_addr == ADDR_LIMIT) begin
      response_value = {12'd0, frame_data[3:0]};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      if (for_us) begin
        ring_out_data <= {2'd0, frame_hops, frame_addr, response_value};
      end else if (frame_op != 2'd0) begin
        ring_out_data <= {frame_op, frame_hops - 6'd1, frame_addr, frame_data};
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ctrl_enable <= 1'b1;
      limit       <= 4'hA;
    end else if (do_write && frame_addr == ADDR_CTRL) begin
      ctrl_enable <= frame_data[0];
    end else if (do_write && frame_addr == ADDR_LIMIT) begin
      limit <= frame_data[3:0];
    end
  end

  // ------------------------------------------------------------------------
  // Copy handshake
  // ------------------------------------------------------------------------
  typedef enum logic [1:0] {
    COPY_IDLE,
    COPY_TAKE,
    COPY_ACK
  } copy_state_t;

  copy_state_t copy_state;
  logic        request_seen;
  logic        abandon_seen;
  logic [1:0]  take_wait;
  logic        status_clk;
  logic        status_enable;
  logic [223:0] status_seen;

  vdec_sync #(.WIDTH(2)) u_request_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in ({copy_abandon, copy_request}),
    .sync_out ({abandon_seen, request_seen})
  );

  // A core reset ends any copy here: the old request may still be seen, or
  // be answered, after the core has reset. The core waits for this echo of
  // copy_abandon, rising and falling, before it asks again.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      abandon_acknowledge <= 1'b0;
    end else begin
      abandon_acknowledge <= abandon_seen;
    end
  end

  // The status words are stable while the request is high. Their
  // synchronizer runs only during a copy and then holds the status
  // registers. The acknowledge waits until it has taken them.
  assign status_enable = !ring_rst_n || request_seen || (copy_state != COPY_IDLE);

  vdec_clock_gate u_status_gate (
    .clk         (ring_clk),
    .enable      (status_enable),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  vdec_sync #(.WIDTH(224)) u_status_sync (
    .clk      (status_clk),
    .rst_n    (ring_rst_n),
    .async_in (copy_status),
    .sync_out (status_seen)
  );

  // The pending apply is cleared when the configuration is taken, and an
  // apply during the copy is merged with it. An apply while the core is in
  // reset stays pending for its post-reset copy.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      copy_state       <= COPY_IDLE;
      copy_acknowledge <= 1'b0;
      apply_pending    <= 1'b0;
      take_wait        <= 2'd0;
    end else if (abandon_seen) begin
      copy_state       <= COPY_IDLE;
      copy_acknowledge <= 1'b0;
      if (do_apply) begin
        apply_pending <= 1'b1;
      end
    end else begin
      case (copy_state)
        COPY_IDLE: begin
          if (request_seen) begin
            copy_state    <= COPY_TAKE;
            apply_pending <= 1'b0;
            take_wait     <= 2'd0;
          end else if (do_apply) begin
            apply_pending <= 1'b1;
          end
        end
        COPY_TAKE: begin
          take_wait <= take_wait + 2'd1;
          if (take_wait == 2'd2) begin
            copy_state       <= COPY_ACK;
            copy_acknowledge <= 1'b1;
          end
        end
        COPY_ACK: begin
          if (!request_seen) begin
            copy_state       <= COPY_IDLE;
            copy_acknowledge <= 1'b0;
          end
        end
        default: begin
          copy_state <= COPY_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      copy_config <= 5'd0;
    end else if (copy_state == COPY_IDLE && request_seen && !abandon_seen) begin
      copy_config <= {limit, ctrl_enable};
    end
  end

  assign status_values = status_seen[63:0];
  assign status_errors = status_seen[127:64];
  assign status_drops  = status_seen[191:128];
  assign status_copies = status_seen[207:192];
  assign status_stalls = status_seen[223:208];

endmodule
