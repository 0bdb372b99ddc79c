// ============================================================================
// vdec_config_copy.sv : core side of the configuration copy
// ============================================================================

module vdec_config_copy (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             ring_running,
  input  logic             copy_acknowledge,
  input  logic             abandon_acknowledge,
  input  logic             apply_pending,
  input  logic [4:0]       copy_config,
  output logic             copy_request,
  output logic             copy_abandon,
  output logic [223:0]     copy_status,

  input  logic [3:0][15:0] lane_values,
  input  logic [3:0][15:0] lane_errors,
  input  logic [3:0][15:0] lane_drops,
  input  logic             output_valid,
  input  logic             output_ready,

  output logic             config_landed,
  output logic             config_enable,
  output logic [3:0]       config_limit
);

  // ------------------------------------------------------------------------
  // Crossings from the ring
  // ------------------------------------------------------------------------
  logic       running_seen;
  logic       acknowledge_seen;
  logic       abandon_seen;
  logic       pending_seen;
  logic [4:0] config_seen;

  vdec_sync #(.WIDTH(4)) u_control_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({ring_running, copy_acknowledge, abandon_acknowledge, apply_pending}),
    .sync_out ({running_seen, acknowledge_seen, abandon_seen, pending_seen})
  );

  vdec_sync #(.WIDTH(5)) u_config_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (copy_config),
    .sync_out (config_seen)
  );

  // ------------------------------------------------------------------------
  // Handshake
  // ------------------------------------------------------------------------
  // A core reset can cut a copy at any phase, and the ring side may still
  // take or answer the old request afterwards. The core therefore leaves
  // reset holding copy_abandon, which makes the ring side drop any copy,
  // and requests only once the ring side has seen copy_abandon rise and
  // fall. Every acknowledge it then sees answers its own request.
  //
  // The configuration is taken at the acknowledge and used only once the
  // acknowledge falls. A ring reset seen before then abandons the copy,
  // and the ring's reset reaches this side ahead of its acknowledge.
  typedef enum logic [2:0] {
    COPY_ABANDON,
    COPY_RESUME,
    COPY_IDLE,
    COPY_LEAD,
    COPY_REQUEST,
    COPY_RELEASE
  } copy_state_t;

  copy_state_t copy_state;
  logic        after_reset;
  logic [4:0]  staged_config;
  logic [15:0] copies;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_state    <= COPY_ABANDON;
      copy_abandon  <= 1'b1;
      copy_request  <= 1'b0;
      after_reset   <= 1'b1;
      config_landed <= 1'b0;
      config_enable <= 1'b0;
      config_limit  <= 4'hA;
      copies        <= 16'd0;
    end else begin
      case (copy_state)
        COPY_ABANDON: begin
          if (abandon_seen) begin
            copy_state   <= COPY_RESUME;
            copy_abandon <= 1'b0;
          end
        end
        COPY_RESUME: begin
          if (!abandon_seen) begin
            copy_state <= COPY_IDLE;
          end
        end
        COPY_IDLE: begin
          if (running_seen && !acknowledge_seen && (after_reset || pending_seen)) begin
            copy_state <= COPY_LEAD;
          end
        end
        COPY_LEAD: begin
          copy_state   <= COPY_REQUEST;
          copy_request <= 1'b1;
        end
        COPY_REQUEST: begin
          if (!running_seen) begin
            copy_state   <= COPY_IDLE;
            copy_request <= 1'b0;
          end else if (acknowledge_seen) begin
            copy_state   <= COPY_RELEASE;
            copy_request <= 1'b0;
          end
        end
        COPY_RELEASE: begin
          if (!running_seen) begin
            copy_state <= COPY_IDLE;
          end else if (!acknowledge_seen) begin
            copy_state    <= COPY_IDLE;
            after_reset   <= 1'b0;
            config_landed <= 1'b1;
            config_enable <= staged_config[0];
            config_limit  <= staged_config[4:1];
            copies        <= copies + 16'd1;
          end
        end
        default: begin
          copy_state <= COPY_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (copy_state == COPY_REQUEST && running_seen && acknowledge_seen) begin
      staged_config <= config_seen;
    end
  end

  // ------------------------------------------------------------------------
  // Output stalls
  // ------------------------------------------------------------------------
  // The low byte's carry into the high byte is registered one stall ahead,
  // so that neither half's increment takes more than a byte's carry chain.
  // From release 1.2.1 the count holds at 65,535. low_full is high exactly
  // when the low byte is 0xFF, so the count is full with it and the high
  // byte all ones. A full count adds nothing to the low byte and gives the
  // high byte no carry. Bit 0 is tested as well, so that a full count
  // keeps its low byte in every state of the flops.
  logic [15:0] stalls;
  logic        low_full;
  logic        stalls_full;
  logic [7:0]  low_next;

  assign stalls_full = low_full && stalls[0] && (&stalls[15:8]);
  assign low_next    = stalls[7:0] + {7'd0, !stalls_full};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stalls   <= 16'd0;
      low_full <= 1'b0;
    end else if (output_valid && !output_ready) begin
      stalls[7:0] <= low_next;
      low_full    <= (low_next == 8'hFF);
      if (low_full && !stalls_full) begin
        stalls[15:8] <= stalls[15:8] + 8'd1;
      end
    end
  end

  // The snapshot counts the copy it travels with, and the stalls sampled
  // before its own edge. A core reset leaves it unchanged.
  always_ff @(posedge clk) begin
    if (rst_n && copy_state == COPY_IDLE && running_seen && !acknowledge_seen && (after_reset || pending_seen)) begin
      copy_status <= {stalls, copies + 16'd1, lane_drops, lane_errors, lane_values};
    end
  end

endmodule
