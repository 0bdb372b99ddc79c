// ============================================================================
// vdec_lane.sv : lane partition, varint decode into the value ring
// ============================================================================

module vdec_lane
  import vdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lane_clk_en,
  output logic         lane_busy,

  // Input beats
  input  logic         seg_valid,
  input  logic [127:0] seg_data,
  input  logic [4:0]   seg_bytes,
  input  logic         seg_first,
  input  logic         seg_last,
  input  logic [63:0]  seg_desc,
  output logic [7:0]   seg_freed,

  // Drain
  input  logic [3:0]   drain_grant,
  output logic         drain_valid,
  output logic [127:0] drain_data,
  output logic         drain_pad,
  output logic [10:0]  drain_level,
  input  logic [3:0]   drain_end_grant,
  output logic         drain_end_valid,
  output logic [15:0]  drain_end_count,

  // Configuration and status
  input  logic [3:0]   cfg_max_bytes,
  output logic [15:0]  stat_values,
  output logic [15:0]  stat_errors,

  // Scan
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int VPC        = VALUES_PER_CYCLE;
  localparam int COUNT_BITS = $clog2(VPC + 1);

  // Chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] unused_scan;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_scan = scan_in;
  assign scan_out    = '0;

  // ---------------------------------------------------------------------------
  // Root clock gate
  // ---------------------------------------------------------------------------

  // These two flops run on the free clock, so that reset and the top's
  // enable reach the gate while the lane clock is stopped.
  logic enable_capture;
  logic reset_capture;
  logic gated_clk;
  logic rst;
  logic busy_now;
  logic gate_enable;

  always_ff @(posedge clk) begin
    enable_capture <= lane_clk_en;
    reset_capture  <= rst_n;
  end

  assign rst         = !reset_capture;
  assign gate_enable = enable_capture || rst || busy_now || lane_busy;

  vdec_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic         beat_in_valid;
  logic [127:0] beat_in_data;
  logic [4:0]   beat_in_bytes;
  logic         beat_in_first;
  logic         beat_in_last;
  logic [20:0]  beat_in_desc;
  logic [3:0]   pair_grant;
  logic [3:0]   end_grant;
  logic [3:0]   max_bytes;

  // Descriptor bits 63..21 hold the tensor, which only the top uses
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  unused_desc;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_desc = seg_desc;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      beat_in_valid <= 1'b0;
      pair_grant    <= '0;
      end_grant     <= '0;
      max_bytes     <= 4'd10;
    end else begin
      beat_in_valid <= seg_valid;
      pair_grant    <= drain_grant;
      end_grant     <= drain_end_grant;
      max_bytes     <= cfg_max_bytes;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (seg_valid) begin
      beat_in_data  <= seg_data;
      beat_in_bytes <= seg_bytes;
      beat_in_first <= seg_first;
      beat_in_last  <= seg_last;
      beat_in_desc  <= seg_desc[20:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  logic         flow;
  logic         take;
  logic         buffer_valid;
  logic [127:0] buffer_data;
  logic [4:0]   buffer_bytes;
  logic         buffer_first;
  logic         buffer_last;
  logic [20:0]  buffer_desc;
  logic         buffer_busy;

  vdec_skid_buffer u_skid_buffer (
    .clk       (gated_clk),
    .rst       (rst),
    .in_valid  (beat_in_valid),
    .in_data   (beat_in_data),
    .in_bytes  (beat_in_bytes),
    .in_first  (beat_in_first),
    .in_last   (beat_in_last),
    .in_desc   (beat_in_desc),
    .take      (take),
    .out_valid (buffer_valid),
    .out_data  (buffer_data),
    .out_bytes (buffer_bytes),
    .out_first (buffer_first),
    .out_last  (buffer_last),
    .out_desc  (buffer_desc),
    .freed     (seg_freed),
    .busy      (buffer_busy)
  );

  // ---------------------------------------------------------------------------
  // List sequencer
  // ---------------------------------------------------------------------------

  logic         done;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [4:0]   beat_bytes;
  logic [1:0]   beat_kind;
  logic         beat_restart;
  logic         beat_final;
  logic         beat_last;
  logic         beat_length_error;
  logic [15:0]  terminators;
  logic [4:0]   ranks [16];
  logic [4:0]   terminator_count;
  logic [4:0]   tail_bytes;

  vdec_list_sequencer u_list_sequencer (
    .clk               (gated_clk),
    .rst               (rst),
    .in_valid          (buffer_valid),
    .in_data           (buffer_data),
    .in_bytes          (buffer_bytes),
    .in_first          (buffer_first),
    .in_last           (buffer_last),
    .in_desc           (buffer_desc),
    .take              (take),
    .flow              (flow),
    .done              (done),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_bytes        (beat_bytes),
    .beat_kind         (beat_kind),
    .beat_restart      (beat_restart),
    .beat_final        (beat_final),
    .beat_last         (beat_last),
    .beat_length_error (beat_length_error),
    .terminators       (terminators),
    .ranks             (ranks),
    .terminator_count  (terminator_count),
    .tail_bytes        (tail_bytes)
  );

  // ---------------------------------------------------------------------------
  // Boundary finder
  // ---------------------------------------------------------------------------

  logic           slots_valid;
  logic [199:0]   window;
  logic [VPC-1:0] slot_valid;
  logic [4:0]     slot_start [VPC];
  logic [4:0]     slot_end   [VPC];
  logic           slot_overlong;
  logic [1:0]     slots_kind;
  logic           slots_restart;
  logic           slots_segment_end;
  logic [1:0]     slots_errors;
  logic           finder_busy;

  vdec_boundary_finder u_boundary_finder (
    .clk               (gated_clk),
    .rst               (rst),
    .flow              (flow),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_bytes        (beat_bytes),
    .beat_kind         (beat_kind),
    .beat_restart      (beat_restart),
    .beat_final        (beat_final),
    .beat_last         (beat_last),
    .beat_length_error (beat_length_error),
    .terminators       (terminators),
    .ranks             (ranks),
    .terminator_count  (terminator_count),
    .tail_bytes        (tail_bytes),
    .done              (done),
    .slots_valid       (slots_valid),
    .window            (window),
    .slot_valid        (slot_valid),
    .slot_start        (slot_start),
    .slot_end          (slot_end),
    .slot_overlong     (slot_overlong),
    .slots_kind        (slots_kind),
    .slots_restart     (slots_restart),
    .slots_segment_end (slots_segment_end),
    .slots_errors      (slots_errors),
    .busy              (finder_busy)
  );

  // ---------------------------------------------------------------------------
  // Compaction
  // ---------------------------------------------------------------------------

  logic           bytes_valid;
  logic [79:0]    slot_bytes [VPC];
  logic [VPC-1:0] bytes_slot_valid;
  logic [1:0]     bytes_kind;
  logic           bytes_restart;
  logic           bytes_segment_end;
  logic           error_valid;
  logic [3:0]     error_count;
  logic           compaction_busy;

  vdec_compaction u_compaction (
    .clk               (gated_clk),
    .rst               (rst),
    .flow              (flow),
    .max_bytes         (max_bytes),
    .slots_valid       (slots_valid),
    .window            (window),
    .slot_valid        (slot_valid),
    .slot_start        (slot_start),
    .slot_end          (slot_end),
    .slot_overlong     (slot_overlong),
    .slots_kind        (slots_kind),
    .slots_restart     (slots_restart),
    .slots_segment_end (slots_segment_end),
    .slots_errors      (slots_errors),
    .bytes_valid       (bytes_valid),
    .slot_bytes        (slot_bytes),
    .bytes_slot_valid  (bytes_slot_valid),
    .bytes_kind        (bytes_kind),
    .bytes_restart     (bytes_restart),
    .bytes_segment_end (bytes_segment_end),
    .error_valid       (error_valid),
    .error_count       (error_count),
    .busy              (compaction_busy)
  );

  // ---------------------------------------------------------------------------
  // Varint decode
  // ---------------------------------------------------------------------------

  logic                  values_valid;
  logic [63:0]           values [VPC];
  logic [COUNT_BITS-1:0] values_count;
  logic [1:0]            values_kind;
  logic                  values_restart;
  logic                  values_segment_end;
  logic                  decode_busy;

  vdec_varint_decode u_varint_decode (
    .clk                (gated_clk),
    .rst                (rst),
    .flow               (flow),
    .bytes_valid        (bytes_valid),
    .slot_bytes         (slot_bytes),
    .bytes_slot_valid   (bytes_slot_valid),
    .bytes_kind         (bytes_kind),
    .bytes_restart      (bytes_restart),
    .bytes_segment_end  (bytes_segment_end),
    .values_valid       (values_valid),
    .values             (values),
    .values_count       (values_count),
    .values_kind        (values_kind),
    .values_restart     (values_restart),
    .values_segment_end (values_segment_end),
    .busy               (decode_busy)
  );

  // ---------------------------------------------------------------------------
  // Delta unit
  // ---------------------------------------------------------------------------

  logic                  out_valid;
  logic [63:0]           out_values [VPC];
  logic [COUNT_BITS-1:0] out_count;
  logic                  out_segment_end;
  logic                  delta_busy;

  vdec_delta_unit u_delta_unit (
    .clk                (gated_clk),
    .rst                (rst),
    .flow               (flow),
    .values_valid       (values_valid),
    .values             (values),
    .values_count       (values_count),
    .values_kind        (values_kind),
    .values_restart     (values_restart),
    .values_segment_end (values_segment_end),
    .out_valid          (out_valid),
    .out_values         (out_values),
    .out_count          (out_count),
    .out_segment_end    (out_segment_end),
    .busy               (delta_busy)
  );

  // ---------------------------------------------------------------------------
  // Bank writer and drain
  // ---------------------------------------------------------------------------

  logic writer_busy;

  vdec_bank_writer u_bank_writer (
    .clk             (gated_clk),
    .rst             (rst),
    .in_valid        (out_valid),
    .in_values       (out_values),
    .in_count        (out_count),
    .in_segment_end  (out_segment_end),
    .accept          (flow),
    .pair_grant      (pair_grant),
    .end_grant       (end_grant),
    .drain_valid     (drain_valid),
    .drain_data      (drain_data),
    .drain_pad       (drain_pad),
    .drain_level     (drain_level),
    .drain_end_valid (drain_end_valid),
    .drain_end_count (drain_end_count),
    .values_written  (stat_values),
    .busy            (writer_busy)
  );

  // ---------------------------------------------------------------------------
  // Error count and busy
  // ---------------------------------------------------------------------------

  logic [16:0] error_sum;

  assign error_sum = {1'b0, stat_errors} + {13'd0, error_count};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stat_errors <= '0;
    end else if (error_valid) begin
      stat_errors <= error_sum[16] ? 16'hFFFF : error_sum[15:0];
    end
  end

  // Formed without a register, so a beat captured in the last open cycle
  // keeps the gate open
  assign busy_now = beat_in_valid || buffer_busy || beat_valid || finder_busy || compaction_busy
                 || decode_busy || delta_busy || writer_busy;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      lane_busy <= 1'b0;
    end else begin
      lane_busy <= busy_now;
    end
  end

endmodule
