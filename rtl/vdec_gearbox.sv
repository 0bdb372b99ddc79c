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
  input  logic [36:0]  load_desc,
  output logic         accept,
  output logic         accept_next,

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
  logic reset_seen;
  logic staged;
  logic remaining;
  logic credit_ok;

  assign unit_enable = reset_seen || load || staged || remaining || seg_valid || lane_clk_en;

  // The gate opens for reset from a registered copy, one cycle late, which
  // keeps the reset tree off the gate's early enable pin. The reset lasts
  // eight cycles or more, so the registers still see it.
  always_ff @(posedge clk) begin
    reset_seen <= !rst_n;
  end

  vdec_clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------
  // Piece 0 goes from the distributor's head straight to the port register.
  // It leaves at once while the lane clock already runs; otherwise it waits
  // there one cycle (staged), so that lane_clk_en leads seg_valid.
  logic       direct;
  logic       send_stored;
  logic       send;
  logic [1:0] piece;
  logic [1:0] last_piece;
  logic [4:0] last_bytes;
  logic       last;
  logic       final_piece;

  assign accept      = !staged && !remaining;
  assign direct      = lane_clk_en && credit_ok;
  assign send_stored = remaining && !staged && credit_ok;
  assign final_piece = piece == last_piece;
  assign send        = (load && direct) || (staged && credit_ok) || send_stored;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      staged    <= 1'b0;
      remaining <= 1'b0;
      seg_valid <= 1'b0;
      piece     <= 2'd1;
    end else begin
      seg_valid <= send;
      if (load) begin
        staged    <= !direct;
        remaining <= load_last_piece != 2'd0;
        piece     <= 2'd1;
      end else begin
        if (credit_ok) begin
          staged <= 1'b0;
        end
        if (send_stored) begin
          remaining <= !final_piece;
          piece     <= piece + 2'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Stored pieces 1 to 3
  // ------------------------------------------------------------------------
  logic [2:0][127:0] store;

  always_ff @(posedge gated_clk) begin
    if (load) begin
      store      <= load_data[511:128];
      last_piece <= load_last_piece;
      last_bytes <= load_last_bytes;
      last       <= load_last;
    end
  end

  // ------------------------------------------------------------------------
  // Lane port registers
  // ------------------------------------------------------------------------
  logic [36:0]  desc_fields;
  logic [127:0] stored_piece;

  always_comb begin
    case (piece)
      2'd1:    stored_piece = store[0];
      2'd2:    stored_piece = store[1];
      default: stored_piece = store[2];
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (load) begin
      seg_data    <= load_data[127:0];
      seg_bytes   <= (load_last_piece == 2'd0) ? load_last_bytes : 5'd16;
      seg_first   <= load_first;
      seg_last    <= load_last && (load_last_piece == 2'd0);
      desc_fields <= load_desc;
    end else if (send_stored) begin
      seg_data    <= stored_piece;
      seg_bytes   <= final_piece ? last_bytes : 5'd16;
      seg_first   <= 1'b0;
      seg_last    <= last && final_piece;
    end
  end

  // Reserved descriptor bits go out as zero
  assign seg_desc = {16'd0, desc_fields[36:21], 11'd0, desc_fields[20:0]};

  // ------------------------------------------------------------------------
  // Credits and lane clock enable
  // ------------------------------------------------------------------------
  // The freed count is taken one cycle late, and the credit is judged before
  // this cycle's send with one beat in hand, which keeps the load decision
  // off the adder. At most 64 beats are outstanding.
  logic [7:0] sent;
  logic [7:0] outstanding;
  logic       busy_next;

  assign outstanding = sent - seg_freed;
  assign busy_next   = load ? (!direct || load_last_piece != 2'd0)
                            : ((staged && !credit_ok) || (remaining && !(send_stored && final_piece)));
  assign accept_next = !busy_next;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sent        <= 8'd0;
      credit_ok   <= 1'b1;
      lane_clk_en <= 1'b0;
    end else begin
      sent        <= sent + {7'd0, send};
      credit_ok   <= outstanding < 8'd63;
      lane_clk_en <= busy_next || send || (outstanding != 8'd0);
    end
  end

endmodule
