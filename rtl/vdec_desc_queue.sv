// ============================================================================
// vdec_desc_queue.sv : per-lane descriptor queues in one register file
// ============================================================================

module vdec_desc_queue
  import vdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic [1:0]  write_lane,
  input  logic [17:0] write_data,
  output logic [3:0]  full,
  output logic [3:0]  near_full,

  input  logic [3:0]  want,
  output logic [3:0]  issue,
  output logic [3:0]  read_valid,
  output logic [17:0] read_data
);

  // ------------------------------------------------------------------------
  // Write stage
  // ------------------------------------------------------------------------
  logic            stage_valid;
  logic [6:0]      stage_address;
  logic [17:0]     stage_data;
  logic [1:0]      stage_lane;
  logic [3:0][4:0] write_pointer;
  logic [3:0][4:0] read_pointer;
  logic [3:0][5:0] fill;
  logic [3:0][5:0] ready_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      stage_address <= {write_lane, write_pointer[write_lane]};
      stage_data    <= write_data;
      stage_lane    <= write_lane;
    end
  end

  // ------------------------------------------------------------------------
  // Read arbiter
  // ------------------------------------------------------------------------
  logic [1:0] turn;
  logic [3:0] request;
  logic       grant_any;
  logic [1:0] grant_lane;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      request[k]   = want[k] && (ready_count[k] != 6'd0);
    end
  end

  always_comb begin
    grant_any  = 1'b0;
    grant_lane = turn;
    for (int i = 3; i >= 0; i--) begin
      if (request[2'(turn + 2'(i))]) begin
        grant_any  = 1'b1;
        grant_lane = 2'(turn + 2'(i));
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      issue[k] = grant_any && (grant_lane == 2'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 2'd0;
    end else if (grant_any) begin
      turn <= grant_lane + 2'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Pointers and counts
  // ------------------------------------------------------------------------
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic allocate;
    logic commit;

    assign allocate = write_valid && (write_lane == k);
    assign commit   = stage_valid && (stage_lane == k);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[k] <= 5'd0;
        read_pointer[k]  <= 5'd0;
        fill[k]          <= 6'd0;
        ready_count[k]   <= 6'd0;
      end else begin
        if (allocate) begin
          write_pointer[k] <= write_pointer[k] + 5'd1;
        end
        if (issue[k]) begin
          read_pointer[k] <= read_pointer[k] + 5'd1;
        end
        fill[k]        <= fill[k] + {5'd0, allocate} - {5'd0, issue[k]};
        ready_count[k] <= ready_count[k] + {5'd0, commit} - {5'd0, issue[k]};
      end
    end

    assign full[k]      = fill[k] == 6'(DESC_PER_LANE);
    assign near_full[k] = fill[k] >= 6'(DESC_PER_LANE - 1);
  end

  // ------------------------------------------------------------------------
  // Register file
  // ------------------------------------------------------------------------
  // Each word holds the tensor, final and restart of one segment
  logic       read_pending;
  logic [1:0] read_lane;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] word;
  // verilator lint_on UNUSEDSIGNAL

  assign read_data = word[17:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_lane    <= 2'd0;
    end else begin
      read_pending <= grant_any;
      if (grant_any) begin
        read_lane <= grant_lane;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      read_valid[k] = read_pending && (read_lane == 2'(k));
    end
  end

  vdec_regfile_128x64 u_regfile (
    .clk           (clk),
    .write_enable  (stage_valid),
    .write_address (stage_address),
    .write_data    ({46'd0, stage_data}),
    .read_enable   (grant_any),
    .read_address  ({grant_lane, read_pointer[grant_lane]}),
    .read_data     (word)
  );

endmodule
