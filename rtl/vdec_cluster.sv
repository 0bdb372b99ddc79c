// ============================================================================
// vdec_cluster.sv : cluster top, four lanes and the shared logic
// ============================================================================

module vdec_cluster
  import vdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic [1:0]   s_axis_tdest,
  input  logic [64:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic [31:0]  m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [20:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [20:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------
  logic core_rst_n;
  logic ring_sync_rst_n;

  vdec_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  vdec_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_sync_rst_n)
  );

  // ------------------------------------------------------------------------
  // Configuration and status
  // ------------------------------------------------------------------------
  logic             copy_request;
  logic [207:0]     copy_status;
  logic             copy_acknowledge;
  logic             apply_pending;
  logic [4:0]       copy_config;
  logic             config_landed;
  logic             config_enable;
  logic [3:0]       config_limit;
  logic [3:0]       max_bytes;
  logic [3:0][15:0] lane_values;
  logic [3:0][15:0] lane_errors;
  logic [3:0][15:0] lane_drops;
  logic             input_enable;

  vdec_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_sync_rst_n),
    .scan_en          (scan_en),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .copy_request     (copy_request),
    .copy_status      (copy_status),
    .copy_acknowledge (copy_acknowledge),
    .apply_pending    (apply_pending),
    .copy_config      (copy_config)
  );

  vdec_config_copy u_config_copy (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ring_running     (ring_sync_rst_n),
    .copy_acknowledge (copy_acknowledge),
    .apply_pending    (apply_pending),
    .copy_config      (copy_config),
    .copy_request     (copy_request),
    .copy_status      (copy_status),
    .lane_values      (lane_values),
    .lane_errors      (lane_errors),
    .lane_drops       (lane_drops),
    .config_landed    (config_landed),
    .config_enable    (config_enable),
    .config_limit     (config_limit)
  );

  // A limit of 0 or above 10 acts as 10
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      max_bytes    <= 4'(MAX_VARINT_BYTES);
      input_enable <= 1'b0;
    end else begin
      max_bytes    <= (config_limit == 4'd0 || config_limit > 4'(MAX_VARINT_BYTES)) ? 4'(MAX_VARINT_BYTES) : config_limit;
      input_enable <= config_landed && config_enable;
    end
  end

  // ------------------------------------------------------------------------
  // Distributor and descriptor queue
  // ------------------------------------------------------------------------
  logic                desc_write_valid;
  logic [1:0]          desc_write_lane;
  logic [63:0]         desc_write_data;
  logic [3:0]          desc_full;
  logic [3:0]          desc_want;
  logic [3:0]          desc_issue;
  logic [3:0]          desc_valid;
  logic [63:0]         desc_data;

  logic [3:0]          lane_clk_en;
  logic [3:0]          seg_valid;
  logic [3:0][127:0]   seg_data;
  logic [3:0][4:0]     seg_bytes;
  logic [3:0]          seg_first;
  logic [3:0]          seg_last;
  logic [3:0][63:0]    seg_desc;
  logic [3:0][7:0]     seg_freed;
  logic [3:0][3:0]     drain_grant;
  logic [3:0]          drain_valid;
  logic [3:0][127:0]   drain_data;
  logic [3:0]          drain_pad;
  logic [3:0][3:0]     drain_end_grant;
  logic [3:0]          drain_end_valid;

  vdec_distributor u_distributor (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .s_axis_tdest     (s_axis_tdest),
    .s_axis_tuser     (s_axis_tuser),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .input_enable     (input_enable),
    .desc_write_valid (desc_write_valid),
    .desc_write_lane  (desc_write_lane),
    .desc_write_data  (desc_write_data),
    .desc_full        (desc_full),
    .lane_clk_en      (lane_clk_en),
    .seg_valid        (seg_valid),
    .seg_data         (seg_data),
    .seg_bytes        (seg_bytes),
    .seg_first        (seg_first),
    .seg_last         (seg_last),
    .seg_desc         (seg_desc),
    .seg_freed        (seg_freed),
    .end_record       (drain_end_valid),
    .drop_count       (lane_drops)
  );

  vdec_desc_queue u_desc_queue (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .write_valid (desc_write_valid),
    .write_lane  (desc_write_lane),
    .write_data  (desc_write_data),
    .full        (desc_full),
    .want        (desc_want),
    .issue       (desc_issue),
    .read_valid  (desc_valid),
    .read_data   (desc_data)
  );

  // ------------------------------------------------------------------------
  // Lanes and drain engines
  // ------------------------------------------------------------------------
  logic [3:0]         row_ready;
  logic [3:0][511:0]  row_data;
  logic [3:0][36:0]   row_meta;
  logic [3:0]         row_taken;

  // The top relies on arrival order, not on the lane's counts and levels.
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]         lane_busy;
  logic [3:0][10:0]   drain_level;
  logic [3:0][15:0]   drain_end_count;
  logic [3:0][3:0]    lane_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [15:0] row_tensor;
    logic [15:0] row_number;
    logic [3:0]  row_count;
    logic        row_last;

    vdec_lane u_lane (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .lane_clk_en     (lane_clk_en[k]),
      .lane_busy       (lane_busy[k]),
      .seg_valid       (seg_valid[k]),
      .seg_data        (seg_data[k]),
      .seg_bytes       (seg_bytes[k]),
      .seg_first       (seg_first[k]),
      .seg_last        (seg_last[k]),
      .seg_desc        (seg_desc[k]),
      .seg_freed       (seg_freed[k]),
      .drain_grant     (drain_grant[k]),
      .drain_valid     (drain_valid[k]),
      .drain_data      (drain_data[k]),
      .drain_pad       (drain_pad[k]),
      .drain_level     (drain_level[k]),
      .drain_end_grant (drain_end_grant[k]),
      .drain_end_valid (drain_end_valid[k]),
      .drain_end_count (drain_end_count[k]),
      .cfg_max_bytes   (max_bytes),
      .stat_values     (lane_values[k]),
      .stat_errors     (lane_errors[k]),
      .scan_en         (scan_en),
      .scan_in         (4'd0),
      .scan_out        (lane_scan_out[k])
    );

    vdec_drain_engine u_drain (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .drain_grant     (drain_grant[k]),
      .drain_valid     (drain_valid[k]),
      .drain_data      (drain_data[k]),
      .drain_pad       (drain_pad[k]),
      .drain_end_grant (drain_end_grant[k]),
      .drain_end_valid (drain_end_valid[k]),
      .desc_want       (desc_want[k]),
      .desc_issue      (desc_issue[k]),
      .desc_valid      (desc_valid[k]),
      .desc_data       (desc_data),
      .row_ready       (row_ready[k]),
      .row_data        (row_data[k]),
      .row_tensor      (row_tensor),
      .row_number      (row_number),
      .row_count       (row_count),
      .row_last        (row_last),
      .row_taken       (row_taken[k])
    );

    assign row_meta[k] = {row_tensor, row_number, row_count, row_last};
  end

  // ------------------------------------------------------------------------
  // Tensor banks and output
  // ------------------------------------------------------------------------
  logic         write_valid;
  logic [511:0] write_data;
  logic [36:0]  write_meta;
  logic         write_fire;
  logic         read_room;
  logic         read_valid;
  logic [511:0] read_data;
  logic [36:0]  read_meta;

  vdec_row_writer u_row_writer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .row_ready   (row_ready),
    .row_data    (row_data),
    .row_meta    (row_meta),
    .row_taken   (row_taken),
    .write_valid (write_valid),
    .write_data  (write_data),
    .write_meta  (write_meta),
    .write_fire  (write_fire)
  );

  vdec_tensor_banks u_tensor_banks (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .write_valid (write_valid),
    .write_data  (write_data),
    .write_meta  (write_meta),
    .write_fire  (write_fire),
    .read_room   (read_room),
    .read_valid  (read_valid),
    .read_data   (read_data),
    .read_meta   (read_meta)
  );

  vdec_output_assembler u_output (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .read_room     (read_room),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .read_meta     (read_meta),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

endmodule
