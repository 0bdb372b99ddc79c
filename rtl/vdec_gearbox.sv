// ============================================================================
// vdec_gearbox.sv : 512-bit beat to 128-bit lane beats
// ============================================================================

module vdec_gearbox (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         load,
  input  logic [511:0] load_data,
  input  logic [1:0]   load_last_piece,
  input  logic [4:0]   load_last_bytes,
  input  logic         load_first,
  input  logic         load_last,
  input  logic [63:0]  load_desc,
  output logic         accept,

  output logic         lane_clk_en,
  output logic         seg_valid,
  output logic [127:0] seg_data,
  output logic [4:0]   seg_bytes,
  output logic         seg_first,
  output logic         seg_last,
  output logic [63:0]  seg_desc,
  input  logic [7:0]   seg_freed
);

  // ------------------------------------------------------------------------
  // Unit clock gate
  // ------------------------------------------------------------------------
  logic gated_clk;
  logic unit_enable;
  logic busy;
  logic credit_ok;
  logic [7:0] sent;

  assign unit_enable = !rst_n || load || busy || seg_valid || lane_clk_en;

  vdec_clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------------------
  // Held beat
  // ------------------------------------------------------------------------
  logic [511:0] data;
  logic [1:0]   piece;
  logic [1:0]   last_piece;
  logic [4:0]   last_bytes;
  logic         first;
  logic         last;
  logic [63:0]  desc;
  logic         send;
  logic         final_piece;
  logic         busy_next;
  logic [7:0]   sent_next;
  logic [7:0]   outstanding_next;

  assign send        = busy && credit_ok;
  assign final_piece = piece == last_piece;
  assign accept      = !busy || (send && final_piece);
  assign busy_next   = load || (busy && !(send && final_piece));

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      piece <= 2'd0;
    end else if (load) begin
      busy  <= 1'b1;
      piece <= 2'd0;
    end else if (send) begin
      busy  <= !final_piece;
      piece <= piece + 2'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load) begin
      data       <= load_data;
      last_piece <= load_last_piece;
      last_bytes <= load_last_bytes;
      first      <= load_first;
      last       <= load_last;
      desc       <= load_desc;
    end
  end

  // ------------------------------------------------------------------------
  // Lane port registers
  // ------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      seg_valid <= 1'b0;
    end else begin
      seg_valid <= send;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (send) begin
      seg_data  <= data[piece*128 +: 128];
      seg_bytes <= final_piece ? last_bytes : 5'd16;
      seg_first <= first && (piece == 2'd0);
      seg_last  <= last && final_piece;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (send && piece == 2'd0) begin
      seg_desc <= desc;
    end
  end

  // ------------------------------------------------------------------------
  // Credits and lane clock enable
  // ------------------------------------------------------------------------
  // The freed count is taken one cycle late, so the room is never overstated.
  assign sent_next        = sent + {7'd0, send};
  assign outstanding_next = sent_next - seg_freed;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sent        <= 8'd0;
      credit_ok   <= 1'b1;
      lane_clk_en <= 1'b0;
    end else begin
      sent        <= sent_next;
      credit_ok   <= outstanding_next < 8'd64;
      lane_clk_en <= busy_next || (outstanding_next != 8'd0);
    end
  end

endmodule
